// FFT twiddle coefficients

module cdpd_twiddle_table #(
  parameter bit INVERSE = 1'b0,
  parameter int GROUP   = 64
) (
  input  logic [1:0]  quarter,
  input  logic [3:0]  offset,
  output logic [15:0] real_part,
  output logic [15:0] imag_part
);

  // Entry {cos, sin} of 2*pi*e/GROUP in Q1.14, rounded half away from zero, with
  // e = offset * [0, 2, 1, 3][quarter]. Quarter 0 is the identity.
  logic [31:0] entry;

  generate
    if (GROUP == 64) begin : g_group64
      always_comb begin
        case ({quarter, offset})
          6'd17: entry = {16'sd16069, 16'sd3196};
          6'd18: entry = {16'sd15137, 16'sd6270};
          6'd19: entry = {16'sd13623, 16'sd9102};
          6'd20: entry = {16'sd11585, 16'sd11585};
          6'd21: entry = {16'sd9102, 16'sd13623};
          6'd22: entry = {16'sd6270, 16'sd15137};
          6'd23: entry = {16'sd3196, 16'sd16069};
          6'd24: entry = {16'sd0, 16'sd16384};
          6'd25: entry = {-16'sd3196, 16'sd16069};
          6'd26: entry = {-16'sd6270, 16'sd15137};
          6'd27: entry = {-16'sd9102, 16'sd13623};
          6'd28: entry = {-16'sd11585, 16'sd11585};
          6'd29: entry = {-16'sd13623, 16'sd9102};
          6'd30: entry = {-16'sd15137, 16'sd6270};
          6'd31: entry = {-16'sd16069, 16'sd3196};
          6'd33: entry = {16'sd16305, 16'sd1606};
          6'd34: entry = {16'sd16069, 16'sd3196};
          6'd35: entry = {16'sd15679, 16'sd4756};
          6'd36: entry = {16'sd15137, 16'sd6270};
          6'd37: entry = {16'sd14449, 16'sd7723};
          6'd38: entry = {16'sd13623, 16'sd9102};
          6'd39: entry = {16'sd12665, 16'sd10394};
          6'd40: entry = {16'sd11585, 16'sd11585};
          6'd41: entry = {16'sd10394, 16'sd12665};
          6'd42: entry = {16'sd9102, 16'sd13623};
          6'd43: entry = {16'sd7723, 16'sd14449};
          6'd44: entry = {16'sd6270, 16'sd15137};
          6'd45: entry = {16'sd4756, 16'sd15679};
          6'd46: entry = {16'sd3196, 16'sd16069};
          6'd47: entry = {16'sd1606, 16'sd16305};
          6'd49: entry = {16'sd15679, 16'sd4756};
          6'd50: entry = {16'sd13623, 16'sd9102};
          6'd51: entry = {16'sd10394, 16'sd12665};
          6'd52: entry = {16'sd6270, 16'sd15137};
          6'd53: entry = {16'sd1606, 16'sd16305};
          6'd54: entry = {-16'sd3196, 16'sd16069};
          6'd55: entry = {-16'sd7723, 16'sd14449};
          6'd56: entry = {-16'sd11585, 16'sd11585};
          6'd57: entry = {-16'sd14449, 16'sd7723};
          6'd58: entry = {-16'sd16069, 16'sd3196};
          6'd59: entry = {-16'sd16305, -16'sd1606};
          6'd60: entry = {-16'sd15137, -16'sd6270};
          6'd61: entry = {-16'sd12665, -16'sd10394};
          6'd62: entry = {-16'sd9102, -16'sd13623};
          6'd63: entry = {-16'sd4756, -16'sd15679};
          default: entry = {16'sd16384, 16'sd0};
        endcase
      end
    end else begin : g_group16
      always_comb begin
        case ({quarter, offset[1:0]})
          4'd5: entry = {16'sd11585, 16'sd11585};
          4'd6: entry = {16'sd0, 16'sd16384};
          4'd7: entry = {-16'sd11585, 16'sd11585};
          4'd9: entry = {16'sd15137, 16'sd6270};
          4'd10: entry = {16'sd11585, 16'sd11585};
          4'd11: entry = {16'sd6270, 16'sd15137};
          4'd13: entry = {16'sd6270, 16'sd15137};
          4'd14: entry = {-16'sd11585, 16'sd11585};
          4'd15: entry = {-16'sd15137, -16'sd6270};
          default: entry = {16'sd16384, 16'sd0};
        endcase
      end
    end
  endgenerate

  // Forward transform turns by -e, inverse by +e
  assign real_part = entry[31:16];
  assign imag_part = INVERSE ? entry[15:0] : 16'(-entry[15:0]);

endmodule
