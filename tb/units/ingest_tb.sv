// Input bank and engine control testbench

module ingest_tb;

  localparam int BUSY_CYCLES = 90;
  localparam int TABLE_DEPTH = 4;
  localparam int COEF_DELAY  = 100;
  localparam int BLOCKS      = 400;
  parameter int  SEED        = 1;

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
  logic         park = 1'b0;
  logic         coef_block_end = 1'b0;

  // Port registers as in the engine
  logic [239:0] beat_data_q;
  logic       rst;
  logic       load_q;
  logic [2:0] beat_q;
  logic       first_q;
  logic       table_q;
  logic       abort_q;
  logic       park_q;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (blk_load) begin
      beat_data_q <= blk_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q  <= 1'b0;
      beat_q  <= 3'd0;
      first_q <= 1'b0;
      table_q <= 1'b0;
      abort_q <= 1'b0;
      park_q  <= 1'b0;
    end else begin
      load_q  <= blk_load;
      beat_q  <= blk_beat;
      first_q <= blk_first;
      table_q <= blk_table;
      abort_q <= blk_abort;
      park_q  <= park;
    end
  end

  // Units under test
  logic        root_clk;
  logic        bank_load;
  logic        write_bank;
  logic        read_valid;
  logic [4:0]  read_index;
  logic        read_bank;
  logic        coef_table;
  logic        bist_go;
  logic        blk_ready;
  logic        parked;
  logic        out_valid;
  logic [4:0]  out_index;
  logic [31:0] out_a;
  logic [31:0] out_b;

  cdpd_engine_ctrl #(
    .BUSY_CYCLES (BUSY_CYCLES),
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (1'b0),
    .root_clk       (root_clk),
    .load           (load_q),
    .beat           (beat_q),
    .table_select   (table_q),
    .block_abort    (abort_q),
    .coef_we        (1'b0),
    .park           (park_q),
    .bist_start     (1'b0),
    .bank_load      (bank_load),
    .write_bank     (write_bank),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_bank      (read_bank),
    .coef_block_end (coef_block_end),
    .coef_table     (coef_table),
    .bist_active    (1'b0),
    .bist_go        (bist_go),
    .blk_ready      (blk_ready),
    .parked         (parked)
  );

  cdpd_engine_ingest u_ingest (
    .clk        (clk),
    .root_clk   (root_clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .blk_load   (blk_load),
    .blk_data   (blk_data),
    .load       (bank_load),
    .beat       (beat_q),
    .first      (first_q),
    .write_bank (write_bank),
    .read_valid (read_valid),
    .read_index (read_index),
    .read_bank  (read_bank),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_a      (out_a),
    .out_b      (out_b)
  );

  // Random numbers
  logic [31:0] lfsr = 32'h1234_5678 ^ SEED;

  function automatic int random_below(int limit);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    random_below = int'({8'd0, lfsr[23:0]} % limit);
  endfunction

  // Expected pairs, keyed by the cycle in which they are registered
  typedef struct {
    int          due;
    int          index;
    logic [31:0] a;
    logic [31:0] b;
  } pair_t;

  pair_t       pair_queue [$];
  int          table_due [$];
  logic        table_value [$];
  logic [19:0] block_sample [64];
  int          errors = 0;
  int          pairs_checked = 0;
  int          tables_checked = 0;
  int          commits = 0;
  int          aborts = 0;

  function automatic logic [31:0] widen(logic [19:0] sample);
    widen = {sample[19], sample[19:10], 5'd0, sample[9], sample[9:0], 5'd0};
  endfunction

  // Model of the bank occupancy, read, busy time and parking
  logic model_loading = 1'b0;
  int   model_read_end = -1;
  int   model_busy = 0;
  int   model_commit = -1000;
  int   both_banks_cycles = 0;
  int   tight_commits = 0;
  int   closed_wait_cycles = 0;
  int   parked_cycles = 0;
  int   root_pulses = 0;
  logic expect_pulse = 1'b1;
  logic expect_ready = 1'b0;
  logic expect_parked = 1'b0;

  always @(posedge root_clk) begin
    root_pulses <= root_pulses + 1;
  end

  // Check at the falling edge, after the pins of this cycle are driven
  always @(negedge clk) begin
    logic commit;

    // Compare the outputs and the root clock of the last edge with the prediction
    if (cycle < 3) begin
      root_pulses = 0;
    end
    if (cycle >= 3 && blk_ready !== expect_ready) begin
      $display("ERROR cycle %0d: blk_ready %b, expected %b", cycle, blk_ready, expect_ready);
      errors++;
    end
    if (cycle >= 3 && parked !== expect_parked) begin
      $display("ERROR cycle %0d: parked %b, expected %b", cycle, parked, expect_parked);
      errors++;
    end
    if (cycle >= 3 && root_pulses != int'(expect_pulse)) begin
      $display("ERROR cycle %0d: %0d root clock pulses, expected %0d", cycle, root_pulses, expect_pulse);
      errors++;
    end
    root_pulses = 0;

    // Compare the pair registered at the last edge
    if (pair_queue.size() > 0 && pair_queue[0].due == cycle) begin
      if (!out_valid || out_a !== pair_queue[0].a || out_b !== pair_queue[0].b ||
          out_index !== 5'(pair_queue[0].index)) begin
        $display("ERROR cycle %0d: pair %b %0d %h %h, expected %h %h", cycle, out_valid, out_index,
                 out_a, out_b, pair_queue[0].a, pair_queue[0].b);
        errors++;
      end
      void'(pair_queue.pop_front());
      pairs_checked++;
    end else if (out_valid) begin
      $display("ERROR cycle %0d: unexpected pair %0d", cycle, out_index);
      errors++;
    end

    // Check the table at the multiplier
    if (coef_block_end) begin
      if (coef_table !== table_value[0]) begin
        $display("ERROR cycle %0d: table %b, expected %b", cycle, coef_table, table_value[0]);
        errors++;
      end
      void'(table_value.pop_front());
      tables_checked++;
    end

    // Record the registered beat
    commit = !rst && load_q && !abort_q && (beat_q == 3'd5);
    if (!rst && load_q && !abort_q) begin
      if (first_q) begin
        for (int p = 0; p < 16; p++) begin
          block_sample[p] = 20'd0;
        end
      end
      for (int s = 0; s < 12; s++) begin
        if (beat_q == 3'd0 && s >= 8 && !first_q) begin
          block_sample[s - 8] = beat_data_q[20 * s +: 20];
        end else if (beat_q == 3'd1 && !first_q) begin
          block_sample[4 + s] = beat_data_q[20 * s +: 20];
        end else if (beat_q >= 3'd2) begin
          block_sample[16 + 12 * (int'(beat_q) - 2) + s] = beat_data_q[20 * s +: 20];
        end
      end
    end
    if (commit) begin
      for (int n = 0; n < 32; n++) begin
        pair_queue.push_back('{cycle + 2 + n, n, widen(block_sample[n]), widen(block_sample[n + 32])});
      end
      table_due.push_back(cycle + COEF_DELAY);
      table_value.push_back(table_q);
      commits++;
    end

    // Count the cases that matter
    if (!rst && model_loading && (model_read_end >= cycle)) begin
      both_banks_cycles++;
    end
    if (commit && (cycle - model_commit == 32)) begin
      tight_commits++;
    end
    if (!rst && model_loading && !load_q && !abort_q && (model_busy == 0)) begin
      closed_wait_cycles++;
    end
    if (parked) begin
      parked_cycles++;
    end

    // Predict the next edge from this cycle
    expect_pulse  = rst || load_q || abort_q || (model_busy > 0);
    expect_ready  = rst_n && !(model_loading && (model_read_end >= cycle));
    expect_parked = rst_n && park_q && !model_loading && (model_busy == 0);

    // Advance the model to the next cycle
    if (rst) begin
      model_loading  = 1'b0;
      model_read_end = -1;
      model_busy     = 0;
      pair_queue.delete();
      table_due.delete();
      table_value.delete();
    end else begin
      if (abort_q) begin
        model_loading = 1'b0;
      end else if (load_q) begin
        model_loading = !commit;
      end
      if (commit) begin
        model_read_end = cycle + 32;
        model_busy     = BUSY_CYCLES;
        model_commit   = cycle;
      end else if (model_busy > 0) begin
        model_busy--;
      end
    end
  end

  // Drive inputs shortly after the rising edge
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // Raise the block end at the multiplier
  always @(posedge clk) begin
    #2;
    coef_block_end = (table_due.size() > 0) && (table_due[0] == cycle);
    if (coef_block_end) begin
      void'(table_due.pop_front());
    end
  end

  // Drive one beat for one cycle
  task automatic drive_beat(int beat, logic first, logic table_bit);
    for (int s = 0; s < 12; s++) begin
      blk_data[20 * s +: 20] = 20'(random_below(1 << 20));
    end
    blk_load  = 1'b1;
    blk_beat  = 3'(beat);
    blk_first = first;
    blk_table = table_bit;
    step();
    blk_load  = 1'b0;
    blk_first = 1'b0;
    blk_data  = '0;
  endtask

  // Reset in the middle of traffic, with a beat in the first cycle after it
  task automatic pulse_reset();
    rst_n = 1'b0;
    wait_cycles(1 + random_below(4));
    rst_n = 1'b1;
    $display("cycle %0d: reset released", cycle);
  endtask

  // Deal blocks as the distributor would, with gaps, aborts, parking and resets
  int last_commit = -1000;
  int held_until [2] = '{-1, -1};

  initial begin
    int   start_beat;
    logic first;
    logic table_bit;
    int   stop_at;
    logic stop_by_reset;
    int   slot;

    // Hold the first reset ten cycles: the RTL's checks act once rst has held for eight
    wait_cycles(10);
    rst_n = 1'b1;
    first = 1'b1;

    for (int block = 0; block < BLOCKS; block++) begin
      // Wait for a bank that the engine and the distributor both see free
      while (!blk_ready || (held_until[0] >= cycle && held_until[1] >= cycle)) begin
        step();
      end
      if (random_below(8) == 0) begin
        park = !park;
      end
      if (random_below(4) == 0) begin
        wait_cycles(random_below(40));
      end

      start_beat    = first ? 2 : 0;
      table_bit     = random_below(2) == 1;
      stop_at       = (random_below(10) == 0) ? start_beat + 1 + random_below(5 - start_beat) : 6;
      stop_by_reset = random_below(3) == 0;
      slot          = (held_until[0] < cycle) ? 0 : 1;
      held_until[slot] = 1 << 30;

      for (int beat = start_beat; beat <= 5; beat++) begin
        // Leave gaps in valid, and keep commits 32 cycles apart
        if (random_below(3) == 0) begin
          wait_cycles(1 + random_below(6));
        end
        if (beat == 5) begin
          while (cycle + 1 - last_commit < 32) begin
            step();
          end
        end
        if (beat == stop_at && stop_by_reset) begin
          pulse_reset();
          held_until = '{-1, -1};
          break;
        end
        if (beat == stop_at) begin
          blk_abort = 1'b1;
          step();
          blk_abort = 1'b0;
          aborts++;
          held_until[slot] = cycle;
          break;
        end
        drive_beat(beat, first, table_bit);
        if (beat == 5) begin
          last_commit      = cycle;
          held_until[slot] = cycle + 36;
        end
      end
      first = (stop_at != 6) && stop_by_reset;

      // Reset between blocks now and then, while the last ones are read
      if (random_below(60) == 0) begin
        wait_cycles(random_below(20));
        pulse_reset();
        held_until = '{-1, -1};
        first = 1'b1;
      end
      if (block % 50 == 49) begin
        $display("cycle %0d: %0d blocks dealt, %0d pairs checked, %0d errors", cycle, block + 1,
                 pairs_checked, errors);
      end
    end

    wait_cycles(200);
    $display("ingest_tb: %0d commits, %0d aborts, %0d pairs and %0d tables checked", commits, aborts,
             pairs_checked, tables_checked);
    $display("ingest_tb: %0d commits 32 cycles apart, %0d cycles with both banks held,", tight_commits,
             both_banks_cycles);
    $display("ingest_tb: %0d cycles waiting for a beat with the root gate closed, %0d cycles parked",
             closed_wait_cycles, parked_cycles);
    if (errors != 0 || pairs_checked < 32 * 100 || tables_checked < 100 || pair_queue.size() != 0 ||
        tight_commits == 0 || both_banks_cycles == 0 || closed_wait_cycles == 0 || parked_cycles == 0) begin
      $fatal(1, "ingest_tb: FAIL with %0d errors", errors);
    end
    $display("ingest_tb: PASS");
    $finish;
  end

endmodule
