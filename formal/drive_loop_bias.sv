// Drive loop: the bias term is a multiple of 64

module drive_loop_bias (
  input  logic        rst,
  input  logic        scan_en,
  input  logic        axi_rst,
  input  logic        mon_toggle,
  input  logic [11:0] mon_data,
  input  logic        dac_valid,
  input  logic        freeze,
  input  logic [3:0]  bias_shift,
  input  logic [3:0]  gain_shift,
  input  logic [9:0]  mon_delay,
  input  logic [11:0] mean_target,
  input  logic [11:0] ac_target,
  input  logic        gain_write,
  input  logic        bias_write,
  input  logic [9:0]  trim_value
);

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

  logic [16:0] bias_term;

`ifdef MUTANT
  cdpd_drive_loop_mutant dut (
`else
  cdpd_drive_loop dut (
`endif
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .axi_rst     (axi_rst),
    .mon_toggle  (mon_toggle),
    .mon_data    (mon_data),
    .dac_valid   (dac_valid),
    .freeze      (freeze),
    .bias_shift  (bias_shift),
    .gain_shift  (gain_shift),
    .mon_delay   (mon_delay),
    .mean_target (mean_target),
    .ac_target   (ac_target),
    .gain_write  (gain_write),
    .bias_write  (bias_write),
    .trim_value  (trim_value),
    .mon_last    (),
    .gain        (),
    .bias        (),
    .gain_out    (),
    .bias_term   (bias_term),
    .trim_moved  ()
  );

  // Check the low six bits from the first edge on, from any power-on state
  always_comb begin
    if (step >= 3'd2) begin
      assert (bias_term[5:0] == 6'd0);
    end
  end

endmodule
