// DAC rail map

module cdpd_rail_map (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // stage loads from the shared valid pipeline
  input  logic [5:0]        load,
  input  logic              out_valid,

  input  logic [7:0]        value,
  input  logic [15:0][17:0] segment_table,
  input  logic [9:0]        gain,
  input  logic [16:0]       bias_term,

  output logic [7:0]        code
);

  logic               lookup_clk;
  logic               slope_clk;
  logic               segment_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               code_clk;

  logic [7:0]         offset_value;
  logic [17:0]        entry;
  logic [9:0]         base;
  logic [7:0]         slope;
  logic [3:0]         fraction;

  logic [11:0]        slope_product;
  logic [9:0]         segment_base;
  logic [11:0]        interpolation;

  logic signed [14:0] segment_sum;
  logic signed [10:0] drive;

  logic signed [14:0] product_low;
  logic signed [14:0] product_middle;
  logic signed [12:0] product_high;

  logic signed [21:0] trimmed_sum;
  logic signed [21:0] trimmed;
  logic signed [13:0] scaled;
  logic [7:0]         saturated;

  // Look up the segment of the offset-binary value
  assign offset_value = {~value[7], value[6:0]};
  assign entry        = segment_table[offset_value[7:4]];

  cdpd_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (load[0]),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    base     <= entry[9:0];
    slope    <= entry[17:10];
    fraction <= offset_value[3:0];
  end

  // Multiply the slope by the position inside the segment
  assign slope_product = ({4'd0, fraction[0] ? slope : 8'd0})
                       + ({3'd0, fraction[1] ? slope : 8'd0, 1'b0})
                       + ({2'd0, fraction[2] ? slope : 8'd0, 2'b0})
                       + ({1'd0, fraction[3] ? slope : 8'd0, 3'b0});

  cdpd_clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (load[1]),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    segment_base  <= base;
    interpolation <= slope_product;
  end

  // Add the rounded interpolation; base * 16 + 8 is the base with 4'b1000 appended
  assign segment_sum = signed'({segment_base, 4'b1000}) + signed'({3'd0, interpolation});

  cdpd_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (load[2]),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    drive <= segment_sum[14:4];
  end

  // Multiply by the drive gain in three parts of 4, 4 and 2 bits
  cdpd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load[3]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low    <= partial(drive, gain[3:0]);
    product_middle <= partial(drive, gain[7:4]);
    product_high   <= 13'(partial(drive, {2'b00, gain[9:8]}));
  end

  function automatic logic signed [14:0] partial(input logic signed [10:0] multiplicand,
                                                 input logic [3:0] multiplier);
    logic signed [14:0] extended;
    extended = 15'(multiplicand);
    return (multiplier[0] ? extended : 15'sd0)
         + (multiplier[1] ? extended <<< 1 : 15'sd0)
         + (multiplier[2] ? extended <<< 2 : 15'sd0)
         + (multiplier[3] ? extended <<< 3 : 15'sd0);
  endfunction

  // Add the parts and the bias term, which holds bias * 64 + 128
  assign trimmed_sum = 22'(product_low)
                     + (22'(product_middle) <<< 4)
                     + (22'(product_high) <<< 8)
                     + 22'(signed'(bias_term));

  cdpd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load[4]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    trimmed <= trimmed_sum;
  end

  // Saturate to the DAC range and convert to offset binary
  assign scaled = trimmed[21:8];

  always_comb begin
    if (scaled > 14'sd127) begin
      saturated = 8'hFF;
    end else if (scaled < -14'sd128) begin
      saturated = 8'h00;
    end else begin
      saturated = {~scaled[7], scaled[6:0]};
    end
  end

  // Hold the idle code whenever no beat is presented
  cdpd_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (load[5] || out_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (load[5] && !rst) begin
      code <= saturated;
    end else begin
      code <= 8'h80;
    end
  end

endmodule
