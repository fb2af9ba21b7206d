// Pipelined complex multiplier

module cdpd_complex_mult
  import cdpd_datapath_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic          clk,
  input  logic [31:0]   in_sample,
  input  booth_digits_t real_digits,
  input  booth_digits_t imag_digits,
  output logic [31:0]   out_sample
);

  localparam int HIGH = WIDTH - 14;

  // Negate the imaginary coefficient for the real part by flipping every digit sign
  booth_digits_t minus_imag_digits;

  assign minus_imag_digits = '{negate: ~imag_digits.negate, times_one: imag_digits.times_one,
                               times_two: imag_digits.times_two};

  // Form the four products, rounding constant in one product of each part
  logic [WIDTH-1:0] real_sum_a, real_carry_a, real_sum_b, real_carry_b;
  logic [WIDTH-1:0] imag_sum_a, imag_carry_a, imag_sum_b, imag_carry_b;

  cdpd_booth_product #(.WIDTH(WIDTH), .ROUND(1'b1)) u_real_a (
    .multiplicand (in_sample[15:0]),
    .digits       (real_digits),
    .sum          (real_sum_a),
    .carry        (real_carry_a)
  );

  cdpd_booth_product #(.WIDTH(WIDTH), .ROUND(1'b0)) u_real_b (
    .multiplicand (in_sample[31:16]),
    .digits       (minus_imag_digits),
    .sum          (real_sum_b),
    .carry        (real_carry_b)
  );

  cdpd_booth_product #(.WIDTH(WIDTH), .ROUND(1'b1)) u_imag_a (
    .multiplicand (in_sample[15:0]),
    .digits       (imag_digits),
    .sum          (imag_sum_a),
    .carry        (imag_carry_a)
  );

  cdpd_booth_product #(.WIDTH(WIDTH), .ROUND(1'b0)) u_imag_b (
    .multiplicand (in_sample[31:16]),
    .digits       (real_digits),
    .sum          (imag_sum_b),
    .carry        (imag_carry_b)
  );

  // Register the products
  logic [WIDTH-1:0] product_rows [8];

  always_ff @(posedge clk) begin
    product_rows[0] <= real_sum_a;
    product_rows[1] <= real_carry_a;
    product_rows[2] <= real_sum_b;
    product_rows[3] <= real_carry_b;
    product_rows[4] <= imag_sum_a;
    product_rows[5] <= imag_carry_a;
    product_rows[6] <= imag_sum_b;
    product_rows[7] <= imag_carry_b;
  end

  // Compress each part to two rows and resolve the carry out of the 14 dropped bits
  logic [WIDTH-1:0] part_sum [2];
  logic [WIDTH-1:0] part_carry [2];
  logic [WIDTH-1:0] first_sum [2];
  logic [WIDTH-1:0] first_carry [2];
  logic [14:0]      low_bits [2];
  logic [HIGH-1:0]  high_sum [2];
  logic [HIGH-1:0]  high_carry [2];
  logic             low_carry [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      first_sum[part]   = product_rows[4*part] ^ product_rows[4*part+1] ^ product_rows[4*part+2];
      first_carry[part] = ((product_rows[4*part] & product_rows[4*part+1])
                         | (product_rows[4*part] & product_rows[4*part+2])
                         | (product_rows[4*part+1] & product_rows[4*part+2])) << 1;
      part_sum[part]    = first_sum[part] ^ first_carry[part] ^ product_rows[4*part+3];
      part_carry[part]  = ((first_sum[part] & first_carry[part])
                         | (first_sum[part] & product_rows[4*part+3])
                         | (first_carry[part] & product_rows[4*part+3])) << 1;
      low_bits[part]    = {1'b0, part_sum[part][13:0]} + {1'b0, part_carry[part][13:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      high_sum[part]   <= part_sum[part][WIDTH-1:14];
      high_carry[part] <= part_carry[part][WIDTH-1:14];
      low_carry[part]  <= low_bits[part][14];
    end
  end

  // Add the high bits and saturate
  logic [HIGH-1:0] total [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      total[part] = high_sum[part] + high_carry[part] + HIGH'(low_carry[part]);
    end
  end

  always_ff @(posedge clk) begin
    out_sample[15:0]  <= saturate16(20'($signed(total[0])));
    out_sample[31:16] <= saturate16(20'($signed(total[1])));
  end

endmodule
