// CDPD engine partition

module cdpd_engine
  import cdpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // block input
  input  logic [239:0] blk_data,
  input  logic         blk_load,
  input  logic [2:0]   blk_beat,
  input  logic         blk_first,
  input  logic         blk_table,
  input  logic         blk_abort,
  output logic         blk_ready,

  // block output
  output logic         out_valid,
  output logic [191:0] out_data,

  // coefficient write
  input  logic         coef_we,
  input  logic [5:0]   coef_addr,
  input  logic         coef_half,
  input  logic [31:0]  coef_data,

  // park and BIST
  input  logic         park,
  output logic         parked,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         rst;
  logic         load_q;
  logic [2:0]   beat_q;
  logic         first_q;
  logic         table_q;
  logic         abort_q;
  logic         coef_we_q;
  logic         park_q;
  logic         bist_start_q;
  logic         coef_port_clk;
  logic [5:0]   coef_addr_q;
  logic         coef_half_q;
  logic [31:0]  coef_data_q;
  logic         root_clk;

  logic         bank_load;
  logic         write_bank;
  logic         read_valid;
  logic [4:0]   read_index;
  logic         read_bank;
  logic         coef_table;
  logic         bist_go;
  logic         bist_active;

  logic         fft_in_valid;
  logic [4:0]   fft_in_index;
  logic [31:0]  fft_in_a;
  logic [31:0]  fft_in_b;
  logic         fft_out_valid;
  logic [4:0]   fft_out_k;
  logic [31:0]  fft_out_a;
  logic [31:0]  fft_out_b;
  logic         spectrum_valid;
  logic [4:0]   spectrum_k;
  logic [31:0]  spectrum_a;
  logic [31:0]  spectrum_b;
  logic         fft_mem_ren;
  logic [5:0]   fft_mem_raddr;
  logic [63:0]  fft_mem_rdata;
  logic         fft_mem_wen;
  logic [5:0]   fft_mem_waddr;
  logic [63:0]  fft_mem_wdata;
  logic         coef_block_end;
  logic         coef_ren;
  logic [5:0]   coef_raddr;
  logic [63:0]  coef_rdata;
  logic         product_valid;
  logic [4:0]   product_k;
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic         ifft_out_valid;
  logic [4:0]   ifft_out_k;
  logic [31:0]  ifft_out_a;
  logic [31:0]  ifft_out_b;
  logic         signal_valid;
  logic [4:0]   signal_m;
  logic [31:0]  signal_a;
  logic [31:0]  signal_b;
  logic         ifft_mem_ren;
  logic [5:0]   ifft_mem_raddr;
  logic [63:0]  ifft_mem_rdata;
  logic         ifft_mem_wen;
  logic [5:0]   ifft_mem_waddr;
  logic [63:0]  ifft_mem_wdata;
  logic         test_mode;
  logic         test_ren;
  logic [5:0]   test_raddr;
  logic         test_wen;
  logic [5:0]   test_waddr;
  logic [63:0]  test_wdata;
  logic [63:0]  test_wmask;
  logic [63:0]  coef_wdata;
  logic [63:0]  coef_wmask;

  // Register the reset
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Register the control ports, cleared from the pin reset so that a beat in
  // the first cycle after rst_n rises is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q       <= 1'b0;
      beat_q       <= 3'd0;
      first_q      <= 1'b0;
      table_q      <= 1'b0;
      abort_q      <= 1'b0;
      coef_we_q    <= 1'b0;
      park_q       <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      load_q       <= blk_load;
      beat_q       <= blk_beat;
      first_q      <= blk_first;
      table_q      <= blk_table;
      abort_q      <= blk_abort;
      coef_we_q    <= coef_we;
      park_q       <= park;
      bist_start_q <= bist_start;
    end
  end

  // Register the coefficient write
  cdpd_clock_gate u_coef_port_gate (
    .clk       (clk),
    .enable    (coef_we || rst),
    .scan_en   (scan_en),
    .gated_clk (coef_port_clk)
  );

  always_ff @(posedge coef_port_clk) begin
    coef_addr_q <= coef_addr;
    coef_half_q <= coef_half;
    coef_data_q <= coef_data;
  end

  // Control and root gate
  cdpd_engine_ctrl #(
    .BUSY_CYCLES (ENGINE_BUSY_CYCLES),
    .TABLE_DEPTH (ENGINE_TABLE_DEPTH)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (scan_en),
    .root_clk       (root_clk),
    .load           (load_q),
    .beat           (beat_q),
    .table_select   (table_q),
    .block_abort    (abort_q),
    .coef_we        (coef_we_q),
    .park           (park_q),
    .bist_start     (bist_start_q),
    .bank_load      (bank_load),
    .write_bank     (write_bank),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_bank      (read_bank),
    .coef_block_end (coef_block_end),
    .coef_table     (coef_table),
    .bist_active    (bist_active),
    .bist_go        (bist_go),
    .blk_ready      (blk_ready),
    .parked         (parked)
  );

  // Input banks

  cdpd_engine_ingest u_ingest (
    .clk        (clk),
    .root_clk   (root_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .blk_load   (blk_load),
    .blk_data   (blk_data),
    .load       (bank_load),
    .beat       (beat_q),
    .first      (first_q),
    .write_bank (write_bank),
    .read_valid (read_valid),
    .read_index (read_index),
    .read_bank  (read_bank),
    .out_valid  (fft_in_valid),
    .out_index  (fft_in_index),
    .out_a      (fft_in_a),
    .out_b      (fft_in_b)
  );

  // FFT

  cdpd_fft64 #(
    .INVERSE (1'b0)
  ) u_fft (
    .clk       (root_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fft_in_valid),
    .in_index  (fft_in_index),
    .in_a      (fft_in_a),
    .in_b      (fft_in_b),
    .out_valid (fft_out_valid),
    .out_k     (fft_out_k),
    .out_a     (fft_out_a),
    .out_b     (fft_out_b)
  );

  // FFT reorder

  cdpd_reorder u_fft_reorder (
    .clk       (root_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fft_out_valid),
    .in_k      (fft_out_k),
    .in_a      (fft_out_a),
    .in_b      (fft_out_b),
    .out_valid (spectrum_valid),
    .out_k     (spectrum_k),
    .out_a     (spectrum_a),
    .out_b     (spectrum_b),
    .mem_wen   (fft_mem_wen),
    .mem_waddr (fft_mem_waddr),
    .mem_wdata (fft_mem_wdata),
    .mem_ren   (fft_mem_ren),
    .mem_raddr (fft_mem_raddr),
    .mem_rdata (fft_mem_rdata)
  );

  // Coefficient multiply

  assign coef_block_end = spectrum_valid && (spectrum_k == 5'd31);

  cdpd_coef_mult u_coef_mult (
    .clk        (root_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (spectrum_valid),
    .in_k       (spectrum_k),
    .in_a       (spectrum_a),
    .in_b       (spectrum_b),
    .in_table   (coef_table),
    .coef_ren   (coef_ren),
    .coef_raddr (coef_raddr),
    .coef_rdata (coef_rdata),
    .out_valid  (product_valid),
    .out_k      (product_k),
    .out_a      (product_a),
    .out_b      (product_b)
  );

  // IFFT

  cdpd_fft64 #(
    .INVERSE (1'b1)
  ) u_ifft (
    .clk       (root_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (product_valid),
    .in_index  (product_k),
    .in_a      (product_a),
    .in_b      (product_b),
    .out_valid (ifft_out_valid),
    .out_k     (ifft_out_k),
    .out_a     (ifft_out_a),
    .out_b     (ifft_out_b)
  );

  // IFFT reorder

  cdpd_reorder u_ifft_reorder (
    .clk       (root_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (ifft_out_valid),
    .in_k      (ifft_out_k),
    .in_a      (ifft_out_a),
    .in_b      (ifft_out_b),
    .out_valid (signal_valid),
    .out_k     (signal_m),
    .out_a     (signal_a),
    .out_b     (signal_b),
    .mem_wen   (ifft_mem_wen),
    .mem_waddr (ifft_mem_waddr),
    .mem_wdata (ifft_mem_wdata),
    .mem_ren   (ifft_mem_ren),
    .mem_raddr (ifft_mem_raddr),
    .mem_rdata (ifft_mem_rdata)
  );

  // Output burst
  cdpd_engine_egress u_egress (
    .clk       (root_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (signal_valid),
    .in_k      (signal_m),
    .in_a      (signal_a),
    .in_b      (signal_b),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // SRAMs and their BIST

  // Place the coefficient in the half of the word selected by bin k[5]
  assign coef_wdata = {coef_data_q, coef_data_q};
  assign coef_wmask = coef_half_q ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  cdpd_sram_1r1w_64x64 u_fft_sram (
    .clk        (root_clk),
    .scan_en    (scan_en),
    .ren        (fft_mem_ren),
    .raddr      (fft_mem_raddr),
    .rdata      (fft_mem_rdata),
    .wen        (fft_mem_wen),
    .waddr      (fft_mem_waddr),
    .wdata      (fft_mem_wdata),
    .wmask      ('1),
    .test_mode  (test_mode),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask)
  );

  cdpd_sram_1r1w_64x64 u_coef_sram (
    .clk        (root_clk),
    .scan_en    (scan_en),
    .ren        (coef_ren),
    .raddr      (coef_raddr),
    .rdata      (coef_rdata),
    .wen        (coef_we_q),
    .waddr      (coef_addr_q),
    .wdata      (coef_wdata),
    .wmask      (coef_wmask),
    .test_mode  (test_mode),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask)
  );

  cdpd_sram_1r1w_64x64 u_ifft_sram (
    .clk        (root_clk),
    .scan_en    (scan_en),
    .ren        (ifft_mem_ren),
    .raddr      (ifft_mem_raddr),
    .rdata      (ifft_mem_rdata),
    .wen        (ifft_mem_wen),
    .waddr      (ifft_mem_waddr),
    .wdata      (ifft_mem_wdata),
    .wmask      ('1),
    .test_mode  (test_mode),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask)
  );

  cdpd_mbist u_mbist (
    .clk        (root_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (bist_go),
    .active     (bist_active),
    .done       (bist_done),
    .fail       (bist_fail),
    .test_mode  (test_mode),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask),
    .rdata      ({ifft_mem_rdata, coef_rdata, fft_mem_rdata})
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Check that no SRAM word is read in the cycle it is written, on the macro port that each
  // wrapper selects. The check acts once rst has held for eight edges in a row. Before that
  // the registers and the top's reset pipeline may still hold the simulator's start values,
  // which give rst for at most five edges (the top's four synchronizer stages and rst's own
  // register). A scan shift leaves the registers arbitrary, so it disarms the check until the
  // next such reset. Nothing but the assertions reads these variables.
  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;
  logic       test_same_word;

  always_ff @(posedge root_clk) begin
    if (!rst || scan_en) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (reset_edges == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  assign test_same_word = test_ren && test_wen && (test_raddr == test_waddr);

  always_ff @(posedge root_clk) begin
    if (reset_seen && !rst && !scan_en) begin
      if (test_mode) begin
        assert (!test_same_word);
      end else begin
        assert (!(fft_mem_ren && fft_mem_wen && (fft_mem_raddr == fft_mem_waddr)));
        assert (!(coef_ren && coef_we_q && (coef_raddr == coef_addr_q)));
        assert (!(ifft_mem_ren && ifft_mem_wen && (ifft_mem_raddr == ifft_mem_waddr)));
      end
    end
  end

endmodule
