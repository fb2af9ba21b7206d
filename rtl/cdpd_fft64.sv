// 64-point pipelined FFT

module cdpd_fft64
  import cdpd_datapath_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_index,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [4:0]  out_k,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  // Pair n = (x[n], x[n+32]) feeds the first butterfly directly
  logic        stage_valid [7];
  logic [4:0]  stage_index [7];
  logic [31:0] stage_upper [7];
  logic [31:0] stage_lower [7];

  assign stage_valid[0] = in_valid;
  assign stage_index[0] = in_index;
  assign stage_upper[0] = in_a;
  assign stage_lower[0] = in_b;

  generate
    for (genvar stage = 0; stage < 6; stage++) begin : g_stage
      cdpd_fft_stage #(
        .INVERSE (INVERSE),
        .STAGE   (stage)
      ) u_stage (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[stage]),
        .in_index  (stage_index[stage]),
        .in_upper  (stage_upper[stage]),
        .in_lower  (stage_lower[stage]),
        .out_valid (stage_valid[stage+1]),
        .out_index (stage_index[stage+1]),
        .out_upper (stage_upper[stage+1]),
        .out_lower (stage_lower[stage+1])
      );
    end
  endgenerate

  // Output slot i holds X[k] and X[k+32], k = bitrev5(i)
  assign out_valid = stage_valid[6];
  assign out_k     = fft_bin(stage_index[6]);
  assign out_a     = stage_upper[6];
  assign out_b     = stage_lower[6];

endmodule
