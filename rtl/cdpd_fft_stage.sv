// One stage of the FFT pipeline

module cdpd_fft_stage
  import cdpd_datapath_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int STAGE   = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_index,
  input  logic [31:0] in_upper,
  input  logic [31:0] in_lower,
  output logic        out_valid,
  output logic [4:0]  out_index,
  output logic [31:0] out_upper,
  output logic [31:0] out_lower
);

  localparam int  SPAN      = fft_span(STAGE);
  localparam int  POST      = fft_post_stages(STAGE);
  localparam int  TAG_DEPTH = fft_stage_latency(STAGE);
  localparam bit  TWIDDLE   = (STAGE == 1) || (STAGE == 3);
  localparam bit  ROTATE    = (STAGE == 0) || (STAGE == 2) || (STAGE == 4);

  // Index bit of the quarter (twiddle stages) and of the commutator swap and rotation
  localparam int  QUARTER_BIT = 5 - STAGE;
  localparam int  SWITCH_BIT  = 4 - STAGE;

  // Keep the stage clock running while a valid pair is inside, plus one edge to clear the
  // last valid tag
  localparam logic [4:0] WINDOW = 5'(TAG_DEPTH);

  logic [4:0] activity;
  logic       stage_enable;
  logic       stage_clk;

  assign stage_enable = rst || in_valid || (activity != 5'd0);

  cdpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      activity <= 5'd0;
    end else if (in_valid) begin
      activity <= WINDOW;
    end else begin
      activity <= activity - 5'd1;
    end
  end

  // Carry the tag beside the data
  logic       tag_valid [TAG_DEPTH];
  logic [4:0] tag_index [TAG_DEPTH];

  always_ff @(posedge stage_clk) begin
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

  always_ff @(posedge stage_clk) begin
    tag_index[0] <= in_index;
    for (int tap = 1; tap < TAG_DEPTH; tap++) begin
      tag_index[tap] <= tag_index[tap-1];
    end
  end

  // Butterfly
  logic [31:0] sum_path;
  logic [31:0] difference_path;
  logic [31:0] upper_q;
  logic [31:0] lower_q;

  cdpd_butterfly #(
    .INVERSE (INVERSE)
  ) u_butterfly (
    .upper_in  (in_upper),
    .lower_in  (in_lower),
    .upper_out (sum_path),
    .lower_out (difference_path)
  );

  always_ff @(posedge stage_clk) begin
    upper_q <= sum_path;
    lower_q <= difference_path;
  end

  // Rotation or twiddle behind the butterfly
  logic [31:0] post_upper;
  logic [31:0] post_lower;

  generate
    if (TWIDDLE) begin : g_twiddle
      localparam int GROUP = 64 >> (STAGE - 1);

      // Look up the coefficients from the tag one cycle ahead of the multiplier
      logic [3:0]    offset;
      logic [15:0]   upper_real, upper_imag, lower_real, lower_imag;
      booth_digits_t upper_real_digits, upper_imag_digits, lower_real_digits, lower_imag_digits;
      booth_digits_t upper_real_q, upper_imag_q, lower_real_q, lower_imag_q;

      assign offset = in_index[3:0] & 4'(GROUP / 4 - 1);

      cdpd_twiddle_table #(
        .INVERSE (INVERSE),
        .GROUP   (GROUP)
      ) u_upper_table (
        .quarter   ({in_index[QUARTER_BIT], 1'b0}),
        .offset    (offset),
        .real_part (upper_real),
        .imag_part (upper_imag)
      );

      cdpd_twiddle_table #(
        .INVERSE (INVERSE),
        .GROUP   (GROUP)
      ) u_lower_table (
        .quarter   ({in_index[QUARTER_BIT], 1'b1}),
        .offset    (offset),
        .real_part (lower_real),
        .imag_part (lower_imag)
      );

      cdpd_booth_encoder u_upper_real_encoder (
        .value  (upper_real),
        .digits (upper_real_digits)
      );

      cdpd_booth_encoder u_upper_imag_encoder (
        .value  (upper_imag),
        .digits (upper_imag_digits)
      );

      cdpd_booth_encoder u_lower_real_encoder (
        .value  (lower_real),
        .digits (lower_real_digits)
      );

      cdpd_booth_encoder u_lower_imag_encoder (
        .value  (lower_imag),
        .digits (lower_imag_digits)
      );

      always_ff @(posedge stage_clk) begin
        upper_real_q <= upper_real_digits;
        upper_imag_q <= upper_imag_digits;
        lower_real_q <= lower_real_digits;
        lower_imag_q <= lower_imag_digits;
      end

      cdpd_complex_mult #(
        .WIDTH (32)
      ) u_upper_mult (
        .clk         (stage_clk),
        .in_sample   (upper_q),
        .real_digits (upper_real_q),
        .imag_digits (upper_imag_q),
        .out_sample  (post_upper)
      );

      cdpd_complex_mult #(
        .WIDTH (32)
      ) u_lower_mult (
        .clk         (stage_clk),
        .in_sample   (lower_q),
        .real_digits (lower_real_q),
        .imag_digits (lower_imag_q),
        .out_sample  (post_lower)
      );
    end else if (ROTATE) begin : g_rotate
      // Turn the last quarter of each group by -j (FFT) or +j (IFFT)
      logic [31:0] rotated;

      if (INVERSE) begin : g_plus_j
        assign rotated = {lower_q[15:0], saturate16(-20'($signed(lower_q[31:16])))};
      end else begin : g_minus_j
        assign rotated = {saturate16(-20'($signed(lower_q[15:0]))), lower_q[31:16]};
      end

      assign post_upper = upper_q;
      assign post_lower = tag_index[0][SWITCH_BIT] ? rotated : lower_q;
    end else begin : g_plain
      assign post_upper = upper_q;
      assign post_lower = lower_q;
    end
  endgenerate

  // Commutator to the next stage
  generate
    if (SPAN > 0) begin : g_commutator
      logic swap;

      assign swap = tag_valid[POST] && tag_index[POST][SWITCH_BIT];

      cdpd_commutator #(
        .SPAN (SPAN)
      ) u_commutator (
        .clk       (stage_clk),
        .swap     (swap),
        .upper_in  (post_upper),
        .lower_in  (post_lower),
        .upper_out (out_upper),
        .lower_out (out_lower)
      );
    end else begin : g_last
      assign out_upper = post_upper;
      assign out_lower = post_lower;
    end
  endgenerate

  assign out_valid = tag_valid[TAG_DEPTH-1];
  assign out_index = tag_index[TAG_DEPTH-1];

endmodule
