// Engine control

module cdpd_engine_ctrl #(
  parameter int BUSY_CYCLES = 200,
  parameter int TABLE_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst,
  input  logic       scan_en,
  output logic       root_clk,

  // registered engine ports
  input  logic       load,
  input  logic [2:0] beat,
  input  logic       table_select,
  input  logic       block_abort,
  input  logic       coef_we,
  input  logic       park,
  input  logic       bist_start,

  // input banks
  output logic       bank_load,
  output logic       write_bank,
  output logic       read_valid,
  output logic [4:0] read_index,
  output logic       read_bank,

  // coefficient table of the block at the multiplier
  input  logic       coef_block_end,
  output logic       coef_table,

  // BIST
  input  logic       bist_active,
  output logic       bist_go,

  output logic       blk_ready,
  output logic       parked
);

  localparam int BUSY_WIDTH  = $clog2(BUSY_CYCLES + 1);
  localparam int TABLE_WIDTH = $clog2(TABLE_DEPTH);

  logic                   loading;
  logic                   loading_bank;
  logic [BUSY_WIDTH-1:0]  busy_count;
  logic                   busy;
  logic [TABLE_DEPTH-1:0] table_queue;
  logic [TABLE_WIDTH-1:0] table_write;
  logic [TABLE_WIDTH-1:0] table_read;
  logic [TABLE_WIDTH:0]   table_count;
  logic                   bank_free [2];
  logic                   commit;
  logic                   root_enable;

  // Hold the root gate open for beats, blocks in flight, writes and BIST
  assign busy        = (busy_count != '0);
  assign root_enable = rst || load || block_abort || coef_we || bist_start || bist_active || busy;

  cdpd_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // Choose the bank of this beat
  assign bank_free[0] = !(loading && !loading_bank) && !(read_valid && !read_bank);
  assign bank_free[1] = !(loading && loading_bank) && !(read_valid && read_bank);
  assign bank_load    = load && !block_abort && !rst;
  assign write_bank   = loading ? loading_bank : !bank_free[0];
  assign commit       = bank_load && (beat == 3'd5);

  // Track the loading bank
  always_ff @(posedge root_clk) begin
    if (rst) begin
      loading      <= 1'b0;
      loading_bank <= 1'b0;
    end else if (block_abort) begin
      loading <= 1'b0;
    end else if (bank_load) begin
      loading      <= !commit;
      loading_bank <= write_bank;
    end
  end

  // Read the committed bank for 32 cycles from the cycle after beat 5
  always_ff @(posedge root_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_index <= 5'd0;
      read_bank  <= 1'b0;
    end else if (commit) begin
      read_valid <= 1'b1;
      read_index <= 5'd0;
      read_bank  <= write_bank;
    end else if (read_valid) begin
      read_valid <= (read_index != 5'd31);
      read_index <= read_index + 5'd1;
    end
  end

  // Count down to the end of the last output burst
  always_ff @(posedge root_clk) begin
    if (rst) begin
      busy_count <= '0;
    end else if (commit) begin
      busy_count <= BUSY_WIDTH'(BUSY_CYCLES);
    end else if (busy) begin
      busy_count <= busy_count - 1'b1;
    end
  end

  // Queue the table of each committed block until its last coefficient read
  always_ff @(posedge root_clk) begin
    if (rst) begin
      table_write <= '0;
      table_read  <= '0;
      table_count <= '0;
    end else begin
      if (commit) begin
        table_write <= table_write + 1'b1;
      end
      if (coef_block_end) begin
        table_read <= table_read + 1'b1;
      end
      table_count <= table_count + (TABLE_WIDTH + 1)'(commit) - (TABLE_WIDTH + 1)'(coef_block_end);
    end
  end

  always_ff @(posedge root_clk) begin
    if (commit) begin
      table_queue[table_write] <= table_select;
    end
  end

  assign coef_table = table_queue[table_read];

  // Accept BIST only while parked
  assign bist_go = bist_start && parked;

  // Register the ready and parked outputs. They take the reset from the pin,
  // so that blk_ready is low from the first edge of a reset and high again
  // from the first edge after it, one cycle ahead of the registered reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_ready <= 1'b0;
      parked    <= 1'b0;
    end else begin
      blk_ready <= bank_free[0] || bank_free[1];
      parked    <= park && !loading && !busy && !bist_active && !bist_go;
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

  always_ff @(posedge root_clk) begin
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

  // Check the bank and read rules
  always_ff @(posedge root_clk) begin
    if (reset_seen && !rst) begin
      if (bank_load && !loading) begin
        assert (bank_free[0] || bank_free[1]);
      end
      if (bank_load) begin
        assert (!(read_valid && (read_bank == write_bank)));
      end
      if (commit) begin
        assert (!read_valid || (read_index == 5'd31));
      end
      if (load) begin
        assert (!block_abort);
      end
      assert (table_count <= (TABLE_WIDTH + 1)'(TABLE_DEPTH));
      if (coef_block_end) begin
        assert (table_count != '0);
      end
    end
  end

endmodule
