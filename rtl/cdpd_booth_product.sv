// Booth product in carry-save form

module cdpd_booth_product
  import cdpd_datapath_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter bit ROUND = 1'b0
) (
  input  logic [15:0]      multiplicand,
  input  booth_digits_t    digits,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] rows [9];
  logic [16:0]      magnitude [8];
  logic [16:0]      term [8];

  // Select and invert the terms. The sign extension of every term is folded into the
  // leading bits {~s, s, s} of row 0 and {1, ~s} of the other rows.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      magnitude[digit] = '0;
      if (digits.times_one[digit]) begin
        magnitude[digit] = {multiplicand[15], multiplicand};
      end
      if (digits.times_two[digit]) begin
        magnitude[digit] = {multiplicand, 1'b0};
      end
      term[digit] = magnitude[digit] ^ {17{digits.negate[digit]}};
    end

    rows[0] = WIDTH'({~term[0][16], term[0][16], term[0]});
    for (int digit = 1; digit < 8; digit++) begin
      rows[digit] = WIDTH'({1'b1, ~term[digit][16], term[digit][15:0]}) << (2 * digit);

      // Put the +1 of the inverted term below into the free bits under this row
      rows[digit][2*digit-2] = digits.negate[digit-1];
    end

    // Add 2**13 for the rounding of a later shift by 14, and the sign bits above bit 31
    rows[7][13] = ROUND;
    for (int bit_index = 32; bit_index < WIDTH; bit_index++) begin
      rows[7][bit_index] = 1'b1;
    end
    rows[8] = WIDTH'(digits.negate[7]) << 14;
  end

  // Reduce nine rows to two in four levels of 3:2 compressors. Rows 0, 7 and 8 overlap
  // in few columns, so their compressor is mostly wires.
  logic [WIDTH-1:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
  logic [WIDTH-1:0] sum_d, carry_d, sum_e, carry_e;
  logic [WIDTH-1:0] sum_f, carry_f;

  assign sum_a   = rows[0] ^ rows[7] ^ rows[8];
  assign carry_a = ((rows[0] & rows[7]) | (rows[0] & rows[8]) | (rows[7] & rows[8])) << 1;
  assign sum_b   = rows[1] ^ rows[2] ^ rows[3];
  assign carry_b = ((rows[1] & rows[2]) | (rows[1] & rows[3]) | (rows[2] & rows[3])) << 1;
  assign sum_c   = rows[4] ^ rows[5] ^ rows[6];
  assign carry_c = ((rows[4] & rows[5]) | (rows[4] & rows[6]) | (rows[5] & rows[6])) << 1;

  assign sum_d   = sum_b ^ carry_b ^ sum_c;
  assign carry_d = ((sum_b & carry_b) | (sum_b & sum_c) | (carry_b & sum_c)) << 1;
  assign sum_e   = sum_a ^ carry_a ^ carry_c;
  assign carry_e = ((sum_a & carry_a) | (sum_a & carry_c) | (carry_a & carry_c)) << 1;

  assign sum_f   = sum_d ^ carry_d ^ sum_e;
  assign carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;

  assign sum   = sum_f ^ carry_f ^ carry_e;
  assign carry = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;

endmodule
