// Engine input banks

module cdpd_engine_ingest (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst,
  input  logic         scan_en,

  // beat at the engine pins
  input  logic         blk_load,
  input  logic [239:0] blk_data,

  // registered beat and its bank
  input  logic         load,
  input  logic [2:0]   beat,
  input  logic         first,
  input  logic         write_bank,

  // pair read
  input  logic         read_valid,
  input  logic [4:0]   read_index,
  input  logic         read_bank,

  output logic         out_valid,
  output logic [4:0]   out_index,
  output logic [31:0]  out_a,
  output logic [31:0]  out_b
);

  // Bank positions of each beat group
  function automatic int group_base(input int group);
    group_base = (group == 0) ? 0 : 4 + 12 * (group - 1);
  endfunction

  function automatic int group_size(input int group);
    group_size = (group == 0) ? 4 : 12;
  endfunction

  logic         port_clk;
  logic [239:0] beat_data;
  logic [19:0]  position_data [64];
  logic [5:0]   group_write;
  logic [19:0]  bank [2][64];
  logic         pair_clk;
  logic [19:0]  pair_a;
  logic [19:0]  pair_b;
  logic [19:0]  out_sample_a;
  logic [19:0]  out_sample_b;

  // Capture the beat
  cdpd_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (blk_load || rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= blk_data;
  end

  // Map beat samples to bank positions
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_data[p] = first ? 20'd0 : beat_data[20 * (p + 8) +: 20];
    end
    for (int p = 4; p < 16; p++) begin
      position_data[p] = first ? 20'd0 : beat_data[20 * (p - 4) +: 20];
    end
    for (int p = 16; p < 64; p++) begin
      position_data[p] = beat_data[20 * ((p - 16) % 12) +: 20];
    end
  end

  // Select the groups written by this beat
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_write[g] = load && (beat == 3'(g));
    end
    if (load && first) begin
      group_write[0] = 1'b1;
      group_write[1] = 1'b1;
    end
  end

  // Write the banks, one gate per bank and beat group
  for (genvar w = 0; w < 2; w++) begin : g_bank
    for (genvar g = 0; g < 6; g++) begin : g_group
      localparam int BASE = group_base(g);
      localparam int SIZE = group_size(g);

      logic        group_clk;
      logic [19:0] entry [SIZE];

      cdpd_clock_gate u_gate (
        .clk       (root_clk),
        .enable    (rst || (group_write[g] && (write_bank == 1'(w)))),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int i = 0; i < SIZE; i++) begin
          entry[i] <= position_data[BASE + i];
        end
      end

      for (genvar i = 0; i < SIZE; i++) begin : g_entry
        assign bank[w][BASE + i] = entry[i];
      end
    end
  end

  // Read the pair (x[n], x[n+32])
  assign pair_a = bank[read_bank][{1'b0, read_index}];
  assign pair_b = bank[read_bank][{1'b1, read_index}];

  cdpd_clock_gate u_pair_gate (
    .clk       (root_clk),
    .enable    (rst || read_valid || out_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    out_sample_a <= pair_a;
    out_sample_b <= pair_b;
  end

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_index <= 5'd0;
    end else begin
      out_valid <= read_valid;
      out_index <= read_index;
    end
  end

  // Scale 10-bit components to 16 bits
  assign out_a = {out_sample_a[19], out_sample_a[19:10], 5'd0, out_sample_a[9], out_sample_a[9:0], 5'd0};
  assign out_b = {out_sample_b[19], out_sample_b[19:10], 5'd0, out_sample_b[9], out_sample_b[9:0], 5'd0};

endmodule
