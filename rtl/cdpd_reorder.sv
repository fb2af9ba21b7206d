// Pair reorder through a 1R1W SRAM

module cdpd_reorder
  import cdpd_datapath_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_k,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [4:0]  out_k,
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic        mem_wen,
  output logic [5:0]  mem_waddr,
  output logic [63:0] mem_wdata,
  output logic        mem_ren,
  output logic [5:0]  mem_raddr,
  input  logic [63:0] mem_rdata
);

  localparam logic [4:0] START_COUNT = 5'(REORDER_READ_DELAY - 1);

  logic       write_half;
  logic [4:0] write_count;
  logic       start_pending;
  logic [4:0] start_count;
  logic       start_half;
  logic       reading;
  logic       read_half;
  logic [4:0] read_k;
  logic       out_valid_q;
  logic [4:0] out_k_q;

  // Gate the control registers while no block is inside
  logic control_enable;
  logic control_clk;

  assign control_enable = rst || in_valid || start_pending || reading || out_valid_q;

  cdpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Write each pair at {block parity, k}
  logic first_write;
  logic start_read;

  assign first_write = in_valid && (write_count == 5'd0);
  assign start_read  = start_pending && (start_count == 5'd1);

  assign mem_wen   = in_valid;
  assign mem_waddr = {write_half, in_k};
  assign mem_wdata = {in_b, in_a};

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_half  <= 1'b0;
      write_count <= 5'd0;
    end else if (in_valid) begin
      write_count <= write_count + 5'd1;
      if (write_count == 5'd31) begin
        write_half <= ~write_half;
      end
    end
  end

  // Count down from the first write to the start of the read
  always_ff @(posedge control_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_count   <= 5'd0;
      start_half    <= 1'b0;
    end else if (first_write) begin
      start_pending <= 1'b1;
      start_count   <= START_COUNT;
      start_half    <= write_half;
    end else if (start_pending) begin
      start_count <= start_count - 5'd1;
      if (start_count == 5'd1) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Read k = 0..31 of the block's half
  always_ff @(posedge control_clk) begin
    if (rst) begin
      reading   <= 1'b0;
      read_half <= 1'b0;
      read_k    <= 5'd0;
    end else if (start_read) begin
      reading   <= 1'b1;
      read_half <= start_half;
      read_k    <= 5'd0;
    end else if (reading) begin
      read_k <= read_k + 5'd1;
      if (read_k == 5'd31) begin
        reading <= 1'b0;
      end
    end
  end

  assign mem_ren   = reading;
  assign mem_raddr = {read_half, read_k};

  // Align the tag with the read data
  always_ff @(posedge control_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_k_q     <= 5'd0;
    end else begin
      out_valid_q <= reading;
      out_k_q     <= read_k;
    end
  end

  assign out_valid = out_valid_q;
  assign out_k     = out_k_q;
  assign out_a     = mem_rdata[31:0];
  assign out_b     = mem_rdata[63:32];

  // Check the schedule: every word is written once before its read, and never read in
  // the cycle of its write
  logic [63:0] written;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (mem_wen) begin
        written[mem_waddr] <= 1'b1;
      end
      if (mem_ren) begin
        written[mem_raddr] <= 1'b0;
      end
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

  always_ff @(posedge control_clk) begin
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

  always_ff @(posedge control_clk) begin
    if (reset_seen && !rst && mem_wen) begin
      assert (!written[mem_waddr]);
    end
    if (reset_seen && !rst && mem_ren) begin
      assert (written[mem_raddr]);
      assert (!(mem_wen && (mem_waddr == mem_raddr)));
    end
  end

endmodule
