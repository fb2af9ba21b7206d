// Radix-4 Booth encoder

module cdpd_booth_encoder
  import cdpd_datapath_pkg::*;
(
  input  logic [15:0]   value,
  output booth_digits_t digits
);

  // Digit i looks at value bits 2i+1, 2i and 2i-1
  logic [16:0] padded;

  assign padded = {value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digits.negate[digit]    = padded[2*digit+2];
      digits.times_one[digit] = padded[2*digit+1] ^ padded[2*digit];
      digits.times_two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                              | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
    end
  end

endmodule
