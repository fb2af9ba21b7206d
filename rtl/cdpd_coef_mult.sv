// Spectrum times coefficient

module cdpd_coef_mult
  import cdpd_datapath_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_k,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_table,
  output logic        coef_ren,
  output logic [5:0]  coef_raddr,
  input  logic [63:0] coef_rdata,
  output logic        out_valid,
  output logic [4:0]  out_k,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  localparam int TAG_DEPTH = COEF_MULT_LATENCY;

  // Keep the clock running while a pair is inside, plus one edge to clear out_valid
  logic [2:0] activity;
  logic       unit_enable;
  logic       unit_clk;

  assign unit_enable = rst || in_valid || (activity != 3'd0);

  cdpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      activity <= 3'd0;
    end else if (in_valid) begin
      activity <= 3'(TAG_DEPTH);
    end else begin
      activity <= activity - 3'd1;
    end
  end

  // Carry the tag beside the data
  logic       tag_valid [TAG_DEPTH];
  logic [4:0] tag_k [TAG_DEPTH];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      for (int tap = 0; tap < TAG_DEPTH; tap++) begin
        tag_valid[tap] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= in_valid;
      for (int tap = 1; tap < TAG_DEPTH; tap++) begin
        tag_valid[tap] <= tag_valid[tap-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    tag_k[0] <= in_k;
    for (int tap = 1; tap < TAG_DEPTH; tap++) begin
      tag_k[tap] <= tag_k[tap-1];
    end
  end

  // Read H[k] and H[k+32] while the spectrum pair waits one cycle
  assign coef_ren   = in_valid;
  assign coef_raddr = {in_table, in_k};

  logic [31:0] waiting_a;
  logic [31:0] waiting_b;
  logic [31:0] aligned_a;
  logic [31:0] aligned_b;

  always_ff @(posedge unit_clk) begin
    waiting_a <= in_a;
    waiting_b <= in_b;
    aligned_a <= waiting_a;
    aligned_b <= waiting_b;
  end

  // Register the coefficients as Booth digits
  booth_digits_t low_real_digits, low_imag_digits, high_real_digits, high_imag_digits;
  booth_digits_t low_real_q, low_imag_q, high_real_q, high_imag_q;

  cdpd_booth_encoder u_low_real_encoder (
    .value  (coef_rdata[15:0]),
    .digits (low_real_digits)
  );

  cdpd_booth_encoder u_low_imag_encoder (
    .value  (coef_rdata[31:16]),
    .digits (low_imag_digits)
  );

  cdpd_booth_encoder u_high_real_encoder (
    .value  (coef_rdata[47:32]),
    .digits (high_real_digits)
  );

  cdpd_booth_encoder u_high_imag_encoder (
    .value  (coef_rdata[63:48]),
    .digits (high_imag_digits)
  );

  always_ff @(posedge unit_clk) begin
    low_real_q  <= low_real_digits;
    low_imag_q  <= low_imag_digits;
    high_real_q <= high_real_digits;
    high_imag_q <= high_imag_digits;
  end

  // Multiply. Any 16-bit H is allowed, so the sum takes 33 bits.
  cdpd_complex_mult #(
    .WIDTH (33)
  ) u_low_mult (
    .clk         (unit_clk),
    .in_sample   (aligned_a),
    .real_digits (low_real_q),
    .imag_digits (low_imag_q),
    .out_sample  (out_a)
  );

  cdpd_complex_mult #(
    .WIDTH (33)
  ) u_high_mult (
    .clk         (unit_clk),
    .in_sample   (aligned_b),
    .real_digits (high_real_q),
    .imag_digits (high_imag_q),
    .out_sample  (out_b)
  );

  assign out_valid = tag_valid[TAG_DEPTH-1];
  assign out_k     = tag_k[TAG_DEPTH-1];

endmodule
