// Reset synchronizer

module cdpd_reset_sync #(
  parameter int EXTRA_STAGES = 0,
  parameter int COPIES = 1,
  parameter bit TWO_CYCLE_MIN = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              request,
  output logic              request_held,
  output logic [COPIES-1:0] rst
);

  localparam int STAGES = 2 + EXTRA_STAGES;

  // Plain flops with the raw reset as D, so assertion and release both follow the clock
  (* keep *) logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_n};
  end

  assign request = ~stage_n[1];

  // Hold the request from the second stage until one cycle after the last
  // A single edge that samples rst_n low makes every stage one cycle wide. Held over the later
  // stages and one more flop, the request spans four cycles, so that logic loading at every
  // other edge samples it at two edges in a row.
  logic tail_n;
  logic last_d;

  assign request_held = ~(&stage_n[STAGES-1:1] & tail_n);

  // Stretch a reset of one cycle to two, with TWO_CYCLE_MIN
  // Loads that register the reset enter it a cycle after the others, so with one cycle of
  // reset the two sides each see a cycle of the other's state from before it. The last stage
  // then stays low for the cycle after a pulse one cycle wide, and the tail follows it.
  if (TWO_CYCLE_MIN) begin : g_stretch
    (* keep *) logic first_n;

    assign last_d = stage_n[STAGES-2] & (stage_n[STAGES-1] | ~tail_n);

    always_ff @(posedge clk) begin
      first_n <= last_d;
      tail_n  <= first_n;
    end

    assign rst[0] = ~first_n;
  end else begin : g_plain
    assign last_d = stage_n[STAGES-2];

    always_ff @(posedge clk) begin
      tail_n <= stage_n[STAGES-1];
    end

    assign rst[0] = ~stage_n[STAGES-1];
  end

  // Copy the last stage for distant loads, each copy placed beside its own loads
  // keep stops synthesis from merging the copies with the last stage.
  for (genvar c = 1; c < COPIES; c++) begin : g_copy
    (* keep *) logic last_n;

    always_ff @(posedge clk) begin
      last_n <= last_d;
    end

    assign rst[c] = ~last_n;
  end

endmodule
