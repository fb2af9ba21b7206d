// Delay commutator between two FFT stages

module cdpd_commutator #(
  parameter int SPAN = 16
) (
  input  logic        clk,
  input  logic        swap,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  // Delay the lower path, swap on the second half of each 2*SPAN group, delay the upper
  // path. Both outputs are registered, so the next butterfly starts from flops, and the
  // output pair of cycle t belongs to the input index of cycle t - SPAN - 1.
  logic [31:0] lower_delayed;
  logic [31:0] swapped;

  cdpd_delay_line #(
    .WIDTH (32),
    .DEPTH (SPAN)
  ) u_lower_delay (
    .clk      (clk),
    .in_data  (lower_in),
    .out_data (lower_delayed)
  );

  assign swapped = swap ? lower_delayed : upper_in;

  always_ff @(posedge clk) begin
    lower_out <= swap ? upper_in : lower_delayed;
  end

  cdpd_delay_line #(
    .WIDTH (32),
    .DEPTH (SPAN + 1)
  ) u_upper_delay (
    .clk      (clk),
    .in_data  (swapped),
    .out_data (upper_out)
  );

endmodule
