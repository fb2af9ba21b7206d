// Engine egress against its mutant copy

module egress_miter (
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_k,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b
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

  logic         gold_valid;
  logic [191:0] gold_data;
  logic         gate_valid;
  logic [191:0] gate_data;

  cdpd_engine_egress gold (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_k      (in_k),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (gold_valid),
    .out_data  (gold_data)
  );

  cdpd_engine_egress_mutant gate (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_k      (in_k),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (gate_valid),
    .out_data  (gate_data)
  );

  // Start both copies from one power-on state
  always_comb begin
    if (step == '0) begin
      `include "state.svh"
    end
  end

`ifdef POWER_ON_RESET
  // Hold the reset for the first three edges
  always_comb begin
    if (step < 3'd5) begin
      assume (rst);
    end
  end
`endif

`ifdef DATA_HELD
  // Power up with zero data outside a burst, as every edge of the output
  // registers leaves them, and check that every later step keeps it so
  always_comb begin
    if (step == '0) begin
      assume (gold.out_valid || gold.out_data == '0);
    end
    assert (gold.out_valid || gold.out_data == '0);
  end
`endif

`ifdef SAME
  // Check that every register the mutant does not touch stays equal, which makes the
  // comparison inductive. The burst beat can differ only outside a burst.
  always_comb begin
    `include "same.svh"
    assert (!gold.burst_active || gold.burst_beat == gate.burst_beat);
  end
`endif

  // Compare both outputs in every step
  always_comb begin
    assert (gold_valid == gate_valid && gold_data == gate_data);
  end

endmodule
