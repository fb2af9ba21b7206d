// Reset synchronizer

module cdpd_reset_sync #(
  parameter int EXTRA_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic request,
  output logic rst
);

  localparam int STAGES = 2 + EXTRA_STAGES;

  // Plain flops with the raw reset as D, so assertion and release both follow the clock
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_n};
  end

  assign request = ~stage_n[1];
  assign rst     = ~stage_n[STAGES-1];

endmodule
