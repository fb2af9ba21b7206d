// Engine datapath constants

package cdpd_datapath_pkg;

  // Radix-4 Booth digits of a 16-bit multiplier, digit i weighs 4**i
  typedef struct packed {
    logic [7:0] negate;
    logic [7:0] times_one;
    logic [7:0] times_two;
  } booth_digits_t;

  // Stages of the complex multiplier: partial products, compression, final add
  localparam int COMPLEX_MULT_LATENCY = 3;

  // Commutator span after FFT stage s, zero after the last stage
  function automatic int fft_span(input int stage);
    return (stage < 5) ? (16 >> stage) : 0;
  endfunction

  // Commutator delay: the span and its output register
  function automatic int fft_commutator_delay(input int stage);
    return (stage < 5) ? fft_span(stage) + 1 : 0;
  endfunction

  // Registers behind the butterfly of FFT stage s
  function automatic int fft_post_stages(input int stage);
    return (stage == 1 || stage == 3) ? COMPLEX_MULT_LATENCY : 0;
  endfunction

  // Cycles from the input of FFT stage s to the input of the next stage
  function automatic int fft_stage_latency(input int stage);
    return 1 + fft_post_stages(stage) + fft_commutator_delay(stage);
  endfunction

  function automatic int fft_latency();
    int total;
    total = 0;
    for (int stage = 0; stage < 6; stage++) begin
      total += fft_stage_latency(stage);
    end
    return total;
  endfunction

  // Bin k carried by FFT output slot i (slot i leaves i cycles after slot 0)
  function automatic logic [4:0] fft_bin(input logic [4:0] slot);
    return {slot[0], slot[1], slot[2], slot[3], slot[4]};
  endfunction

  // Smallest reorder read delay for which every word is written at least one cycle before
  // its read. Word fft_bin(s) is written in cycle s and read in cycle delay + fft_bin(s).
  function automatic int reorder_read_delay();
    int late;
    late = 0;
    for (int slot = 0; slot < 32; slot++) begin
      if (slot - int'(fft_bin(5'(slot))) > late) begin
        late = slot - int'(fft_bin(5'(slot)));
      end
    end
    return late + 1;
  endfunction

  // In-valid of index 0 to out-valid of the first output pair
  localparam int FFT64_LATENCY = fft_latency();

  // First write of a block to the first read word at the output
  localparam int REORDER_READ_DELAY = reorder_read_delay();
  localparam int REORDER_LATENCY    = REORDER_READ_DELAY + 1;

  // Input pair to product pair: two input registers, then the complex multiplier
  localparam int COEF_MULT_LATENCY = 2 + COMPLEX_MULT_LATENCY;

  // Clamp to the 16-bit range. The value fits when bits 19..15 all equal the sign, which
  // is checked by gates rather than by a comparator behind the adder.
  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

endpackage
