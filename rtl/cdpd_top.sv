// Camborne-CDPD lane top

module cdpd_top #(
  parameter int NUM_ENGINES = cdpd_pkg::NUM_ENGINES
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // pulse shaper and DAC
  input  logic                       shaper_valid,
  input  logic [239:0]               shaper_data,
  output logic                       dac_valid,
  output logic [191:0]               dac_code,

  // AXI4-Lite, on the core clock's edges that end a cycle with axi_phase high
  input  logic                       axi_phase,
  input  logic                       axi_aresetn,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  // monitor photodiode
  input  logic                       mon_valid,
  input  logic [11:0]                mon_data,

  // scan
  input  logic                       scan_en,
  input  logic [2*NUM_ENGINES+1:0]   scan_in,
  output logic [2*NUM_ENGINES+1:0]   scan_out
);

  localparam int N = NUM_ENGINES;

  // Two cycles from a commit decision to the engine pins, one more to capture
  localparam int LOCK_DELAY = cdpd_pkg::ENGINE_COEF_DONE + 3;

  // Resets
  logic                  core_request;
  logic                  core_request_held;
  logic                  core_rst;
  logic [N-1:0]          engine_rst;
  logic                  north_rst;
  logic                  pair_rst;
  logic                  axi_edge_clk;
  logic                  axi_request;
  logic                  axi_rst;

  // Bridge
  logic                  access_req;
  logic                  access_write;
  logic [11:0]           access_addr;
  logic [31:0]           access_wdata;
  logic                  access_strobe_full;
  logic                  access_done;
  logic                  access_error;
  logic [31:0]           access_rdata;
  logic                  mon_toggle;
  logic [11:0]           mon_reading;

  // Register file outputs
  logic [N-1:0]          engine_enable;
  logic [N-1:0]          bist_request;
  logic                  regs_coef_we;
  logic [5:0]            regs_coef_addr;
  logic                  regs_coef_half;
  logic [31:0]           regs_coef_data;
  logic                  swap_arm;
  logic [31:0]           swap_index;
  logic                  freeze;
  logic [3:0]            bias_shift;
  logic [3:0]            gain_shift;
  logic [9:0]            mon_delay;
  logic [11:0]           mean_target;
  logic [11:0]           ac_target;
  logic                  gain_write;
  logic                  bias_write;
  logic [9:0]            trim_value;
  localparam int TABLE_COPIES = 3;
  logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_i;
  logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_q;

  // Distributor outputs
  logic                  swap_pending;
  logic                  swap_taken;
  logic [31:0]           swap_block;
  logic                  active_table;
  logic                  old_table_busy;
  logic [31:0]           block_index;
  logic [1:0]            drop_events;
  logic                  overrun_event;

  // Engine ports
  logic [N-1:0][239:0]   blk_data;
  logic [N-1:0]          blk_load;
  logic [N-1:0][2:0]     blk_beat;
  logic [N-1:0]          blk_first;
  logic [N-1:0]          blk_table;
  logic [N-1:0]          blk_abort;
  logic [N-1:0]          blk_ready;
  logic [N-1:0]          park;
  logic [N-1:0]          parked;
  logic [N-1:0]          bist_start;
  logic [N-1:0]          bist_done;
  logic [N-1:0]          bist_fail;
  logic [N-1:0]          out_valid;
  logic [N-1:0][191:0]   out_data;
  logic [(N+1)/2-1:0]        coef_we;
  logic [(N+1)/2-1:0][5:0]   coef_addr;
  logic [(N+1)/2-1:0]        coef_half;
  logic [(N+1)/2-1:0][31:0]  coef_data;

  // Output path
  logic [191:0]          collected;
  logic                  beat_valid;
  logic                  loop_valid;
  logic [11:0]           mon_last;
  logic [9:0]            gain;
  logic [9:0]            bias;
  logic [9:0]            gain_copy;
  logic [16:0]           bias_term;
  logic                  trim_moved;

  // Reset synchronizers
  // The core reset has a last stage for the spine, one for the north band, one for the
  // rail pairs and one for each engine, so that each reaches its loads within the cycle. One
  // copy for all six engines ran the length of the band and was the worst setup path after
  // the tree in run T14b.
  cdpd_reset_sync #(
    .EXTRA_STAGES  (2),
    .COPIES        (3 + N),
    .TWO_CYCLE_MIN (1)
  ) u_core_reset (
    .clk     (clk),
    .rst_n        (rst_n),
    .request      (core_request),
    .request_held (core_request_held),
    .rst          ({engine_rst, pair_rst, north_rst, core_rst})
  );

  // The AXI reset is synchronized at the AXI clock's edges, so that it acts in whole AXI
  // cycles. Its request comes one AXI cycle ahead, in which the slave takes no new transfer.
  cdpd_clock_gate u_axi_edge_gate (
    .clk       (clk),
    .enable    (axi_phase),
    .scan_en   (scan_en),
    .gated_clk (axi_edge_clk)
  );

  cdpd_reset_sync #(
    .EXTRA_STAGES (1)
  ) u_axi_reset (
    .clk          (axi_edge_clk),
    .rst_n        (axi_aresetn),
    .request      (axi_request),
    .request_held (),
    .rst          (axi_rst)
  );

  // AXI slave
  cdpd_axi_slave u_axi_slave (
    .clk                (clk),
    .scan_en            (scan_en),
    .axi_phase          (axi_phase),
    .rst                (axi_rst),
    .rst_request        (axi_request),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .mon_valid          (mon_valid),
    .mon_data_in        (mon_data),
    .mon_toggle         (mon_toggle),
    .mon_data           (mon_reading),
    .core_request       (core_request_held),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_strobe_full (access_strobe_full),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata)
  );

  // Registers
  cdpd_regs #(
    .NUM_ENGINES  (N),
    .TABLE_COPIES (TABLE_COPIES)
  ) u_regs (
    .clk                (clk),
    .rst                (north_rst),
    .scan_en            (scan_en),
    .reset_request      (core_request),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_strobe_full (access_strobe_full),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .engine_enable      (engine_enable),
    .bist_request       (bist_request),
    .engine_parked      (parked),
    .engine_bist_done   (bist_done),
    .engine_bist_fail   (bist_fail),
    .coef_we            (regs_coef_we),
    .coef_addr          (regs_coef_addr),
    .coef_half          (regs_coef_half),
    .coef_data          (regs_coef_data),
    .swap_arm           (swap_arm),
    .swap_index         (swap_index),
    .swap_pending       (swap_pending),
    .swap_taken         (swap_taken),
    .swap_block         (swap_block),
    .active_table       (active_table),
    .old_table_busy     (old_table_busy),
    .block_index        (block_index),
    .drop_events        (drop_events),
    .overrun_event      (overrun_event),
    .freeze             (freeze),
    .bias_shift         (bias_shift),
    .gain_shift         (gain_shift),
    .mon_delay          (mon_delay),
    .mean_target        (mean_target),
    .ac_target          (ac_target),
    .gain_write         (gain_write),
    .bias_write         (bias_write),
    .trim_value         (trim_value),
    .mon_last           (mon_last),
    .gain               (gain),
    .bias               (bias),
    .arcsine_i          (arcsine_i),
    .arcsine_q          (arcsine_q)
  );

  // Drive loop
  cdpd_drive_loop u_drive_loop (
    .clk         (clk),
    .rst         (north_rst),
    .scan_en     (scan_en),
    .axi_rst     (axi_rst),
    .mon_toggle  (mon_toggle),
    .mon_data    (mon_reading),
    .dac_valid   (loop_valid),
    .freeze      (freeze),
    .bias_shift  (bias_shift),
    .gain_shift  (gain_shift),
    .mon_delay   (mon_delay),
    .mean_target (mean_target),
    .ac_target   (ac_target),
    .gain_write  (gain_write),
    .bias_write  (bias_write),
    .trim_value  (trim_value),
    .mon_last    (mon_last),
    .gain        (gain),
    .bias        (bias),
    .gain_out    (gain_copy),
    .bias_term   (bias_term),
    .trim_moved  (trim_moved)
  );

  // Distributor
  cdpd_distributor #(
    .NUM_ENGINES (N),
    .LOCK_DELAY  (LOCK_DELAY)
  ) u_distributor (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .shaper_valid   (shaper_valid),
    .shaper_data    (shaper_data),
    .engine_enable  (engine_enable),
    .engine_ready   (blk_ready),
    .bist_request   (bist_request),
    .coef_we_in     (regs_coef_we),
    .coef_addr_in   (regs_coef_addr),
    .coef_half_in   (regs_coef_half),
    .coef_data_in   (regs_coef_data),
    .swap_arm       (swap_arm),
    .swap_index     (swap_index),
    .swap_pending   (swap_pending),
    .swap_taken     (swap_taken),
    .swap_block     (swap_block),
    .active_table   (active_table),
    .old_table_busy (old_table_busy),
    .block_index    (block_index),
    .drop_events    (drop_events),
    .overrun_event  (overrun_event),
    .blk_data       (blk_data),
    .blk_load       (blk_load),
    .blk_beat       (blk_beat),
    .blk_first      (blk_first),
    .blk_table      (blk_table),
    .blk_abort      (blk_abort),
    .park           (park),
    .bist_start     (bist_start),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_half      (coef_half),
    .coef_data      (coef_data)
  );

  // Engines
  for (genvar e = 0; e < N; e++) begin : g_engine
    cdpd_engine u_engine (
      .clk        (clk),
      .rst_n      (!engine_rst[e]),
      .blk_data   (blk_data[e]),
      .blk_load   (blk_load[e]),
      .blk_beat   (blk_beat[e]),
      .blk_first  (blk_first[e]),
      .blk_table  (blk_table[e]),
      .blk_abort  (blk_abort[e]),
      .blk_ready  (blk_ready[e]),
      .out_valid  (out_valid[e]),
      .out_data   (out_data[e]),
      .coef_we    (coef_we[e / 2]),
      .coef_addr  (coef_addr[e / 2]),
      .coef_half  (coef_half[e / 2]),
      .coef_data  (coef_data[e / 2]),
      .park       (park[e]),
      .parked     (parked[e]),
      .bist_start (bist_start[e]),
      .bist_done  (bist_done[e]),
      .bist_fail  (bist_fail[e]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[2 + 2 * e +: 2]),
      .scan_out   (scan_out[2 + 2 * e +: 2])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[1:0] = 2'b00;

  // Collector
  cdpd_collector #(
    .NUM_ENGINES (N)
  ) u_collector (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .engine_valid (out_valid),
    .engine_data  (out_data),
    .data         (collected),
    .beat_valid   (beat_valid),
    .dac_valid    (dac_valid),
    .loop_valid   (loop_valid)
  );

  // Rail maps, I and Q of every pair
  for (genvar s = 0; s < 12; s++) begin : g_pair
    logic        trim_clk;
    logic        trim_change;
    logic [9:0]  pair_gain;
    logic [16:0] pair_bias_term;

    // Give each pair its own stage valids, in step with the collector's, so that no stage
    // enable crosses the south band. keep stops synthesis from merging the 12 copies.
    (* keep *) logic [6:0] pair_valid;

    always_ff @(posedge clk) begin
      if (pair_rst) begin
        pair_valid <= '0;
      end else begin
        pair_valid <= {pair_valid[5:0], beat_valid};
      end
    end

    // Hold a local copy of the trims beside each pair, so that the wires from the drive loop
    // end in 27 flops a pair and the fanout into the multipliers stays local. The copy follows
    // the drive loop's one cycle later: it loads in the cycle after the loop's copy may have
    // changed, and throughout a core reset.
    (* keep *) logic trim_load;

    always_ff @(posedge clk) begin
      trim_load <= trim_moved;
    end

    assign trim_change = pair_rst | trim_load;

    cdpd_clock_gate u_trim_gate (
      .clk       (clk),
      .enable    (trim_change),
      .scan_en   (scan_en),
      .gated_clk (trim_clk)
    );

    always_ff @(posedge trim_clk) begin
      pair_gain      <= gain_copy;
      pair_bias_term <= bias_term;
    end

    cdpd_rail_map u_rail_i (
      .clk           (clk),
      .rst           (pair_rst),
      .scan_en       (scan_en),
      .load          (pair_valid[5:0]),
      .out_valid     (pair_valid[6]),
      .value         (collected[16 * s +: 8]),
      .segment_table (arcsine_i[s * TABLE_COPIES / 12]),
      .gain          (pair_gain),
      .bias_term     (pair_bias_term),
      .code          (dac_code[16 * s +: 8])
    );

    cdpd_rail_map u_rail_q (
      .clk           (clk),
      .rst           (pair_rst),
      .scan_en       (scan_en),
      .load          (pair_valid[5:0]),
      .out_valid     (pair_valid[6]),
      .value         (collected[16 * s + 8 +: 8]),
      .segment_table (arcsine_q[s * TABLE_COPIES / 12]),
      .gain          (pair_gain),
      .bias_term     (pair_bias_term),
      .code          (dac_code[16 * s + 8 +: 8])
    );
  end

endmodule
