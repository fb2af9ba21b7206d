// Block distributor

module cdpd_distributor #(
  parameter int NUM_ENGINES = 8,
  parameter int LOCK_DELAY  = 160
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // pulse shaper
  input  logic                          shaper_valid,
  input  logic [239:0]                  shaper_data,

  // engine state
  input  logic [NUM_ENGINES-1:0]        engine_enable,
  input  logic [NUM_ENGINES-1:0]        engine_ready,
  input  logic [NUM_ENGINES-1:0]        bist_request,

  // coefficient write
  input  logic                          coef_we_in,
  input  logic [5:0]                    coef_addr_in,
  input  logic                          coef_half_in,
  input  logic [31:0]                   coef_data_in,

  // table swap
  input  logic                          swap_arm,
  input  logic [31:0]                   swap_index,
  output logic                          swap_pending,
  output logic                          swap_taken,
  output logic [31:0]                   swap_block,
  output logic                          active_table,
  output logic                          old_table_busy,

  // counters
  output logic [31:0]                   block_index,
  output logic [1:0]                    drop_events,
  output logic                          overrun_event,

  // engine ports
  output logic [NUM_ENGINES-1:0][239:0] blk_data,
  output logic [NUM_ENGINES-1:0]        blk_load,
  output logic [NUM_ENGINES-1:0][2:0]   blk_beat,
  output logic [NUM_ENGINES-1:0]        blk_first,
  output logic [NUM_ENGINES-1:0]        blk_table,
  output logic [NUM_ENGINES-1:0]        blk_abort,
  output logic [NUM_ENGINES-1:0]        park,
  output logic [NUM_ENGINES-1:0]        bist_start,
  output logic [(NUM_ENGINES+1)/2-1:0]        coef_we,
  output logic [(NUM_ENGINES+1)/2-1:0][5:0]   coef_addr,
  output logic [(NUM_ENGINES+1)/2-1:0]        coef_half,
  output logic [(NUM_ENGINES+1)/2-1:0][31:0]  coef_data
);

  localparam int N           = NUM_ENGINES;
  localparam int PAIRS       = (NUM_ENGINES + 1) / 2;
  localparam int LOCK_WIDTH  = $clog2(LOCK_DELAY + 1);
  localparam int BANK_HOLD   = 40;
  localparam int COMMIT_GAP  = 32;
  localparam int PARK_IDLE   = 64;
  // Cycles from an abort decision until blk_ready shows the freed bank
  localparam int ABORT_HOLD  = 7;

  // Input and spine registers
  logic                  in_valid;
  logic [239:0]          in_data;
  logic                  beat;
  logic [239:0]          beat_data;
  logic                  beat_clk;

  // Framing
  logic [1:0]            phase;
  logic                  fresh;
  logic                  first_beat;
  logic [31:0]           next_block;
  logic                  frame_clk;

  // Open blocks: cur receives beats 0 to 3, prev receives beats 4 and 5
  logic                  cur_dealt;
  logic [N-1:0]          cur_engine;
  logic                  cur_table;
  logic                  prev_dealt;
  logic [N-1:0]          prev_engine;
  logic                  prev_table;
  logic                  slot_clk;

  // Engine bookkeeping
  logic [N-1:0]          ready_q;
  logic [N-1:0][5:0]     age_last;
  logic [N-1:0][5:0]     age_prev;
  logic [N-1:0][2:0]     abort_hold;
  logic [N-1:0]          never;
  logic [N-1:0][N-1:0]   older;
  logic [N-1:0][N-1:0]   older_next;
  logic [N-1:0]          last_dealt;
  logic [N-1:0]          recent;
  logic [N-1:0]          two_held;
  logic [N-1:0]          loading;
  logic [N-1:0]          qualified;
  logic [N-1:0][N-1:0]   preferred;
  logic [N-1:0]          winner;
  logic                  order_clk;

  // Decisions of this cycle
  logic                  deal;
  logic                  drop;
  logic                  prev_last_beat;
  logic                  cancel;
  logic                  commit;
  logic [N-1:0]          commit_engine;
  logic [6:0]            idle;
  logic                  idle_long;
  logic                  abort_prev;
  logic                  abort_cur;
  logic [N-1:0]          cur_select;
  logic [N-1:0]          prev_select;
  logic [2:0]            cur_beat;
  logic [2:0]            prev_beat;
  logic                  cur_beat_table;
  logic                  prev_beat_table;
  logic [N-1:0]          load_next;
  logic [N-1:0][2:0]     beat_next;
  logic [N-1:0]          first_next;
  logic [N-1:0]          table_next;
  logic [N-1:0]          abort_next;

  // Swap and lock
  logic                  swap_due;
  logic                  swap_now;
  logic                  table_new;
  logic [31:0]           swap_distance;
  logic [31:0]           swap_index_q;
  logic                  swap_arm_q;
  logic [LOCK_WIDTH-1:0] commit_timer;
  logic [LOCK_WIDTH-1:0] lock_timer;
  logic                  lock_wait;

  // Spine and fan-out registers
  logic [239:0]          spine_data;
  logic                  spine_clk;
  logic [N-1:0]          spine_load;
  logic [N-1:0][2:0]     spine_beat;
  logic [N-1:0]          spine_first;
  logic [N-1:0]          spine_table;
  logic [N-1:0]          spine_abort;
  logic [N-1:0]          spine_park;
  logic [N-1:0]          spine_bist;
  logic                  control_clk;
  logic                  control_active;

  // Register the input beat at the port
  // These registers run on the free clock and take the pins every cycle, since beat_data
  // takes only a valid beat from them. Clock gates here, enabled from shaper_valid, sat on
  // the port paths about 100 ps ahead of the registers' mean arrival.
  always_ff @(posedge clk) begin
    in_data <= shaper_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      beat     <= 1'b0;
    end else begin
      in_valid <= shaper_valid;
      beat     <= in_valid;
    end
  end

  // Carry the beat to the spine
  cdpd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  // Frame the stream: beat c is beat (c + 2) mod 4 of block (c + 2) div 4
  assign first_beat = beat && (phase == 2'd0 || fresh);

  cdpd_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (beat || rst),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      phase      <= 2'd2;
      fresh      <= 1'b1;
      next_block <= '0;
    end else begin
      phase <= phase + 2'd1;
      fresh <= 1'b0;
      if (first_beat) begin
        next_block <= next_block + 32'd1;
      end
    end
  end

  assign block_index = next_block;

  // Qualify engines for a new block. The engine pins see a decision three edges
  // later and blk_ready returns one edge after that, so the 40-cycle bank hold
  // covers an engine that frees its bank up to 36 cycles after the beat 5 edge.
  // A bank freed by an abort counts as free at once, for the same reason.
  for (genvar e = 0; e < N; e++) begin : g_qualify
    assign recent[e]    = age_last[e] < 6'(COMMIT_GAP);
    assign two_held[e]  = age_prev[e] < 6'(BANK_HOLD);
    assign loading[e]   = (cur_dealt && cur_engine[e]) || (prev_dealt && prev_engine[e]);
    assign qualified[e] = engine_enable[e]
                       && (ready_q[e] || abort_hold[e] != 3'd0)
                       && !loading[e]
                       && !two_held[e];
  end

  // Prefer the engine whose last commit lies furthest back; engines that never
  // committed tie, and ties go round from the engine dealt last
  for (genvar a = 0; a < N; a++) begin : g_prefer_row
    for (genvar b = 0; b < N; b++) begin : g_prefer_column
      if (a == b) begin : g_self
        assign preferred[a][b] = 1'b1;
      end else begin : g_pair
        logic after_last;

        always_comb begin
          after_last = 1'b0;
          for (int l = 0; l < N; l++) begin
            if (((l - b + N) % N) < ((a - b + N) % N)) begin
              after_last = after_last | last_dealt[l];
            end
          end
        end

        assign preferred[a][b] = (never[a] && !never[b])
                              || (!never[a] && !never[b] && older[a][b])
                              || (never[a] && never[b] && after_last);
      end
    end
  end

  for (genvar a = 0; a < N; a++) begin : g_winner
    logic [N-1:0] beaten;

    for (genvar b = 0; b < N; b++) begin : g_rival
      assign beaten[b] = qualified[b] && !preferred[a][b];
    end

    assign winner[a] = qualified[a] && !(|beaten);
  end

  assign deal = first_beat && (|winner);
  assign drop = first_beat && !(|winner);

  // Commit or cancel the previous block at its beat 5
  assign prev_last_beat = beat && phase == 2'd1 && prev_dealt;
  assign cancel         = prev_last_beat && (|(prev_engine & recent));
  assign commit         = prev_last_beat && !cancel;
  assign commit_engine  = commit ? prev_engine : '0;

  // Abort an incomplete block of a disabled engine after a long gap
  assign idle_long  = idle == 7'(PARK_IDLE) && !beat;
  assign abort_prev = idle_long && prev_dealt && (|(prev_engine & ~engine_enable));
  assign abort_cur  = idle_long && cur_dealt && (|(cur_engine & ~engine_enable));

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 7'(PARK_IDLE);
    end else if (beat) begin
      idle <= 7'd1;
    end else if (idle != 7'(PARK_IDLE)) begin
      idle <= idle + 7'd1;
    end
  end

  // Choose the table of a new block
  assign swap_now  = first_beat && swap_due;
  assign table_new = active_table ^ swap_now;

  // Route this beat to the engines of the open blocks
  always_comb begin
    cur_select      = '0;
    prev_select     = '0;
    cur_beat        = {1'b0, phase};
    prev_beat       = 3'd5;
    cur_beat_table  = cur_table;
    prev_beat_table = prev_table;
    if (beat) begin
      case (phase)
        2'd0: begin
          cur_select      = deal ? winner : '0;
          cur_beat_table  = table_new;
          prev_select     = cur_dealt ? cur_engine : '0;
          prev_beat       = 3'd4;
          prev_beat_table = cur_table;
        end
        2'd1: begin
          cur_select  = cur_dealt ? cur_engine : '0;
          prev_select = commit ? prev_engine : '0;
        end
        2'd2: begin
          if (fresh) begin
            cur_select     = deal ? winner : '0;
            cur_beat_table = table_new;
          end else begin
            cur_select = cur_dealt ? cur_engine : '0;
          end
        end
        default: begin
          cur_select = cur_dealt ? cur_engine : '0;
        end
      endcase
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_route
    assign load_next[e]  = cur_select[e] || prev_select[e];
    assign beat_next[e]  = cur_select[e] ? cur_beat : prev_beat;
    assign first_next[e] = cur_select[e] && fresh;
    assign table_next[e] = cur_select[e] ? cur_beat_table : prev_beat_table;
    assign abort_next[e] = ((cancel || abort_prev) && prev_engine[e]) || (abort_cur && cur_engine[e]);
  end

  // Track the open blocks
  cdpd_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (beat || abort_prev || abort_cur || rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      cur_dealt   <= 1'b0;
      cur_engine  <= '0;
      cur_table   <= 1'b0;
      prev_dealt  <= 1'b0;
      prev_engine <= '0;
      prev_table  <= 1'b0;
    end else begin
      if (first_beat) begin
        cur_dealt  <= deal;
        cur_engine <= winner;
        cur_table  <= table_new;
      end else if (abort_cur) begin
        cur_dealt <= 1'b0;
      end
      if (beat && phase == 2'd0 && !fresh) begin
        prev_dealt  <= cur_dealt;
        prev_engine <= cur_engine;
        prev_table  <= cur_table;
      end else if ((beat && phase == 2'd1) || abort_prev) begin
        prev_dealt <= 1'b0;
      end
    end
  end

  // Age of the last two commits of every engine, and the commit order
  for (genvar e = 0; e < N; e++) begin : g_age
    logic age_clk;

    cdpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (commit_engine[e] || age_last[e] != 6'd63 || age_prev[e] != 6'd63
                  || abort_next[e] || abort_hold[e] != 3'd0 || rst),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (rst) begin
        age_last[e]   <= 6'd63;
        age_prev[e]   <= 6'd63;
        abort_hold[e] <= 3'd0;
      end else begin
        if (commit_engine[e]) begin
          age_last[e] <= 6'd1;
          age_prev[e] <= (age_last[e] == 6'd63) ? 6'd63 : age_last[e] + 6'd1;
        end else begin
          if (age_last[e] != 6'd63) begin
            age_last[e] <= age_last[e] + 6'd1;
          end
          if (age_prev[e] != 6'd63) begin
            age_prev[e] <= age_prev[e] + 6'd1;
          end
        end
        if (abort_next[e]) begin
          abort_hold[e] <= 3'(ABORT_HOLD);
        end else if (abort_hold[e] != 3'd0) begin
          abort_hold[e] <= abort_hold[e] - 3'd1;
        end
      end
    end
  end

  cdpd_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (commit || deal || rst),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // A commit makes its engine the newest: it is older than no engine, and every other engine is older
  for (genvar a = 0; a < N; a++) begin : g_order_row
    for (genvar b = 0; b < N; b++) begin : g_order_column
      assign older_next[a][b] = !commit_engine[a] && (commit_engine[b] || older[a][b]);
    end
  end

  always_ff @(posedge order_clk) begin
    if (rst) begin
      never      <= '1;
      older      <= '0;
      last_dealt <= N'(1) << (N - 1);
    end else begin
      if (deal) begin
        last_dealt <= winner;
      end
      never <= never & ~commit_engine;
      older <= older_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= engine_ready;
    end
  end

  // Arm the swap and take it at the first block at or after the index
  assign swap_distance = next_block - swap_index_q;

  // Take a copy of the swap index beside the block counter. The register file writes the index
  // a cycle after its arm pulse, so the arm waits a cycle here too, and a new pending swap is
  // first compared with its own index, not the one before.
  always_ff @(posedge clk) begin
    swap_index_q <= swap_index;
  end

  // The swap and lock registers run on the free clock. A gate for them took its enable from
  // the lock timers and the register file across the spine, and missed setup at the gate's
  // early clock (runs T9 and T11a).
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_arm_q   <= 1'b0;
      swap_pending <= 1'b0;
      swap_due     <= 1'b0;
      active_table <= 1'b0;
    end else begin
      swap_arm_q <= swap_arm;
      if (swap_arm_q) begin
        swap_pending <= 1'b1;
      end else if (swap_now) begin
        swap_pending <= 1'b0;
      end
      swap_due <= swap_pending && !swap_distance[31] && !swap_now;
      if (swap_now) begin
        active_table <= !active_table;
      end
    end
  end

  // Lock the shadow table until the last block of the old table has read it
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_timer <= '0;
      lock_timer   <= '0;
      lock_wait    <= 1'b0;
    end else begin
      if (commit) begin
        commit_timer <= LOCK_WIDTH'(LOCK_DELAY);
      end else if (commit_timer != '0) begin
        commit_timer <= commit_timer - 1'b1;
      end
      if (swap_now && phase == 2'd0 && !fresh && cur_dealt) begin
        lock_wait <= 1'b1;
      end else if (swap_now) begin
        lock_timer <= commit_timer;
      end else if (lock_wait && commit) begin
        lock_wait  <= 1'b0;
        lock_timer <= LOCK_WIDTH'(LOCK_DELAY);
      end else if (lock_wait && (cancel || abort_prev)) begin
        lock_wait  <= 1'b0;
        lock_timer <= commit_timer;
      end else if (lock_timer != '0) begin
        lock_timer <= lock_timer - 1'b1;
      end
    end
  end

  // Report events to the register file
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_taken    <= 1'b0;
      drop_events   <= 2'd0;
      overrun_event <= 1'b0;
    end else begin
      swap_taken    <= swap_now;
      drop_events   <= (abort_prev && abort_cur) ? 2'd2 : {1'b0, drop || cancel || abort_prev || abort_cur};
      overrun_event <= drop || cancel;
    end
  end

  // Change together with the pending flag, so the lock never opens between them
  assign old_table_busy = lock_wait || lock_timer != '0;

  always_ff @(posedge clk) begin
    if (swap_now) begin
      swap_block <= next_block;
    end
  end

  // Register the beat and the engine controls in the spine
  cdpd_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (beat),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data <= beat_data;
  end

  assign control_active = beat || abort_prev || abort_cur || (|spine_load) || (|spine_abort);

  cdpd_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_active || rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      spine_load  <= '0;
      spine_beat  <= '0;
      spine_first <= '0;
      spine_table <= '0;
      spine_abort <= '0;
    end else begin
      spine_load  <= load_next;
      spine_beat  <= beat_next;
      spine_first <= first_next;
      spine_table <= table_next;
      spine_abort <= abort_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_park <= '1;
      spine_bist <= '0;
    end else begin
      spine_park <= ~engine_enable;
      spine_bist <= bist_request;
    end
  end

  // Register the coefficient write once for each pair of neighbouring engines
  // Each copy stands beside its pair, so that the long wire from the register file ends in a
  // register with the whole cycle, and the engines' coefficient ports see short wires within
  // their input budget. Each copy's own clock gate also keeps synthesis from merging the
  // equal copies, which keep alone does not.
  for (genvar p = 0; p < PAIRS; p++) begin : g_coef
    logic coef_clk;

    cdpd_clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (coef_we_in || coef_we[p] || rst),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    (* keep *) logic        pair_we;
    (* keep *) logic [5:0]  pair_addr;
    (* keep *) logic        pair_half;
    (* keep *) logic [31:0] pair_data;

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        pair_we <= 1'b0;
      end else begin
        pair_we <= coef_we_in;
      end
      pair_addr <= coef_addr_in;
      pair_half <= coef_half_in;
      pair_data <= coef_data_in;
    end

    assign coef_we[p]   = pair_we;
    assign coef_addr[p] = pair_addr;
    assign coef_half[p] = pair_half;
    assign coef_data[p] = pair_data;
  end

  // Fan out to every engine
  for (genvar e = 0; e < N; e++) begin : g_fanout
    logic         data_clk;
    logic         port_clk;
    logic [239:0] data_q;
    logic         load_q;
    logic [2:0]   beat_q;
    logic         first_q;
    logic         table_q;
    logic         abort_q;
    logic         park_q;
    logic         bist_q;

    cdpd_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (spine_load[e]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= spine_data;
    end

    cdpd_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (spine_load[e] || spine_abort[e] || load_q || abort_q || rst),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (rst) begin
        load_q  <= 1'b0;
        beat_q  <= 3'd0;
        first_q <= 1'b0;
        table_q <= 1'b0;
        abort_q <= 1'b0;
      end else begin
        load_q  <= spine_load[e];
        beat_q  <= spine_beat[e];
        first_q <= spine_first[e];
        table_q <= spine_table[e];
        abort_q <= spine_abort[e];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        park_q <= 1'b1;
        bist_q <= 1'b0;
      end else begin
        park_q <= spine_park[e];
        bist_q <= spine_bist[e];
      end
    end

    assign blk_data[e]   = data_q;
    assign blk_load[e]   = load_q;
    assign blk_beat[e]   = beat_q;
    assign blk_first[e]  = first_q;
    assign blk_table[e]  = table_q;
    assign blk_abort[e]  = abort_q;
    assign park[e]       = park_q;
    assign bist_start[e] = bist_q;
  end

endmodule
