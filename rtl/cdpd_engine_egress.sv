// Engine output burst

module cdpd_engine_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pairs (y[m], y[m+32]) in natural order
  input  logic         in_valid,
  input  logic [4:0]   in_k,
  input  logic [31:0]  in_a,
  input  logic [31:0]  in_b,

  output logic         out_valid,
  output logic [191:0] out_data
);

  logic         stage_clk;
  logic         stage_valid;
  logic [4:0]   stage_k;
  logic [15:0]  stage_a;
  logic [15:0]  stage_b;
  logic [15:0]  sample [16:63];
  logic         burst_start;
  logic         burst_active;
  logic [1:0]   burst_beat;
  logic [1:0]   beat_select;
  logic [191:0] beat_data;
  logic         out_clk;

  // Round one 16-bit component to 8 bits with saturation
  function automatic logic [7:0] round8(input logic [15:0] value);
    logic signed [9:0] shifted;
    shifted = 10'((17'(signed'(value)) + 17'sd64) >>> 7);
    if (shifted > 10'sd127) begin
      round8 = 8'h7f;
    end else if (shifted < -10'sd128) begin
      round8 = 8'h80;
    end else begin
      round8 = shifted[7:0];
    end
  endfunction

  // Round the incoming pair
  cdpd_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (rst || in_valid || stage_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_k     <= 5'd0;
    end else begin
      stage_valid <= in_valid;
      stage_k     <= in_k;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_a <= {round8(in_a[31:16]), round8(in_a[15:0])};
    stage_b <= {round8(in_b[31:16]), round8(in_b[15:0])};
  end

  // Collect samples 16 to 63, one gate per pair
  for (genvar m = 0; m < 32; m++) begin : g_pair
    logic        pair_clk;
    logic [15:0] high_sample;

    cdpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (stage_valid && (stage_k == 5'(m)))),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    if (m >= 16) begin : g_low
      logic [15:0] low_sample;

      always_ff @(posedge pair_clk) begin
        low_sample <= stage_a;
      end

      assign sample[m] = low_sample;
    end

    always_ff @(posedge pair_clk) begin
      high_sample <= stage_b;
    end

    assign sample[m + 32] = high_sample;
  end

  // Start the burst once the pair holding samples 31 and 63 is in
  assign burst_start = stage_valid && (stage_k == 5'd31);
  assign beat_select = burst_start ? 2'd0 : burst_beat;

  cdpd_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (rst || burst_start || burst_active || out_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      case (beat_select)
        2'd0:    beat_data[16 * s +: 16] = sample[16 + s];
        2'd1:    beat_data[16 * s +: 16] = sample[28 + s];
        2'd2:    beat_data[16 * s +: 16] = sample[40 + s];
        default: beat_data[16 * s +: 16] = sample[52 + s];
      endcase
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      burst_active <= 1'b0;
      burst_beat   <= 2'd0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_beat   <= 2'd1;
    end else if (burst_active) begin
      burst_active <= (burst_beat != 2'd3);
      burst_beat   <= burst_beat + 2'd1;
    end
  end

  // Drive the burst and zero outside it
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (burst_start || burst_active) begin
      out_valid <= 1'b1;
      out_data  <= beat_data;
    end else begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end
  end

  // The checks act once rst has held for eight edges in a row. Before that the registers,
  // and at the top the reset pipeline ahead of this module, may still hold the simulator's
  // start values, which give rst for at most five edges (the top's four synchronizer stages
  // and the engine's own reset register). A scan shift leaves the registers arbitrary, so it
  // disarms the checks until the next such reset. Nothing but the assertions reads these
  // variables.
  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge out_clk) begin
    if (!rst || scan_en) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (reset_edges == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that bursts never overlap
  always_ff @(posedge out_clk) begin
    if (reset_seen && !rst && burst_start) begin
      assert (!burst_active);
    end
  end

endmodule
