// Top-level smoke testbench

module top_tb #(
  parameter string VECTORS = "vectors"
);

  localparam int N            = cdpd_pkg::NUM_ENGINES;
  localparam int CONFIG_WORDS = 100;
  localparam int SWAP_WORDS   = 65;
  localparam int MAX_LINES    = 4096;
  localparam int MAX_BEATS    = 4096;

  // Top cycles: input, spine and fan-out registers; collector, rail map and output registers
  localparam int TOP_CYCLES   = 4 + 9;

  logic clk       = 1'b0;
  logic axi_aclk  = 1'b0;
  logic axi_phase = 1'b0;

  // The master's AXI clock rises with every other core rising edge, and axi_phase is high in
  // the core cycle that ends on its rising edge
  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      axi_aclk = 1'b1;
      #10;
      axi_aclk = 1'b0;
      #10;
    end
  end

  always @(negedge clk) begin
    axi_phase <= !axi_aclk;
  end

  logic           rst_n;
  logic           axi_aresetn;
  logic           shaper_valid;
  logic [239:0]   shaper_data;
  logic           dac_valid;
  logic [191:0]   dac_code;
  logic [11:0]    awaddr;
  logic           awvalid;
  logic           awready;
  logic [31:0]    wdata;
  logic           wvalid;
  logic           wready;
  logic [1:0]     bresp;
  logic           bvalid;
  logic [11:0]    araddr;
  logic           arvalid;
  logic           arready;
  logic [31:0]    rdata;
  logic [1:0]     rresp;
  logic           rvalid;
  logic [2*N+1:0] scan_out;

  cdpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .shaper_valid  (shaper_valid),
    .shaper_data   (shaper_data),
    .dac_valid     (dac_valid),
    .dac_code      (dac_code),
    .axi_phase     (axi_phase),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .mon_valid     (1'b0),
    .mon_data      (12'd0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  logic [43:0]  config_words [CONFIG_WORDS];
  logic [43:0]  swap_words [SWAP_WORDS];
  logic [243:0] stream [MAX_LINES];
  logic [191:0] expected [MAX_BEATS];
  logic [31:0]  counts [4];
  int           expect_beats;
  int           stream_lines;

  int errors;
  int beats_out;
  int cycle;
  int first_in;
  int fifth_in;
  int beats_in;
  int first_out;

  // Check every output beat, and the idle code between beats
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dac_valid === 1'b1) begin
      if (first_out < 0) first_out <= cycle;
      if (beats_out >= expect_beats) begin
        $display("ERROR: output beat %0d beyond the %0d expected", beats_out, expect_beats);
        errors++;
      end else if (dac_code !== expected[beats_out]) begin
        if (errors < 10) begin
          $display("ERROR: beat %0d is %h, expected %h", beats_out, dac_code, expected[beats_out]);
        end
        errors++;
      end
      beats_out <= beats_out + 1;
    end else if (rst_n && (dac_valid !== 1'b0 || dac_code !== {24{8'h80}})) begin
      $display("ERROR %0t: dac_valid %b with code %h between beats", $time, dac_valid, dac_code);
      errors++;
    end
  end

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    int wait_cycles;
    @(negedge axi_aclk);
    awaddr  = addr;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    wait_cycles = 0;
    while (!(awready && wready)) begin
      @(negedge axi_aclk);
      if (++wait_cycles > 1000) break;
    end
    @(negedge axi_aclk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid && wait_cycles <= 1000) begin
      @(negedge axi_aclk);
      wait_cycles++;
    end
    if (wait_cycles > 1000 || bresp !== 2'b00) begin
      $display("ERROR: write %03h = %08h answered %b after %0d cycles", addr, data, bresp, wait_cycles);
      errors++;
    end
    @(negedge axi_aclk);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int wait_cycles;
    @(negedge axi_aclk);
    araddr  = addr;
    arvalid = 1'b1;
    wait_cycles = 0;
    while (!arready) begin
      @(negedge axi_aclk);
      if (++wait_cycles > 1000) break;
    end
    @(negedge axi_aclk);
    arvalid = 1'b0;
    while (!rvalid && wait_cycles <= 1000) begin
      @(negedge axi_aclk);
      wait_cycles++;
    end
    data = rdata;
    if (wait_cycles > 1000 || rresp !== 2'b00) begin
      $display("ERROR: read %03h answered %b", addr, rresp);
      errors++;
    end
    @(negedge axi_aclk);
  endtask

  initial begin
    int          line;
    logic [31:0] value;
    errors    = 0;
    beats_out = 0;
    cycle     = 0;
    first_in  = -1;
    fifth_in  = -1;
    beats_in  = 0;
    first_out = -1;
    rst_n        = 1'b0;
    axi_aresetn  = 1'b0;
    shaper_valid = 1'b0;
    shaper_data  = '0;
    awaddr = '0; awvalid = 1'b0; wdata = '0; wvalid = 1'b0; araddr = '0; arvalid = 1'b0;
    $readmemh({VECTORS, "/config.hex"}, config_words);
    $readmemh({VECTORS, "/swap.hex"}, swap_words);
    $readmemh({VECTORS, "/stream.hex"}, stream);
    $readmemh({VECTORS, "/expect.hex"}, expected);
    $readmemh({VECTORS, "/counts.hex"}, counts);
    expect_beats = int'(counts[0]);
    stream_lines = int'(counts[3]);
    repeat (12) @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;

    $display("configuring: %0d register writes", CONFIG_WORDS);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      axi_write(config_words[i][43:32], config_words[i][31:0]);
    end
    repeat (20) @(negedge clk);

    $display("streaming the first segment");
    line = 0;
    while (stream[line][243:240] != 4'hF) begin
      @(negedge clk);
      shaper_valid = stream[line][240];
      shaper_data  = stream[line][239:0];
      // count from the edge that samples the beat
      if (shaper_valid && first_in < 0) first_in = cycle + 1;
      if (shaper_valid && fifth_in < 0 && beats_in == 3) fifth_in = cycle + 1;
      if (shaper_valid) beats_in++;
      line++;
    end
    @(negedge clk);
    shaper_valid = 1'b0;
    repeat (600) @(negedge clk);

    $display("swapping to the second table at block %0d", swap_words[SWAP_WORDS - 1][31:0]);
    axi_read(12'h020, value);
    if (value !== swap_words[SWAP_WORDS - 1][31:0]) begin
      $display("ERROR: block index %0d after the first segment, the model has %0d", value, swap_words[SWAP_WORDS - 1][31:0]);
      errors++;
    end
    for (int i = 0; i < SWAP_WORDS; i++) begin
      axi_write(swap_words[i][43:32], swap_words[i][31:0]);
    end
    repeat (20) @(negedge clk);

    $display("streaming the second segment");
    line++;
    while (line < stream_lines) begin
      @(negedge clk);
      shaper_valid = stream[line][240];
      shaper_data  = stream[line][239:0];
      line++;
    end
    @(negedge clk);
    shaper_valid = 1'b0;
    repeat (600) @(negedge clk);

    axi_read(12'h01C, value);
    if (value !== counts[1]) begin
      $display("ERROR: %0d blocks dropped, the model drops %0d", value, counts[1]);
      errors++;
    end
    axi_read(12'h028, value);
    if (value !== swap_words[SWAP_WORDS - 1][31:0]) begin
      $display("ERROR: swap taken at block %0d", value);
      errors++;
    end
    if (beats_out != expect_beats) begin
      $display("ERROR: %0d output beats, expected %0d", beats_out, expect_beats);
      errors++;
    end
    $display("%0d engines, %0d blocks dropped as in the model", N, counts[1]);
    $display("%0d output beats compared; first code %0d cycles after the first input beat, %0d after beat 5 of block 0",
             beats_out, first_out - first_in, first_out - fifth_in);
    if (first_out - fifth_in != cdpd_pkg::ENGINE_OUT_DELAY + TOP_CYCLES) begin
      $display("ERROR: latency from beat 5 is %0d, expected ENGINE_OUT_DELAY + %0d = %0d",
               first_out - fifth_in, TOP_CYCLES, cdpd_pkg::ENGINE_OUT_DELAY + TOP_CYCLES);
      errors++;
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("top_tb: PASS");
    end else begin
      $display("top_tb: FAIL");
    end
    $finish;
  end

endmodule
