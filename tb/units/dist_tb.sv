// Distributor unit testbench

module dist_tb;

  localparam int N          = 8;
  localparam int LOCK_DELAY = 120;
  localparam int NEVER      = -100000;

  logic                  clk = 1'b0;
  logic                  rst;
  logic                  shaper_valid;
  logic [239:0]          shaper_data;
  logic [N-1:0]          engine_enable;
  logic [N-1:0]          engine_ready;
  logic                  swap_arm;
  logic [31:0]           swap_index;
  logic                  swap_pending;
  logic                  swap_taken;
  logic [31:0]           swap_block;
  logic                  active_table;
  logic                  old_table_busy;
  logic [31:0]           block_index;
  logic [1:0]            drop_events;
  logic                  overrun_event;
  logic [N-1:0][239:0]   blk_data;
  logic [N-1:0]          blk_load;
  logic [N-1:0][2:0]     blk_beat;
  logic [N-1:0]          blk_first;
  logic [N-1:0]          blk_table;
  logic [N-1:0]          blk_abort;
  logic [N-1:0]          park;
  logic [N-1:0]          bist_start;
  logic [N/2-1:0]        coef_we;
  logic [N/2-1:0][5:0]   coef_addr;
  logic [N/2-1:0]        coef_half;
  logic [N/2-1:0][31:0]  coef_data;

  always #5 clk = ~clk;

  cdpd_distributor #(
    .NUM_ENGINES (N),
    .LOCK_DELAY  (LOCK_DELAY)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .shaper_valid   (shaper_valid),
    .shaper_data    (shaper_data),
    .engine_enable  (engine_enable),
    .engine_ready   (engine_ready),
    .bist_request   ('0),
    .coef_we_in     (1'b0),
    .coef_addr_in   (6'd0),
    .coef_half_in   (1'b0),
    .coef_data_in   (32'd0),
    .swap_arm       (swap_arm),
    .swap_index     (swap_index),
    .swap_pending   (swap_pending),
    .swap_taken     (swap_taken),
    .swap_block     (swap_block),
    .active_table   (active_table),
    .old_table_busy (old_table_busy),
    .block_index    (block_index),
    .drop_events    (drop_events),
    .overrun_event  (overrun_event),
    .blk_data       (blk_data),
    .blk_load       (blk_load),
    .blk_beat       (blk_beat),
    .blk_first      (blk_first),
    .blk_table      (blk_table),
    .blk_abort      (blk_abort),
    .park           (park),
    .bist_start     (bist_start),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_half      (coef_half),
    .coef_data      (coef_data)
  );

  // ---------------------------------------------------------------------------
  // Golden dealing rule, written from the framing and dealing rules with plain
  // timestamps. Cycle m is the cycle in which the beat driven two cycles
  // earlier is decided; its engine pins are checked two cycles later.

  int            cycle;
  int            errors;
  int            checks;

  bit            g_valid_hist [int];
  logic [239:0]  g_data_hist [int];
  int            g_arm_cycle;
  bit            g_pending;
  logic [31:0]   g_swap_index;
  bit            g_active;
  logic [31:0]   g_taken;
  int            g_phase;
  bit            g_fresh;
  logic [31:0]   g_next_block;
  bit            g_cur_valid;
  int            g_cur_engine;
  bit            g_cur_table;
  bit            g_prev_valid;
  int            g_prev_engine;
  bit            g_prev_table;
  int            g_last_commit [N];
  int            g_prev_commit [N];
  int            g_last_dealt;
  int            g_last_beat;
  int            g_drops;
  int            g_overruns;
  int            g_deals;
  int            g_commits;
  int            g_lock_until;
  bit            g_lock_wait;
  int            g_any_commit;
  int            g_aborts;
  int            g_late_beats;

  // expected pins, indexed by cycle modulo 8
  bit            x_load  [8][N];
  int            x_beat  [8][N];
  bit            x_first [8][N];
  bit            x_table [8][N];
  bit            x_abort [8][N];
  logic [239:0]  x_data  [8][N];
  bit            x_busy  [8];

  int            d_drops;
  int            d_overruns;

  function automatic void golden_reset();
    g_arm_cycle  = -1000;
    g_pending    = 0;
    g_active     = 0;
    g_taken      = 0;
    g_phase      = 2;
    g_fresh      = 1;
    g_next_block = 0;
    g_cur_valid  = 0;
    g_prev_valid = 0;
    g_last_dealt = N - 1;
    g_last_beat  = -1000;
    g_drops      = 0;
    g_overruns   = 0;
    g_deals      = 0;
    g_commits    = 0;
    g_lock_until = -1;
    g_lock_wait  = 0;
    g_any_commit = -1000;
    g_aborts     = 0;
    g_late_beats = 0;
    for (int e = 0; e < N; e++) begin
      g_last_commit[e] = NEVER;
      g_prev_commit[e] = NEVER;
    end
  endfunction

  function automatic bit golden_qualifies(int e, int m);
    int held;
    if (!engine_enable[e]) return 0;
    if (g_cur_valid && g_cur_engine == e) return 0;
    if (g_prev_valid && g_prev_engine == e) return 0;
    held = 0;
    if (m - g_last_commit[e] < 40) held++;
    if (m - g_prev_commit[e] < 40) held++;
    return held < 2;
  endfunction

  // Oldest last commit first; engines that never committed go round from the last dealt
  function automatic int golden_choose(int m);
    int best;
    best = -1;
    for (int step = 1; step <= N; step++) begin
      int e;
      e = (g_last_dealt + step) % N;
      if (golden_qualifies(e, m)) begin
        if (best < 0 || g_last_commit[e] < g_last_commit[best]) begin
          best = e;
        end
      end
    end
    return best;
  endfunction

  function automatic void expect_load(int slot, int e, int beat, bit first, bit table_bit, logic [239:0] data);
    x_load[slot][e]  = 1;
    x_beat[slot][e]  = beat;
    x_first[slot][e] = first;
    x_table[slot][e] = table_bit;
    x_data[slot][e]  = data;
  endfunction

  function automatic void golden_commit_time(int e, int m);
    g_prev_commit[e] = g_last_commit[e];
    g_last_commit[e] = m;
    g_any_commit     = m;
    g_commits++;
  endfunction

  function automatic void golden_step(int m);
    int           slot;
    bit           beat;
    logic [239:0] data;
    slot = m % 8;
    for (int e = 0; e < N; e++) begin
      x_load[slot][e]  = 0;
      x_abort[slot][e] = 0;
      x_first[slot][e] = 0;
    end
    beat = g_valid_hist.exists(m - 2) ? g_valid_hist[m - 2] : 0;
    data = g_data_hist.exists(m - 2) ? g_data_hist[m - 2] : '0;

    if (beat) begin
      if (m - g_last_beat >= 64 && ((g_prev_valid && !engine_enable[g_prev_engine])
                                    || (g_cur_valid && !engine_enable[g_cur_engine]))) begin
        g_late_beats++;
      end
      g_last_beat = m;
      if (g_phase == 0 || g_fresh) begin
        bit swap;
        bit table_new;
        int chosen;
        logic [31:0] distance;
        distance = g_next_block - g_swap_index;
        // An arm waits a cycle for the distributor's copy of the index, so it
        // first meets a first beat three cycles after its pulse
        swap = g_pending && (g_arm_cycle <= m - 3) && !distance[31];
        if (swap) begin
          g_pending = 0;
          g_active  = !g_active;
          g_taken   = g_next_block;
          if (g_phase == 0 && !g_fresh && g_cur_valid) begin
            g_lock_wait = 1;
          end else begin
            g_lock_until = (g_any_commit + LOCK_DELAY > g_lock_until) ? g_any_commit + LOCK_DELAY : g_lock_until;
          end
        end
        table_new = g_active;
        chosen = golden_choose(m);
        if (g_phase == 0 && !g_fresh) begin
          g_prev_valid  = g_cur_valid;
          g_prev_engine = g_cur_engine;
          g_prev_table  = g_cur_table;
          if (g_prev_valid) begin
            expect_load(slot, g_prev_engine, 4, 0, g_prev_table, data);
          end
        end
        if (chosen >= 0) begin
          g_cur_valid  = 1;
          g_cur_engine = chosen;
          g_cur_table  = table_new;
          g_last_dealt = chosen;
          g_deals++;
          expect_load(slot, chosen, g_phase, g_fresh, table_new, data);
        end else begin
          g_cur_valid = 0;
          g_drops++;
          g_overruns++;
        end
        g_next_block++;
      end else if (g_phase == 1) begin
        if (g_cur_valid) begin
          expect_load(slot, g_cur_engine, 1, 0, g_cur_table, data);
        end
        if (g_prev_valid) begin
          int e;
          e = g_prev_engine;
          if (m - g_last_commit[e] < 32) begin
            x_abort[slot][e] = 1;
            g_drops++;
            g_overruns++;
            if (g_lock_wait) begin
              g_lock_wait  = 0;
              g_lock_until = g_any_commit + LOCK_DELAY;
            end
          end else begin
            expect_load(slot, e, 5, 0, g_prev_table, data);
            golden_commit_time(e, m);
            if (g_lock_wait) begin
              g_lock_wait  = 0;
              g_lock_until = m + LOCK_DELAY;
            end
          end
          g_prev_valid = 0;
        end
      end else begin
        if (g_cur_valid) begin
          expect_load(slot, g_cur_engine, g_phase, 0, g_cur_table, data);
        end
      end
      g_phase = (g_phase + 1) % 4;
      g_fresh = 0;
    end else if (m - g_last_beat >= 64) begin
      if (g_prev_valid && !engine_enable[g_prev_engine]) begin
        x_abort[slot][g_prev_engine] = 1;
        g_prev_valid = 0;
        g_drops++;
        g_aborts++;
        if (g_lock_wait) begin
          g_lock_wait  = 0;
          g_lock_until = g_any_commit + LOCK_DELAY;
        end
      end
      if (g_cur_valid && !engine_enable[g_cur_engine]) begin
        x_abort[slot][g_cur_engine] = 1;
        g_cur_valid = 0;
        g_drops++;
        g_aborts++;
      end
    end
    x_busy[slot] = g_lock_wait || (m < g_lock_until);
  endfunction

  // ---------------------------------------------------------------------------
  // Engine banks as seen from the pins: a bank is busy from its first beat
  // until its read ends 34 cycles after beat 5, or until an abort

  int  bank_loading [N];
  int  loading_release [N];
  int  bank_free_at [N][2];

  function automatic void engines_reset();
    for (int e = 0; e < N; e++) begin
      bank_loading[e]    = 0;
      loading_release[e] = -1;
      bank_free_at[e][0] = -1;
      bank_free_at[e][1] = -1;
    end
  endfunction

  function automatic int engine_busy(int e, int t);
    int busy;
    busy = (bank_loading[e] || t < loading_release[e]) ? 1 : 0;
    for (int b = 0; b < 2; b++) begin
      if (bank_free_at[e][b] > t) busy++;
    end
    return busy;
  endfunction

  // t is the capture edge of the pins read now
  function automatic void engines_capture(int t);
    for (int e = 0; e < N; e++) begin
      // the engine shows a freed bank on blk_ready two edges after the abort
      if (blk_abort[e]) begin
        bank_loading[e]    = 0;
        loading_release[e] = t + 2;
      end
      if (blk_load[e] && (blk_beat[e] == 3'd0 || blk_first[e])) begin
        if (engine_busy(e, t) >= 2) begin
          $display("ERROR cycle %0d: engine %0d dealt a block with no free bank", cycle, e);
          errors++;
        end
        bank_loading[e] = 1;
      end
      if (blk_load[e] && blk_beat[e] == 3'd5) begin
        bank_loading[e] = 0;
        if (bank_free_at[e][0] <= t) begin
          bank_free_at[e][0] = t + 34;
        end else begin
          bank_free_at[e][1] = t + 34;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks at the pins

  function automatic void check_pins(int m);
    int slot;
    slot = m % 8;
    for (int e = 0; e < N; e++) begin
      checks++;
      if (blk_load[e] !== x_load[slot][e] || blk_abort[e] !== x_abort[slot][e]) begin
        $display("ERROR cycle %0d engine %0d: load %b abort %b, expected load %b abort %b",
                 m, e, blk_load[e], blk_abort[e], x_load[slot][e], x_abort[slot][e]);
        errors++;
      end else if (x_load[slot][e]) begin
        if (blk_beat[e] !== 3'(x_beat[slot][e]) || blk_first[e] !== x_first[slot][e]
            || blk_table[e] !== x_table[slot][e] || blk_data[e] !== x_data[slot][e]) begin
          $display("ERROR cycle %0d engine %0d: beat %0d first %b table %b, expected beat %0d first %b table %b%s",
                   m, e, blk_beat[e], blk_first[e], blk_table[e], x_beat[slot][e], x_first[slot][e],
                   x_table[slot][e], (blk_data[e] !== x_data[slot][e]) ? ", data differs" : "");
          errors++;
        end
      end
    end
    if (old_table_busy !== x_busy[(m + 1) % 8]) begin
      $display("ERROR cycle %0d: old_table_busy %b, expected %b", m + 1, old_table_busy, x_busy[(m + 1) % 8]);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Swap watch at the outputs and at the engine pins

  localparam int BLOCK_CYCLES = 4;

  bit  watch_on;
  int  watch_target;
  bit  watch_old_table;
  bit  watch_taken;
  int  watch_errors;
  int  watch_blocks;
  int  pin_blocks;

  function automatic void watch_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    watch_errors++;
    watch_on = 0;
  endfunction

  function automatic void watch_step();
    bit table_expected;
    if (rst) begin
      pin_blocks = 0;
      return;
    end

    // Number the blocks at the pins and check the table of each
    for (int e = 0; e < N; e++) begin
      if (blk_load[e] === 1'b1 && (blk_first[e] || blk_beat[e] == 3'd0)) begin
        table_expected = (pin_blocks >= watch_target) ? !watch_old_table : watch_old_table;
        if (watch_on) begin
          watch_blocks++;
          if (blk_table[e] !== table_expected) begin
            watch_error($sformatf("block %0d reached engine %0d with table %b, expected %b for a swap at block %0d",
                                  pin_blocks, e, blk_table[e], table_expected, watch_target));
          end
        end
        pin_blocks++;
      end
    end
    if (!watch_on) return;

    // Check the swap record and the active table
    if (swap_taken === 1'b1) begin
      if (watch_taken) begin
        watch_error("a second swap was taken for one arm");
      end else if (swap_block !== 32'(watch_target) || block_index !== 32'(watch_target + 1)
                   || active_table !== !watch_old_table) begin
        watch_error($sformatf("swap taken at block %0d (block index %0d, table %b), armed for block %0d",
                              swap_block, block_index, active_table, watch_target));
      end
      watch_taken = 1;
    end else if (active_table !== (watch_taken ? !watch_old_table : watch_old_table)) begin
      watch_error($sformatf("active table %b without a swap taken, armed for block %0d", active_table, watch_target));
    end else if (!watch_taken && block_index > 32'(watch_target)) begin
      watch_error($sformatf("block %0d started without the swap armed for it", watch_target));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus

  int driven_beats;
  int valid_pattern;   // 0 every cycle, 1 every other cycle, 2 three in four, 3 random
  int valid_percent;
  bit stream_on;

  int burst_left;
  int gap_left;

  // Pattern 4 alternates bursts with gaps of up to 80 cycles, so aborts
  // fall at random points and the stream sometimes resumes right at them
  function automatic bit next_valid(int m);
    if (!stream_on) return 0;
    case (valid_pattern)
      0: return 1;
      1: return (m % 2) == 0;
      2: return (m % 4) != 3;
      3: return ($urandom_range(99) < valid_percent);
      default: begin
        if (burst_left > 0) begin
          burst_left--;
          return ($urandom_range(99) < valid_percent);
        end
        if (gap_left > 0) begin
          gap_left--;
          return 0;
        end
        burst_left = $urandom_range(10, 200);
        gap_left   = ($urandom_range(3) == 0) ? $urandom_range(60, 70) : $urandom_range(0, 80);
        return 0;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!$isunknown(drop_events)) d_drops += int'(drop_events);
    if (overrun_event === 1'b1) d_overruns++;
  end

  task automatic tick();
    @(negedge clk);
    cycle++;
    if (!rst) begin
      check_pins(cycle - 2);
      engines_capture(cycle + 1);
    end
    watch_step();
    for (int e = 0; e < N; e++) begin
      engine_ready[e] = engine_busy(e, cycle + 1) < 2;
    end
    shaper_valid = next_valid(cycle);
    if (shaper_valid) driven_beats++;
    shaper_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    g_valid_hist[cycle] = shaper_valid;
    g_data_hist[cycle]  = shaper_data;
    if (g_valid_hist.exists(cycle - 16)) begin
      g_valid_hist.delete(cycle - 16);
      g_data_hist.delete(cycle - 16);
    end
    swap_arm = 1'b0;
  endtask

  // Step the golden after the controls of this cycle are set
  task automatic settle();
    if (!rst) golden_step(cycle);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      tick();
      settle();
    end
  endtask

  task automatic set_enable(logic [N-1:0] mask);
    tick();
    engine_enable = mask;
    settle();
  endtask

  // Arm as the register file does: the pulse first, the new index one cycle later
  task automatic arm_swap(logic [31:0] index);
    tick();
    swap_arm     = 1'b1;
    g_pending    = 1;
    g_swap_index = index;
    g_arm_cycle  = cycle;
    settle();
    tick();
    swap_index = index;
    settle();
  endtask

  task automatic start_scenario(string name, logic [N-1:0] mask, int pattern, int percent);
    $display("scenario %s: mask %02h", name, mask);
    rst           = 1'b1;
    stream_on     = 0;
    engine_enable = mask;
    valid_pattern = pattern;
    valid_percent = percent;
    swap_arm      = 1'b0;
    swap_index    = '0;
    engines_reset();
    repeat (4) tick();
    rst = 1'b0;
    golden_reset();
    d_drops    = 0;
    d_overruns = 0;
    for (int s = 0; s < 8; s++) begin
      x_busy[s] = 0;
      for (int e = 0; e < N; e++) begin
        x_load[s][e]  = 0;
        x_abort[s][e] = 0;
      end
    end
    g_valid_hist.delete();
    g_data_hist.delete();
    driven_beats = 0;
    run(3);
    stream_on = 1;
  endtask

  task automatic finish_scenario(string name, int expect_drops);
    stream_on = 0;
    run(200);
    if (d_drops != g_drops || d_overruns != g_overruns) begin
      $display("ERROR %s: drops %0d overruns %0d, golden %0d and %0d", name, d_drops, d_overruns, g_drops, g_overruns);
      errors++;
    end
    if (expect_drops == 0 && g_drops != 0) begin
      $display("ERROR %s: %0d blocks dropped at a rate the engines carry", name, g_drops);
      errors++;
    end
    if (expect_drops > 0 && g_drops == 0) begin
      $display("ERROR %s: no drop at a rate above the engines' capacity", name);
      errors++;
    end
    if (block_index !== g_next_block || active_table !== g_active || swap_pending !== g_pending) begin
      $display("ERROR %s: block index %0d table %b pending %b, golden %0d %b %b",
               name, block_index, active_table, swap_pending, g_next_block, g_active, g_pending);
      errors++;
    end
    $display("  %0d blocks, %0d dealt, %0d committed, %0d dropped, %0d overruns, errors so far %0d",
             g_next_block, g_deals, g_commits, g_drops, g_overruns, errors);
  endtask

  // Stop the stream right after a beat of the given phase
  task automatic stop_after_phase(int phase);
    do begin
      run(1);
    end while (!(shaper_valid && (driven_beats + 1) % 4 == phase));
    stream_on = 0;
  endtask

  // Run until block_index moves, and give the cycle of the first beat that moved it
  task automatic wait_block_start(output int start);
    logic [31:0] last_index;
    last_index = block_index;
    do begin
      run(1);
    end while (block_index === last_index);
    start = cycle - 1;
  endtask

  // Arm a swap some blocks ahead in a given cycle after a first beat, and watch it taken
  task automatic swap_at_offset(int offset, int ahead);
    int          start;
    int          next_start;
    logic [31:0] previous;
    logic [31:0] armed_at;
    string       verdict;

    // Find the block framing
    wait_block_start(start);
    wait_block_start(next_start);
    if (next_start - start != BLOCK_CYCLES) begin
      $display("ERROR cycle %0d: first beats %0d cycles apart at full rate, expected %0d",
               cycle, next_start - start, BLOCK_CYCLES);
      errors++;
    end

    // Arm in the chosen cycle
    while ((cycle + 1 - next_start) % BLOCK_CYCLES != offset) begin
      run(1);
    end
    previous        = swap_index;
    armed_at        = block_index;
    watch_target    = int'(block_index) + ahead;
    watch_old_table = active_table;
    watch_taken     = 0;
    watch_errors    = 0;
    watch_blocks    = 0;
    watch_on        = 1;
    if (armed_at - previous >= 32'h8000_0000) begin
      $display("ERROR cycle %0d: previous index %0d is not in the past of block %0d", cycle, previous, armed_at);
      errors++;
    end
    arm_swap(32'(watch_target));

    // Check the pending flag after the arm
    run(2);
    if (swap_pending !== 1'b1 && watch_errors == 0) begin
      watch_error($sformatf("no swap pending after the arm for block %0d", watch_target));
    end

    // Run past the armed block
    run((ahead + 3) * BLOCK_CYCLES);
    if (watch_on && !watch_taken) begin
      watch_error($sformatf("no swap taken for block %0d", watch_target));
    end
    watch_on = 0;
    if (swap_pending !== 1'b0) begin
      $display("ERROR cycle %0d: swap still pending after block %0d", cycle, watch_target);
      errors++;
    end
    verdict = "correct";
    if (watch_errors != 0) begin
      verdict = "WRONG";
    end
    $display("  armed %0d cycles after a first beat, previous index %0d, next block %0d: for block %0d, taken at block %0d, table %b to %b, %0d blocks checked at the pins, %s",
             offset, previous, armed_at, watch_target, swap_block, watch_old_table, active_table, watch_blocks,
             verdict);
  endtask

  initial begin
    int last_block;
    cycle  = 0;
    errors = 0;
    checks = 0;
    rst    = 1'b1;
    shaper_valid  = 1'b0;
    shaper_data   = '0;
    engine_enable = '0;
    engine_ready  = '0;
    swap_arm      = 1'b0;
    swap_index    = '0;

    start_scenario("eight engines at full rate", 8'hFF, 0, 100);
    run(3000);
    finish_scenario("full8", 0);

    start_scenario("four engines on alternate cycles", 8'h0F, 1, 100);
    run(3000);
    finish_scenario("half4", 0);

    start_scenario("six engines on three cycles in four", 8'h3F, 2, 100);
    run(3000);
    finish_scenario("six34", 0);

    start_scenario("seven engines at full rate", 8'h7F, 0, 100);
    run(3000);
    finish_scenario("over7", 1);

    start_scenario("random gaps, six engines", 8'hEE, 3, 70);
    run(4000);
    finish_scenario("random6", -1);

    // Bursts, gaps and enable changes at random
    start_scenario("bursts with random parking", 8'hFF, 4, 85);
    burst_left = 0;
    gap_left   = 0;
    for (int i = 0; i < 150; i++) begin
      logic [N-1:0] mask;
      run($urandom_range(20, 150));
      mask = 8'($urandom_range(1, 255));
      if (g_cur_valid && $urandom_range(1) == 1) begin
        mask[g_cur_engine] = 1'b0;
      end
      set_enable(mask);
    end
    finish_scenario("randompark", -1);
    $display("  %0d aborts, %0d beats arrived when a disabled engine's block had waited 64 cycles",
             g_aborts, g_late_beats);
    if (g_aborts < 10 || g_late_beats == 0) begin
      $display("ERROR randompark: too few aborts or late beats to be a test");
      errors++;
    end

    // Park an engine whose block is incomplete, after its beat 3
    start_scenario("park with an incomplete block", 8'hFF, 1, 100);
    run(400);
    stop_after_phase(3);
    run(2);
    set_enable(~(8'(1) << g_cur_engine));
    $display("  stream stopped after beat 3 of block %0d on engine %0d", g_next_block - 1, g_cur_engine);
    run(100);
    stream_on = 1;
    run(400);
    // Park both open blocks after a beat 0: block j-1 has beats 0 to 4, block j beat 0
    stop_after_phase(0);
    run(2);
    set_enable(engine_enable & ~(8'(1) << g_cur_engine) & ~(8'(1) << g_prev_engine));
    $display("  stream stopped after beat 0, open engines %0d and %0d", g_prev_engine, g_cur_engine);
    run(100);
    stream_on = 1;
    run(400);
    finish_scenario("park", 1);
    if (g_drops != 3 || g_overruns != 0) begin
      $display("ERROR park: expected three aborts without overrun, golden has %0d drops %0d overruns", g_drops, g_overruns);
      errors++;
    end

    // Swap with an index in the past, then one in the future
    start_scenario("table swap", 8'hFF, 0, 100);
    run(500);
    last_block = int'(block_index);
    arm_swap(32'(last_block - 5));
    run(20);
    if (swap_pending !== 1'b0 || active_table !== 1'b1 || swap_block < 32'(last_block) || swap_block > 32'(last_block + 2)) begin
      $display("ERROR swap past: pending %b table %b taken %0d, armed near block %0d", swap_pending, active_table, swap_block, last_block);
      errors++;
    end
    run(600);
    last_block = int'(block_index);
    arm_swap(32'(last_block + 40));
    run(100);
    if (swap_pending !== 1'b1 || active_table !== 1'b1) begin
      $display("ERROR swap future: taken early");
      errors++;
    end
    run(200);
    if (swap_pending !== 1'b0 || active_table !== 1'b0 || swap_block !== 32'(last_block + 40)) begin
      $display("ERROR swap future: pending %b table %b taken %0d, expected block %0d", swap_pending, active_table, swap_block, last_block + 40);
      errors++;
    end
    finish_scenario("swap", 0);

    // Swap while the stream has gaps, and across a wrap of the index
    start_scenario("swap with gaps", 8'h3F, 3, 60);
    run(300);
    arm_swap(32'hFFFF_FFF0);
    run(300);
    arm_swap(32'(block_index + 3));
    run(600);
    finish_scenario("swapgaps", -1);

    // Arm a swap 20 blocks ahead in every cycle of the block period, first with the
    // index still 0 from reset and then with the index of the swap just taken
    for (int offset = 0; offset < BLOCK_CYCLES; offset++) begin
      start_scenario($sformatf("swap armed %0d cycles after a first beat", offset), 8'hFF, 0, 100);
      run(100);
      swap_at_offset(offset, 20);
      swap_at_offset(offset, 20);
      finish_scenario($sformatf("swapoffset%0d", offset), 0);
    end

    $display("%0d pin checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("dist_tb: PASS");
    end else begin
      $display("dist_tb: FAIL");
    end
    $finish;
  end

endmodule
