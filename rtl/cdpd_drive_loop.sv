// Drive gain and bias loop

module cdpd_drive_loop (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // monitor reading from the AXI domain
  input  logic              axi_rst,
  input  logic              mon_toggle,
  input  logic [11:0]       mon_data,

  // lane activity
  input  logic              dac_valid,

  // settings
  input  logic              freeze,
  input  logic [3:0]        bias_shift,
  input  logic [3:0]        gain_shift,
  input  logic [9:0]        mon_delay,
  input  logic [11:0]       mean_target,
  input  logic [11:0]       ac_target,

  // direct trim writes
  input  logic              gain_write,
  input  logic              bias_write,
  input  logic [9:0]        trim_value,

  output logic [11:0]       mon_last,
  output logic [9:0]        gain,
  output logic [9:0]        bias,

  // copies placed beside the rail maps, the bias as bias * 64 + 128, and the cycle before
  // they may change
  output logic [9:0]        gain_out,
  output logic [16:0]       bias_term,
  output logic              trim_moved
);


  logic               axi_rst_q;
  logic               axi_rst_qq;
  logic               toggle_q;
  logic               toggle_seen;
  logic [11:0]        reading_q;
  logic               reading_event;
  logic               reading_clk;

  logic [9:0]         gap;
  logic [9:0]         run;
  logic               active;
  logic               activity_clk;

  // valid of the reading in each step
  logic [6:1]         step;
  logic [5:0][11:0]   reading;
  logic [4:0]         step_load;
  logic [5:1]         step_clk;

  logic signed [16:0] mean_error;
  logic signed [16:0] mean_next;
  logic [15:0]        mean;
  logic               mean_valid;
  logic               mean_valid_change;
  logic               mean_valid_clk;
  logic signed [12:0] ac_difference;
  logic signed [12:0] ac_negated;
  logic [11:0]        ac;

  logic signed [23:0] bias_acc;
  logic signed [23:0] gain_acc;
  logic signed [12:0] bias_error;
  logic signed [12:0] gain_error;
  logic signed [25:0] bias_acc_sum;
  logic signed [25:0] gain_acc_sum;
  logic signed [25:0] bias_acc_load;
  logic signed [25:0] gain_acc_load;
  logic signed [23:0] bias_shifted;
  logic signed [23:0] gain_shifted;
  logic               integrator_clk;
  logic               trim_enable;
  logic               trim_clk;

  // Register the toggle and the reading together
  always_ff @(posedge clk) begin
    axi_rst_q   <= axi_rst;
    axi_rst_qq  <= axi_rst_q;
    toggle_q    <= mon_toggle;
    toggle_seen <= toggle_q;
    reading_q   <= mon_data;
  end

  // Mask the toggle that an AXI reset clears
  // The toggle clears at the reset's last AXI edge and reaches toggle_q ^ toggle_seen two core
  // cycles later, when axi_rst_q has already fallen after a reset one AXI cycle long.
  assign reading_event = (toggle_q ^ toggle_seen) && !(axi_rst_q || axi_rst_qq);

  cdpd_clock_gate u_reading_gate (
    .clk       (clk),
    .enable    (reading_event || rst),
    .scan_en   (scan_en),
    .gated_clk (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    if (rst) begin
      mon_last <= '0;
    end else begin
      mon_last <= reading_q;
    end
  end

  // Track lane activity from the DAC beats
  assign active = gap < 10'd64;

  cdpd_clock_gate u_activity_gate (
    .clk       (clk),
    .enable    (dac_valid || gap != 10'd1023 || run != 10'd0 || rst),
    .scan_en   (scan_en),
    .gated_clk (activity_clk)
  );

  always_ff @(posedge activity_clk) begin
    if (rst) begin
      gap <= 10'd1023;
      run <= 10'd0;
    end else begin
      if (dac_valid) begin
        gap <= 10'd0;
      end else if (gap != 10'd1023) begin
        gap <= gap + 10'd1;
      end
      if (!active) begin
        run <= 10'd0;
      end else if (run != 10'd1023) begin
        run <= run + 10'd1;
      end
    end
  end

  // Step the reading valid along the loop pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[5:1], reading_event && !freeze && run >= mon_delay};
    end
  end

  // Carry the reading; readings come at most every second cycle
  assign reading[0]   = reading_q;
  assign step_load[0] = reading_event;
  assign step_load[4:1] = step[4:1];

  for (genvar s = 1; s <= 5; s++) begin : g_reading
    logic        gated;
    logic [11:0] held;

    cdpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (step_load[s - 1] || rst),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    always_ff @(posedge gated) begin
      held <= reading[s - 1];
    end

    assign step_clk[s] = gated;
    assign reading[s]  = held;
  end

  // Step 2: error against the mean
  always_ff @(posedge step_clk[2]) begin
    mean_error <= signed'({1'b0, reading[1], 4'd0}) - signed'({1'b0, mean});
  end

  // Step 3: load the mean from the first reading, then update it
  assign mean_next = signed'({1'b0, mean}) + (mean_error >>> 4);

  always_ff @(posedge step_clk[3]) begin
    if (rst) begin
      mean <= '0;
    end else if (!mean_valid) begin
      mean <= {reading[2], 4'd0};
    end else begin
      mean <= mean_next[15:0];
    end
  end

  // Clear the flag while frozen, so that the first reading after an unfreeze loads the mean again
  // A reading in step 1 passed the freeze bit before the freeze, so the flag stays set until it
  // has taken its mean step, which then updates the mean.
  assign mean_valid_change = (step[2] && !mean_valid) || (freeze && mean_valid && !step[1]);

  cdpd_clock_gate u_mean_valid_gate (
    .clk       (clk),
    .enable    (mean_valid_change || rst),
    .scan_en   (scan_en),
    .gated_clk (mean_valid_clk)
  );

  always_ff @(posedge mean_valid_clk) begin
    if (rst) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= !freeze;
    end
  end

  // Step 4 and 5: AC magnitude against the updated mean
  always_ff @(posedge step_clk[4]) begin
    ac_difference <= signed'({1'b0, reading[3]}) - signed'({1'b0, mean[15:4]});
  end

  assign ac_negated = -ac_difference;

  always_ff @(posedge step_clk[5]) begin
    ac <= ac_difference[12] ? ac_negated[11:0] : ac_difference[11:0];
  end

  // Step 6: integrate both errors with saturation, or load a written trim
  // Take the 13-bit error first, so that the accumulator sees a two-input adder
  assign bias_error    = signed'({1'b0, mean_target}) - signed'({1'b0, reading[5]});
  assign gain_error    = signed'({1'b0, ac_target}) - signed'({1'b0, ac});
  assign bias_acc_sum  = 26'(bias_acc) + 26'(bias_error);
  assign gain_acc_sum  = 26'(gain_acc) + 26'(gain_error);
  assign bias_acc_load = 26'(signed'(trim_value)) <<< bias_shift;
  assign gain_acc_load = 26'(signed'({1'b0, trim_value})) <<< gain_shift;

  cdpd_clock_gate u_integrator_gate (
    .clk       (clk),
    .enable    (step[5] || gain_write || bias_write || rst),
    .scan_en   (scan_en),
    .gated_clk (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (rst) begin
      bias_acc <= '0;
      gain_acc <= 24'sd4096;
    end else begin
      if (bias_write) begin
        bias_acc <= saturate(bias_acc_load);
      end else if (step[5]) begin
        bias_acc <= saturate(bias_acc_sum);
      end
      if (gain_write) begin
        gain_acc <= saturate(gain_acc_load);
      end else if (step[5]) begin
        gain_acc <= saturate(gain_acc_sum);
      end
    end
  end

  // Clamp to the 24-bit range, reading the overflow from the top three bits
  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (!value[25] && value[24:23] != 2'b00) begin
      return 24'sh7FFFFF;
    end else if (value[25] && value[24:23] != 2'b11) begin
      return -24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // Step 7: derive both trims
  assign bias_shifted = bias_acc >>> bias_shift;
  assign gain_shifted = gain_acc >>> gain_shift;

  assign trim_enable = step[6] || gain_write || bias_write || rst;

  cdpd_clock_gate u_trim_gate (
    .clk       (clk),
    .enable    (trim_enable),
    .scan_en   (scan_en),
    .gated_clk (trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    if (rst) begin
      gain <= 10'd256;
      bias <= '0;
    end else begin
      if (gain_write) begin
        gain <= trim_value;
      end else if (step[6]) begin
        if (gain_shifted < 24'sd0) begin
          gain <= 10'd0;
        end else if (gain_shifted > 24'sd1023) begin
          gain <= 10'd1023;
        end else begin
          gain <= gain_shifted[9:0];
        end
      end
      if (bias_write) begin
        bias <= trim_value;
      end else if (step[6]) begin
        if (bias_shifted < -24'sd512) begin
          bias <= 10'h200;
        end else if (bias_shifted > 24'sd511) begin
          bias <= 10'h1FF;
        end else begin
          bias <= bias_shifted[9:0];
        end
      end
    end
  end

  // Copy the trims toward the rail maps, and flag the cycle after the trims may have changed
  always_ff @(posedge clk) begin
    gain_out   <= gain;
    bias_term  <= {bias[9], bias, 6'd0} + 17'd128;
    trim_moved <= trim_enable;
  end

endmodule
