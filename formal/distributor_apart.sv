// Distributor: no engine gets a beat and an abort in one cycle

module distributor_apart (
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 shaper_valid,
  input  logic [239:0]                         shaper_data,
  input  logic [cdpd_pkg::NUM_ENGINES-1:0]     engine_enable,
  input  logic [cdpd_pkg::NUM_ENGINES-1:0]     engine_ready,
  input  logic [cdpd_pkg::NUM_ENGINES-1:0]     bist_request,
  input  logic                                 coef_we_in,
  input  logic [5:0]                           coef_addr_in,
  input  logic                                 coef_half_in,
  input  logic [31:0]                          coef_data_in,
  input  logic                                 swap_arm,
  input  logic [31:0]                          swap_index
);

  localparam int N = cdpd_pkg::NUM_ENGINES;

  // Take one clock edge every two solver steps
  logic       clk;
  logic [2:0] step;

  clock_source u_clock (
    .clk  (clk),
    .step (step)
  );

  // Check that the clock rises on odd steps
  always_comb begin
    if (step != '1) begin
      assert (clk == step[0]);
    end
  end

  logic [N-1:0] blk_load;
  logic [N-1:0] blk_abort;

`ifdef MUTANT
  cdpd_distributor_mutant #(
`else
  cdpd_distributor #(
`endif
    .NUM_ENGINES (N),
    .LOCK_DELAY  (cdpd_pkg::ENGINE_COEF_DONE + 3)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .shaper_valid   (shaper_valid),
    .shaper_data    (shaper_data),
    .engine_enable  (engine_enable),
    .engine_ready   (engine_ready),
    .bist_request   (bist_request),
    .coef_we_in     (coef_we_in),
    .coef_addr_in   (coef_addr_in),
    .coef_half_in   (coef_half_in),
    .coef_data_in   (coef_data_in),
    .swap_arm       (swap_arm),
    .swap_index     (swap_index),
    .swap_pending   (),
    .swap_taken     (),
    .swap_block     (),
    .active_table   (),
    .old_table_busy (),
    .block_index    (),
    .drop_events    (),
    .overrun_event  (),
    .blk_data       (),
    .blk_load       (blk_load),
    .blk_beat       (),
    .blk_first      (),
    .blk_table      (),
    .blk_abort      (blk_abort),
    .park           (),
    .bist_start     (),
    .coef_we        (),
    .coef_addr      (),
    .coef_half      (),
    .coef_data      ()
  );

  // Hold the reset for the first three edges, from any power-on state
  always_comb begin
    if (step < 3'd5) begin
      assume (rst);
    end
  end

  // Check every engine from the first reset edge on
  always_comb begin
    if (step >= 3'd2) begin
      assert ((blk_load & blk_abort) == '0);
    end
  end

endmodule
