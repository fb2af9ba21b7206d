// Radix-2 butterfly

module cdpd_butterfly
  import cdpd_datapath_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  logic signed [17:0] first [2];
  logic signed [17:0] second [2];
  logic signed [17:0] total [2];
  logic signed [17:0] difference [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      first[part]  = 18'($signed(upper_in[16*part +: 16]));
      second[part] = 18'($signed(lower_in[16*part +: 16]));
      if (INVERSE) begin
        // Sum and difference, saturated
        total[part]      = first[part] + second[part];
        difference[part] = first[part] - second[part];
        upper_out[16*part +: 16] = saturate16(20'(total[part]));
        lower_out[16*part +: 16] = saturate16(20'(difference[part]));
      end else begin
        // Halve with rounding half up. Only the difference can reach 32768.
        total[part]      = first[part] + second[part] + 18'sd1;
        difference[part] = first[part] - second[part] + 18'sd1;
        upper_out[16*part +: 16] = total[part][16:1];
        lower_out[16*part +: 16] = saturate16(20'(difference[part] >>> 1));
      end
    end
  end

endmodule
