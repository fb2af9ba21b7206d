// Memory BIST against its mutant copy

module mbist_miter (
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [2:0][63:0] rdata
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

  logic [145:0] gold_outputs;
  logic [145:0] gate_outputs;

  cdpd_mbist gold (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .active     (gold_outputs[0]),
    .done       (gold_outputs[1]),
    .fail       (gold_outputs[2]),
    .test_mode  (gold_outputs[3]),
    .test_ren   (gold_outputs[4]),
    .test_raddr (gold_outputs[10:5]),
    .test_wen   (gold_outputs[11]),
    .test_waddr (gold_outputs[17:12]),
    .test_wdata (gold_outputs[81:18]),
    .test_wmask (gold_outputs[145:82]),
    .rdata      (rdata)
  );

  cdpd_mbist_mutant gate (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .active     (gate_outputs[0]),
    .done       (gate_outputs[1]),
    .fail       (gate_outputs[2]),
    .test_mode  (gate_outputs[3]),
    .test_ren   (gate_outputs[4]),
    .test_raddr (gate_outputs[10:5]),
    .test_wen   (gate_outputs[11]),
    .test_waddr (gate_outputs[17:12]),
    .test_wdata (gate_outputs[81:18]),
    .test_wmask (gate_outputs[145:82]),
    .rdata      (rdata)
  );

  // Start both copies from one power-on state
  always_comb begin
    if (step == '0) begin
      `include "state.svh"
    end
  end

  // Compare every output in every step
  always_comb begin
    assert (gold_outputs == gate_outputs);
  end

endmodule
