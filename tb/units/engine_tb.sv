// Engine partition testbench

module engine_tb;

  import cdpd_pkg::*;

  parameter string VECTORS    = "build/engine_units/vectors";
  parameter int    MAX_BLOCKS = 1024;
  parameter int    MAX_TABLES = 64;
  parameter int    SEED       = 1;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Engine pins
  logic         rst_n = 1'b0;
  logic [239:0] blk_data = '0;
  logic         blk_load = 1'b0;
  logic [2:0]   blk_beat = 3'd0;
  logic         blk_first = 1'b0;
  logic         blk_table = 1'b0;
  logic         blk_abort = 1'b0;
  logic         blk_ready;
  logic         out_valid;
  logic [191:0] out_data;
  logic         coef_we = 1'b0;
  logic [5:0]   coef_addr = 6'd0;
  logic         coef_half = 1'b0;
  logic [31:0]  coef_data = '0;
  logic         park = 1'b0;
  logic         parked;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [1:0]   scan_out;

  cdpd_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_data   (blk_data),
    .blk_load   (blk_load),
    .blk_beat   (blk_beat),
    .blk_first  (blk_first),
    .blk_table  (blk_table),
    .blk_abort  (blk_abort),
    .blk_ready  (blk_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_half  (coef_half),
    .coef_data  (coef_data),
    .park       (park),
    .parked     (parked),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // Vectors from engine_golden.py
  logic [31:0]   counts [2];
  logic [31:0]   info [MAX_BLOCKS];
  logic [1279:0] blocks [MAX_BLOCKS];
  logic [767:0]  expect_data [MAX_BLOCKS];
  logic [31:0]   tables [MAX_TABLES * 64];
  int            block_count;

  localparam int TABLE_BIT   = 0;
  localparam int FIRST_BIT   = 1;
  localparam int RESET_BIT   = 2;
  localparam int BIST_BIT    = 3;
  localparam int WRITE_BIT   = 4;
  localparam int WRITTEN_BIT = 5;

  // Random numbers
  logic [31:0] lfsr = 32'h2468_ace1 ^ SEED;

  function automatic int random_below(int limit);
    repeat (3) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    random_below = int'({8'd0, lfsr[23:0]} % limit);
  endfunction

  // Expected output beats, keyed by the cycle of their edge
  typedef struct {
    int           due;
    int           block;
    int           beat;
    logic [191:0] data;
  } beat_t;

  beat_t beat_queue [$];
  logic  rst_q = 1'b1;
  int    errors = 0;
  int    beats_checked = 0;
  int    blocks_checked = 0;
  int    idle_cycles = 0;
  int    root_pulses = 0;
  int    last_activity = 0;

  always @(posedge clk) begin
    rst_q <= !rst_n;
  end

  always @(posedge u_engine.root_clk) begin
    root_pulses <= root_pulses + 1;
  end

  // Check the outputs after every edge
  always @(negedge clk) begin
    if (beat_queue.size() > 0 && beat_queue[0].due == cycle) begin
      if (!out_valid || out_data !== beat_queue[0].data) begin
        $display("ERROR cycle %0d: block %0d beat %0d is %b %h, expected %h", cycle, beat_queue[0].block,
                 beat_queue[0].beat, out_valid, out_data, beat_queue[0].data);
        errors++;
      end
      if (beat_queue[0].beat == 3) begin
        blocks_checked++;
      end
      void'(beat_queue.pop_front());
      beats_checked++;
    end else if (cycle > 2 && (out_valid || out_data != '0)) begin
      $display("ERROR cycle %0d: output %b %h outside a burst", cycle, out_valid, out_data);
      errors++;
    end

    // Expect the root gate closed and the SRAMs off while the engine idles
    if (cycle - last_activity > ENGINE_BUSY_CYCLES + 4 && !rst_q) begin
      idle_cycles++;
      if (root_pulses != 0) begin
        $display("ERROR cycle %0d: root clock runs while idle", cycle);
        errors++;
      end
      if (u_engine.u_fft_sram.macro_ren || u_engine.u_fft_sram.macro_wen ||
          u_engine.u_coef_sram.macro_ren || u_engine.u_coef_sram.macro_wen ||
          u_engine.u_ifft_sram.macro_ren || u_engine.u_ifft_sram.macro_wen) begin
        $display("ERROR cycle %0d: SRAM enabled while idle", cycle);
        errors++;
      end
    end
    root_pulses = 0;

    // Scan outputs stay low until the chains are stitched
    if (scan_out !== 2'b00) begin
      $display("ERROR cycle %0d: scan_out %b", cycle, scan_out);
      errors++;
    end

    // Drop the bursts that the engine reset cancels
    if (rst_q) begin
      beat_queue.delete();
    end
  end

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // Write one version of a table through the coefficient port
  logic writing [2] = '{1'b0, 1'b0};

  task automatic write_table(int table_index, int version);
    writing[table_index] = 1'b1;
    for (int k = 0; k < 64; k++) begin
      if (random_below(4) == 0) begin
        wait_cycles(1 + random_below(3));
      end
      coef_we   = 1'b1;
      coef_addr = {1'(table_index), 5'(k)};
      coef_half = k[5];
      coef_data = tables[version * 64 + k];
      last_activity = cycle;
      step();
      coef_we = 1'b0;
    end
    writing[table_index] = 1'b0;
  endtask

  // Drive one beat for one cycle
  task automatic drive_beat(int beat, logic first, logic table_bit, logic [1279:0] samples);
    for (int s = 0; s < 12; s++) begin
      blk_data[20 * s +: 20] = 20'(random_below(1 << 20));
    end
    if (beat == 0) begin
      blk_data[160 +: 80] = samples[0 +: 80];
    end else if (beat == 1) begin
      blk_data = samples[80 +: 240];
    end else begin
      blk_data = samples[320 + 240 * (beat - 2) +: 240];
    end
    blk_load  = 1'b1;
    blk_beat  = 3'(beat);
    blk_first = first;
    blk_table = table_bit;
    last_activity = cycle;
    step();
    blk_load  = 1'b0;
    blk_first = 1'b0;
    blk_data  = '0;
  endtask

  // Deal blocks with the distributor's rules
  int   last_commit = -1000;
  int   table_commit [2] = '{-1000, -1000};
  int   held_until [2] = '{-1, -1};
  int   aborts = 0;
  int   tight = 0;
  int   reset_blocks = 0;

  task automatic wait_for_bank(output int slot);
    while (!blk_ready || (held_until[0] >= cycle && held_until[1] >= cycle)) begin
      step();
    end
    slot = (held_until[0] < cycle) ? 0 : 1;
  endtask

  task automatic send_block(int b, logic right_after_reset);
    logic [31:0] word;
    logic        first;
    logic        table_bit;
    int          slot;
    int          start_beat;
    logic        full_rate;

    word      = info[b];
    first     = word[FIRST_BIT];
    table_bit = word[TABLE_BIT];
    while (writing[table_bit]) begin
      step();
    end

    // Right after a reset the first beat goes in the cycle in which rst_n rises
    if (right_after_reset) begin
      slot = 0;
      reset_blocks++;
    end else begin
      wait_for_bank(slot);
    end
    held_until[slot] = 1 << 30;
    full_rate  = right_after_reset || (random_below(2) == 0);
    start_beat = first ? 2 : 0;

    // At full rate the beats are back to back and beat 5 comes 32 cycles after the last one
    if (full_rate) begin
      while (cycle + 6 - start_beat - last_commit < 32) begin
        step();
      end
    end
    for (int beat = start_beat; beat <= 5; beat++) begin
      if (!full_rate && random_below(3) == 0) begin
        wait_cycles(1 + random_below(5));
      end
      if (beat == 5) begin
        while (cycle + 1 - last_commit < 32) begin
          step();
        end
      end
      drive_beat(beat, first, table_bit, blocks[b]);
    end
    if (cycle - last_commit == 32) begin
      tight++;
    end
    last_commit = cycle;
    table_commit[table_bit] = cycle;
    held_until[slot] = cycle + 40;
    for (int i = 0; i < 4; i++) begin
      beat_queue.push_back('{cycle + ENGINE_OUT_DELAY + i, b, i, expect_data[b][192 * i +: 192]});
    end
  endtask

  // Load some beats of a block that the distributor then cancels
  task automatic send_aborted();
    int slot;
    wait_for_bank(slot);
    held_until[slot] = 1 << 30;
    for (int beat = 0; beat < 1 + random_below(5); beat++) begin
      drive_beat(beat, 1'b0, 1'b0, {1280{1'b1}});
    end
    wait_cycles(random_below(4));
    blk_abort = 1'b1;
    last_activity = cycle;
    step();
    blk_abort = 1'b0;
    held_until[slot] = cycle + 8;
    aborts++;
  endtask

  // Reset between coefficient writes, so that no write is lost
  task automatic pulse_reset();
    while (writing[0] || writing[1]) begin
      step();
    end
    rst_n = 1'b0;
    last_activity = cycle;
    wait_cycles(2 + random_below(4));
    rst_n = 1'b1;
    held_until = '{-1, -1};
    last_commit = -1000;
    $display("cycle %0d: reset released", cycle);
  endtask

  // Park, run BIST, reload both tables and unpark
  task automatic run_bist(int version0, int version1);
    int started;
    int slot;

    // Ignore a BIST start while the engine is not parked
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    wait_cycles(3);
    if (u_engine.bist_active || bist_done) begin
      $display("ERROR cycle %0d: BIST started on an engine that is not parked", cycle);
      errors++;
    end

    // Park with a block that waits for input, then cancel the block
    wait_for_bank(slot);
    held_until[slot] = 1 << 30;
    drive_beat(0, 1'b0, 1'b0, {1280{1'b1}});
    drive_beat(1, 1'b0, 1'b0, {1280{1'b1}});
    park = 1'b1;
    wait_cycles(ENGINE_BUSY_CYCLES + 40);
    if (parked) begin
      $display("ERROR cycle %0d: parked while a block waits for input", cycle);
      errors++;
    end
    blk_abort = 1'b1;
    last_activity = cycle;
    step();
    blk_abort = 1'b0;
    held_until[slot] = cycle;
    aborts++;
    started = cycle;
    while (!parked && cycle - started < ENGINE_BUSY_CYCLES + 100) begin
      step();
    end
    if (!parked) begin
      $display("ERROR cycle %0d: engine does not park", cycle);
      errors++;
    end
    $display("cycle %0d: parked, BIST starts", cycle);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    started = cycle;
    step();
    if (parked || bist_done) begin
      $display("ERROR cycle %0d: parked %b, bist_done %b after bist_start", cycle, parked, bist_done);
      errors++;
    end
    while (!bist_done && cycle - started < 2000) begin
      last_activity = cycle;
      step();
    end
    $display("cycle %0d: BIST done after %0d cycles, fail %b", cycle, cycle - started, bist_fail);
    if (!bist_done || bist_fail) begin
      $display("ERROR cycle %0d: BIST done %b, fail %b", cycle, bist_done, bist_fail);
      errors++;
    end
    step();
    if (!parked) begin
      $display("ERROR cycle %0d: engine not parked after BIST", cycle);
      errors++;
    end
    write_table(0, version0);
    write_table(1, version1);
    park = 1'b0;
    step();
  endtask

  initial begin
    logic [31:0] word;
    int          written;

    $readmemh({VECTORS, "/counts.hex"}, counts);
    block_count = int'(counts[0]);
    if (block_count == 0 || block_count > MAX_BLOCKS || int'(counts[1]) > MAX_TABLES) begin
      $fatal(1, "engine_tb: bad vector counts %0d %0d", counts[0], counts[1]);
    end
    $readmemh({VECTORS, "/info.hex"}, info, 0, block_count - 1);
    $readmemh({VECTORS, "/blocks.hex"}, blocks, 0, block_count - 1);
    $readmemh({VECTORS, "/expect.hex"}, expect_data, 0, block_count - 1);
    $readmemh({VECTORS, "/tables.hex"}, tables, 0, int'(counts[1]) * 64 - 1);
    $display("engine_tb: %0d blocks, ENGINE_OUT_DELAY %0d, ENGINE_COEF_DONE %0d", block_count,
             ENGINE_OUT_DELAY, ENGINE_COEF_DONE);

    // Hold the first reset ten cycles: the RTL's checks act once rst has held for eight
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(2);
    write_table(0, int'(info[0][15:8]));
    write_table(1, int'(info[0][23:16]));

    for (int b = 0; b < block_count; b++) begin
      word = info[b];
      if (word[RESET_BIT] && b > 0) begin
        wait_cycles(random_below(60));
        pulse_reset();
      end
      if (word[BIST_BIT]) begin
        run_bist(int'(word[15:8]), int'(word[23:16]));
      end

      // Rewrite the shadow table once its last block has read it, during traffic
      if (word[WRITE_BIT]) begin
        written = word[WRITTEN_BIT] ? 1 : 0;
        fork
          begin
            int target;
            int version;
            target  = written;
            writing[target] = 1'b1;
            version = (target == 1) ? int'(word[23:16]) : int'(word[15:8]);
            while (cycle - table_commit[target] < ENGINE_COEF_DONE) begin
              step();
            end
            write_table(target, version);
          end
        join_none
        step();
      end
      if (word[RESET_BIT] && !word[BIST_BIT] && !word[WRITE_BIT]) begin
        send_block(b, 1'b1);
        continue;
      end
      if (random_below(25) == 0) begin
        send_aborted();
      end
      if (random_below(6) == 0) begin
        wait_cycles(random_below(80));
      end
      if (random_below(30) == 0) begin
        wait_cycles(ENGINE_BUSY_CYCLES + random_below(100));
      end
      send_block(b, 1'b0);
      if (b % 40 == 39) begin
        $display("cycle %0d: %0d blocks sent, %0d checked, %0d errors", cycle, b + 1, blocks_checked, errors);
      end
    end

    wait_cycles(ENGINE_BUSY_CYCLES + 200);
    $display("engine_tb: %0d blocks and %0d beats checked, %0d aborted, %0d commits 32 cycles apart",
             blocks_checked, beats_checked, aborts, tight);
    $display("engine_tb: %0d idle cycles checked, %0d blocks started in the first cycle after a reset",
             idle_cycles, reset_blocks);
    if (errors != 0 || beat_queue.size() != 0 || blocks_checked < block_count * 3 / 4 || tight == 0 ||
        idle_cycles == 0 || reset_blocks == 0) begin
      $fatal(1, "engine_tb: FAIL with %0d errors", errors);
    end
    $display("engine_tb: PASS");
    $finish;
  end

endmodule
