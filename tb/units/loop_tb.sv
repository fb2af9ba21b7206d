// Drive loop unit testbench

module loop_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        axi_rst;
  logic        mon_toggle;
  logic [11:0] mon_data;
  logic        dac_valid;
  logic        freeze;
  logic [3:0]  bias_shift;
  logic [3:0]  gain_shift;
  logic [9:0]  mon_delay;
  logic [11:0] mean_target;
  logic [11:0] ac_target;
  logic        gain_write;
  logic        bias_write;
  logic [9:0]  trim_value;
  logic [11:0] mon_last;
  logic [9:0]  gain;
  logic [9:0]  bias;
  logic [9:0]  gain_out;
  logic [16:0] bias_term;

  int          errors;
  int          checks;
  int          used;

  // golden loop state
  int          g_mean;
  bit          g_mean_valid;
  int          g_ac;
  int          g_bias_acc;
  int          g_gain_acc;
  int          g_gain;
  int          g_bias;
  int          g_last;

  always #5 clk = ~clk;

  cdpd_drive_loop dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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
    .mon_last    (mon_last),
    .gain        (gain),
    .bias        (bias),
    .gain_out    (gain_out),
    .bias_term   (bias_term)
  );

  function automatic int saturate24(int value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return value;
  endfunction

  function automatic void golden_reset();
    g_mean       = 0;
    g_mean_valid = 1'b0;
    g_bias_acc   = 0;
    g_gain_acc   = 256 << 4;
    g_gain       = 256;
    g_bias       = 0;
    g_last       = 0;
  endfunction

  function automatic void golden_reading(int r);
    if (g_mean_valid) begin
      g_mean = g_mean + ((r * 16 - g_mean) >>> 4);
    end else begin
      g_mean       = r * 16;
      g_mean_valid = 1'b1;
    end
    g_bias_acc = saturate24(g_bias_acc + (int'(mean_target) - r));
    g_ac       = r - (g_mean >>> 4);
    if (g_ac < 0) g_ac = -g_ac;
    g_gain_acc = saturate24(g_gain_acc + (int'(ac_target) - g_ac));
    g_bias     = g_bias_acc >>> bias_shift;
    g_gain     = g_gain_acc >>> gain_shift;
    if (g_bias > 511) g_bias = 511;
    if (g_bias < -512) g_bias = -512;
    if (g_gain > 1023) g_gain = 1023;
    if (g_gain < 0) g_gain = 0;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(string what);
    checks++;
    if (gain !== 10'(g_gain) || bias !== 10'(g_bias) || mon_last !== 12'(g_last)) begin
      $display("ERROR %s: gain %0d bias %0d last %0d, expected %0d %0d %0d", what, gain,
               $signed(bias), mon_last, g_gain, g_bias, g_last);
      errors++;
    end
    if (gain_out !== gain || bias_term !== 17'(g_bias * 64 + 128)) begin
      $display("ERROR %s: trim copies differ", what);
      errors++;
    end
  endtask

  // One reading as the AXI domain presents it; use says whether the loop takes it
  task automatic reading(int r, bit taken);
    @(negedge clk);
    mon_data   = 12'(r);
    mon_toggle = !mon_toggle;
    g_last     = r;
    if (taken) begin
      golden_reading(r);
      used++;
    end
  endtask

  // Set freeze, and after an unfreeze let the next reading used load the golden mean
  task automatic set_freeze(bit value);
    @(negedge clk);
    if (freeze && !value) begin
      g_mean_valid = 1'b0;
    end
    freeze = value;
  endtask

  // Check one reading that must load the mean, so its AC term is zero
  task automatic first_reading(int r, string what);
    if (g_mean_valid) begin
      $display("ERROR %s: the golden mean is already loaded", what);
      errors++;
    end
    reading(r, 1);
    cycles(12);
    if (g_ac != 0) begin
      $display("ERROR %s: golden AC term %0d", what, g_ac);
      errors++;
    end
    check(what);
  endtask

  // Readings two cycles apart, the fastest the AXI clock allows
  task automatic burst(int count, int centre, int swing, bit taken);
    for (int i = 0; i < count; i++) begin
      reading(centre + int'($urandom_range(2 * swing)) - swing, taken);
      cycles(1);
    end
    cycles(12);
    check(taken ? "loop running" : "loop holding");
  endtask

  initial begin
    errors      = 0;
    checks      = 0;
    used        = 0;
    rst         = 1'b1;
    axi_rst     = 1'b0;
    mon_toggle  = 1'b0;
    mon_data    = '0;
    dac_valid   = 1'b0;
    freeze      = 1'b1;
    bias_shift  = 4'd4;
    gain_shift  = 4'd4;
    mon_delay   = 10'd256;
    mean_target = 12'd2048;
    ac_target   = 12'd512;
    gain_write  = 1'b0;
    bias_write  = 1'b0;
    trim_value  = '0;
    golden_reset();
    cycles(4);
    rst = 1'b0;
    cycles(3);
    check("after reset");

    $display("frozen loop holds");
    dac_valid = 1'b1;
    cycles(400);
    burst(20, 2500, 600, 0);

    $display("running loop holds while the lane is idle");
    set_freeze(1'b0);
    dac_valid = 1'b0;
    cycles(100);
    burst(20, 2500, 600, 0);

    $display("running loop holds until traffic has run for mon_delay cycles");
    dac_valid = 1'b1;
    cycles(100);
    burst(10, 1500, 400, 0);
    cycles(200);
    first_reading(2700, "first reading after an unfreeze");
    burst(200, 2600, 500, 1);
    burst(200, 1800, 900, 1);

    $display("traffic with short gaps keeps the loop running");
    for (int i = 0; i < 40; i++) begin
      dac_valid = 1'b0;
      cycles(30);
      dac_valid = 1'b1;
      reading(int'($urandom_range(4095)), 1);
      cycles(3);
    end
    cycles(12);
    check("gapped traffic");

    $display("a second unfreeze loads the mean again");
    set_freeze(1'b1);
    burst(10, 1000, 200, 0);
    @(negedge clk);
    gain_write = 1'b1;
    trim_value = 10'd256;
    @(negedge clk);
    gain_write = 1'b0;
    g_gain     = 256;
    g_gain_acc = 256 << 4;
    cycles(3);
    check("gain written while frozen");
    set_freeze(1'b0);
    first_reading(3500, "first reading after a second unfreeze");
    burst(50, 3500, 300, 1);

    $display("trims hold once the lane goes idle");
    dac_valid = 1'b0;
    cycles(70);
    burst(30, 3000, 900, 0);

    $display("direct trim writes load trim and accumulator");
    dac_valid  = 1'b1;
    cycles(300);
    bias_shift = 4'd6;
    gain_shift = 4'd3;
    @(negedge clk);
    gain_write = 1'b1;
    trim_value = 10'd700;
    @(negedge clk);
    gain_write = 1'b0;
    bias_write = 1'b1;
    trim_value = 10'h3C0;
    @(negedge clk);
    bias_write = 1'b0;
    g_gain     = 700;
    g_gain_acc = 700 << 3;
    g_bias     = -64;
    g_bias_acc = -64 << 6;
    cycles(3);
    check("after trim writes");
    burst(300, 2048, 1500, 1);

    $display("saturation of both trims");
    mean_target = 12'd4095;
    ac_target   = 12'd4095;
    bias_shift  = 4'd0;
    gain_shift  = 4'd0;
    burst(100, 100, 50, 1);
    if (gain !== 10'd1023 || bias !== 10'd511) begin
      $display("ERROR: trims did not reach their upper limits");
      errors++;
    end
    mean_target = 12'd0;
    ac_target   = 12'd0;
    burst(300, 4000, 90, 1);
    if (bias !== 10'h200) begin
      $display("ERROR: bias did not reach its lower limit");
      errors++;
    end

    $display("saturation of the accumulators");
    mean_target = 12'd4095;
    burst(2300, 0, 0, 1);
    if (g_bias_acc != 8388607) begin
      $display("ERROR: golden bias accumulator did not saturate (%0d)", g_bias_acc);
      errors++;
    end
    mean_target = 12'd0;
    burst(10, 4095, 0, 1);
    bias_shift = 4'd14;
    burst(4, 4095, 0, 1);

    $display("an AXI reset clears the toggle without a reading");
    if (!mon_toggle) begin
      reading(1234, 1);
      cycles(12);
    end
    @(negedge clk);
    axi_rst = 1'b1;
    cycles(2);
    if (mon_toggle) begin
      mon_toggle = 1'b0;
    end
    cycles(6);
    axi_rst = 1'b0;
    cycles(12);
    check("after AXI reset");
    burst(20, 2000, 100, 1);

    $display("a core reset returns the defaults");
    bias_shift  = 4'd4;
    gain_shift  = 4'd4;
    mean_target = 12'd2048;
    ac_target   = 12'd512;
    @(negedge clk);
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    golden_reset();
    cycles(3);
    check("after core reset");

    $display("the first reading after a core reset loads the mean, with the loop left running");
    cycles(300);
    first_reading(1500, "first reading after a core reset");
    burst(50, 1500, 400, 1);

    $display("%0d checks, %0d readings used, %0d errors", checks, used, errors);
    if (errors == 0 && used > 1000) begin
      $display("loop_tb: PASS");
    end else begin
      $display("loop_tb: FAIL");
    end
    $finish;
  end

endmodule
