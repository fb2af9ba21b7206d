// Rail map against its mutant copy

module rail_map_miter (
  input  logic              rst,
  input  logic              scan_en,
  input  logic [5:0]        load,
  input  logic              out_valid,
  input  logic [7:0]        value,
  input  logic [15:0][17:0] segment_table,
  input  logic [9:0]        gain,
  input  logic [16:0]       bias_term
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

  logic [7:0] gold_code;
  logic [7:0] gate_code;

  cdpd_rail_map gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          (load),
    .out_valid     (out_valid),
    .value         (value),
    .segment_table (segment_table),
    .gain          (gain),
    .bias_term     (bias_term),
    .code          (gold_code)
  );

  cdpd_rail_map_mutant gate (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          (load),
    .out_valid     (out_valid),
    .value         (value),
    .segment_table (segment_table),
    .gain          (gain),
    .bias_term     (bias_term),
    .code          (gate_code)
  );

  // Start both copies from one power-on state
  always_comb begin
    if (step == '0) begin
      `include "state.svh"
    end
  end

`ifdef BIAS_STEP
  // Take the bias term as the drive loop makes it, {bias, 6'd0} + 128, whose low six
  // bits are zero from the loop's first edge on (drive_loop.sby); the pair's copy
  // loads it throughout a reset
  always_comb begin
    assume (bias_term[5:0] == 6'd0);
  end
`endif

`ifdef PAIR_VALID
  // Drive out_valid as the top's pair pipeline does: the last stage's load one
  // cycle later, cleared by the reset
  logic last_load;

  always_ff @(posedge clk) begin
    last_load <= load[5] && !rst;
  end

  always_comb begin
    if (step != '0) begin
      assume (out_valid == last_load);
    end
  end
`endif

`ifdef POWER_ON_RESET
  // Hold the reset for the first three edges
  always_comb begin
    if (step < 3'd5) begin
      assume (rst);
    end
  end
`endif

`ifdef CODE_HELD
  // Power up with the idle code, or with a code whose next edge is open, and check
  // that every later step keeps it so
  always_comb begin
    if (step == '0) begin
      assume (gold.code == 8'h80 || out_valid);
    end
    assert (gold.code == 8'h80 || out_valid);
  end
`endif

`ifdef SAME
  // Check that every register the mutant does not touch stays equal, which makes the
  // comparison inductive
  always_comb begin
    `include "same.svh"
  end
`endif

  // Compare the codes in every step
  always_comb begin
    assert (gold_code == gate_code);
  end

endmodule
