// Output collector

module cdpd_collector #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic [NUM_ENGINES-1:0]            engine_valid,
  input  logic [NUM_ENGINES-1:0][191:0]     engine_data,

  // collected beat in the south band
  output logic [191:0]                      data,

  // beat valid for the rail pairs' own stage valids, the DAC valid and the drive loop's copy
  output logic                              beat_valid,
  (* keep *) output logic                   dac_valid,
  (* keep *) output logic                   loop_valid
);

  // Engines 2k and 2k + 1 stand side by side in the line of engines, so that each group
  // register takes two short buses and only the groups' buses run along the south band
  localparam int GROUPS = (NUM_ENGINES + 1) / 2;

  logic [GROUPS-1:0]        group_valid_in;
  logic [GROUPS-1:0][191:0] group_data_in;
  logic [GROUPS-1:0]        group_valid;
  logic [GROUPS-1:0][191:0] group_data;

  logic [191:0]             spine_data_in;
  logic                     spine_valid;
  logic [191:0]             spine_data;
  logic                     spine_clk;

  logic                     south_clk;

  // The port, the drive loop and each rail pair get a valid register of their own, each
  // placed beside its loads. keep stops synthesis from merging these equal registers.
  (* keep *) logic          south_valid;
  (* keep *) logic [4:0]    stage_valid;

  // Merge each pair of neighbouring engines
  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    logic group_clk;

    if (2 * k + 1 < NUM_ENGINES) begin : g_pair
      assign group_valid_in[k] = engine_valid[2 * k] || engine_valid[2 * k + 1];
      assign group_data_in[k]  = engine_data[2 * k] | engine_data[2 * k + 1];
    end else begin : g_single
      assign group_valid_in[k] = engine_valid[2 * k];
      assign group_data_in[k]  = engine_data[2 * k];
    end

    cdpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_valid_in[k]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [191:0] held;

    always_ff @(posedge group_clk) begin
      held <= group_data_in[k];
    end

    assign group_data[k] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else begin
      group_valid <= group_valid_in;
    end
  end

  // Merge the groups in the spine, masking the stale data of idle groups
  always_comb begin
    spine_data_in = '0;
    for (int k = 0; k < GROUPS; k++) begin
      spine_data_in = spine_data_in | (group_data[k] & {192{group_valid[k]}});
    end
  end

  cdpd_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (|group_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data <= spine_data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= |group_valid;
    end
  end

  // Carry the beat to the rail maps
  cdpd_clock_gate u_south_gate (
    .clk       (clk),
    .enable    (spine_valid),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  always_ff @(posedge south_clk) begin
    data <= spine_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      south_valid <= 1'b0;
      stage_valid <= '0;
      dac_valid   <= 1'b0;
      loop_valid  <= 1'b0;
    end else begin
      south_valid <= spine_valid;
      stage_valid <= {stage_valid[3:0], south_valid};
      dac_valid   <= stage_valid[4];
      loop_valid  <= stage_valid[4];
    end
  end

  assign beat_valid = spine_valid;

endmodule
