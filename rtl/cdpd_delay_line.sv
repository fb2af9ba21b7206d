// Shift-register delay line

module cdpd_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= in_data;
    for (int tap = 1; tap < DEPTH; tap++) begin
      taps[tap] <= taps[tap-1];
    end
  end

  assign out_data = taps[DEPTH-1];

endmodule
