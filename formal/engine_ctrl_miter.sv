// Engine control against its mutant copy

module engine_ctrl_miter (
  input  logic       rst_n,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       load,
  input  logic [2:0] beat,
  input  logic       table_select,
  input  logic       block_abort,
  input  logic       coef_we,
  input  logic       park,
  input  logic       bist_start,
  input  logic       coef_block_end,
  input  logic       bist_active
);

  import cdpd_pkg::*;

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

  logic [13:0] gold_outputs;
  logic [13:0] gate_outputs;

  cdpd_engine_ctrl #(
    .BUSY_CYCLES (ENGINE_BUSY_CYCLES),
    .TABLE_DEPTH (ENGINE_TABLE_DEPTH)
  ) gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (scan_en),
    .root_clk       (gold_outputs[0]),
    .load           (load),
    .beat           (beat),
    .table_select   (table_select),
    .block_abort    (block_abort),
    .coef_we        (coef_we),
    .park           (park),
    .bist_start     (bist_start),
    .bank_load      (gold_outputs[1]),
    .write_bank     (gold_outputs[2]),
    .read_valid     (gold_outputs[3]),
    .read_index     (gold_outputs[8:4]),
    .read_bank      (gold_outputs[9]),
    .coef_block_end (coef_block_end),
    .coef_table     (gold_outputs[10]),
    .bist_active    (bist_active),
    .bist_go        (gold_outputs[11]),
    .blk_ready      (gold_outputs[12]),
    .parked         (gold_outputs[13])
  );

  cdpd_engine_ctrl_mutant #(
    .BUSY_CYCLES (ENGINE_BUSY_CYCLES),
    .TABLE_DEPTH (ENGINE_TABLE_DEPTH)
  ) gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (scan_en),
    .root_clk       (gate_outputs[0]),
    .load           (load),
    .beat           (beat),
    .table_select   (table_select),
    .block_abort    (block_abort),
    .coef_we        (coef_we),
    .park           (park),
    .bist_start     (bist_start),
    .bank_load      (gate_outputs[1]),
    .write_bank     (gate_outputs[2]),
    .read_valid     (gate_outputs[3]),
    .read_index     (gate_outputs[8:4]),
    .read_bank      (gate_outputs[9]),
    .coef_block_end (coef_block_end),
    .coef_table     (gate_outputs[10]),
    .bist_active    (bist_active),
    .bist_go        (gate_outputs[11]),
    .blk_ready      (gate_outputs[12]),
    .parked         (gate_outputs[13])
  );

  // Start both copies from one power-on state
  always_comb begin
    if (step == '0) begin
      `include "state.svh"
    end
  end

`ifdef APART
  // Take load and abort apart, as the distributor sends them (distributor.sby)
  always_comb begin
    assume (!(load && block_abort));
  end
`endif

  // Compare every output in every step
  always_comb begin
    assert (gold_outputs == gate_outputs);
  end

endmodule
