// AXI slave and register file unit testbench

module axi_tb #(
  // Start the AXI clock this many core cycles late, so that a run covers either phase
  parameter int AXI_LATE = 0
);

  localparam int N = 8;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CAPABILITY   = 12'h004;
  localparam logic [11:0] A_ENABLE       = 12'h010;
  localparam logic [11:0] A_PARKED       = 12'h014;
  localparam logic [11:0] A_STATUS       = 12'h018;
  localparam logic [11:0] A_DROP         = 12'h01C;
  localparam logic [11:0] A_BLOCK        = 12'h020;
  localparam logic [11:0] A_SWAP_INDEX   = 12'h024;
  localparam logic [11:0] A_SWAP_TAKEN   = 12'h028;
  localparam logic [11:0] A_BIST_START   = 12'h030;
  localparam logic [11:0] A_BIST_STATUS  = 12'h034;
  localparam logic [11:0] A_LOOP_CONTROL = 12'h040;
  localparam logic [11:0] A_LOOP_TARGET  = 12'h044;
  localparam logic [11:0] A_GAIN         = 12'h048;
  localparam logic [11:0] A_BIAS         = 12'h04C;
  localparam logic [11:0] A_MON_LAST     = 12'h050;
  localparam logic [11:0] A_ARCSINE_I    = 12'h100;
  localparam logic [11:0] A_ARCSINE_Q    = 12'h140;
  localparam logic [11:0] A_COEF         = 12'h400;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: the master's AXI clock rises with every other core rising edge, and axi_phase is
  // high in the core cycle that ends on its rising edge
  logic clk       = 1'b0;
  logic axi_aclk  = 1'b0;
  logic axi_phase = 1'b0;

  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #(5 + 10 * AXI_LATE);
    forever begin
      axi_aclk = 1'b1;
      #10;
      axi_aclk = 1'b0;
      #10;
    end
  end

  always @(negedge clk) begin
    axi_phase <= !axi_aclk;
  end

  logic        rst_n;
  logic        axi_aresetn;
  logic        core_request;
  logic        core_request_held;
  logic        core_rst;
  logic        axi_edge_clk;
  logic        axi_request;
  logic        axi_rst;

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        mon_valid;
  logic [11:0] mon_data;

  logic        access_req;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_strobe_full;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        mon_toggle;
  logic [11:0] mon_reading;

  logic [N-1:0] engine_enable;
  logic [N-1:0] bist_request;
  logic [N-1:0] parked;
  logic [N-1:0] bist_done;
  logic [N-1:0] bist_fail;
  logic         regs_coef_we;
  logic [5:0]   regs_coef_addr;
  logic         regs_coef_half;
  logic [31:0]  regs_coef_data;
  logic         swap_arm;
  logic [31:0]  swap_index;
  logic         swap_pending;
  logic         swap_taken;
  logic [31:0]  swap_block;
  logic         active_table;
  logic         old_table_busy;
  logic [31:0]  block_index;
  logic [1:0]   drop_events;
  logic         overrun_event;
  logic         freeze;
  logic [3:0]   bias_shift;
  logic [3:0]   gain_shift;
  logic [9:0]   mon_delay;
  logic [11:0]  mean_target;
  logic [11:0]  ac_target;
  logic         gain_write;
  logic         bias_write;
  logic [9:0]   trim_value;
  logic [11:0]  mon_last;
  logic [9:0]   gain;
  logic [9:0]   bias;
  localparam int TABLE_COPIES = 3;
  logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_i;
  logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_q;

  // Count the table copies whose entry s differs from value at the rail maps' port
  function automatic int table_copies_differing(int s, logic [17:0] value);
    int count = 0;
    for (int c = 0; c < TABLE_COPIES; c++) begin
      if (((s < 16) ? arcsine_i[c][s[3:0]] : arcsine_q[c][s[3:0]]) !== value) begin
        count++;
      end
    end
    return count;
  endfunction

  logic         shaper_valid;
  logic [N-1:0][239:0] blk_data;
  logic [N-1:0] blk_load;
  logic [N-1:0][2:0] blk_beat;
  logic [N-1:0] blk_first;
  logic [N-1:0] blk_table;
  logic [N-1:0] blk_abort;
  logic [N-1:0] park;
  logic [N-1:0] bist_start;
  logic [N/2-1:0]        coef_we;
  logic [N/2-1:0][5:0]   coef_addr;
  logic [N/2-1:0]        coef_half;
  logic [N/2-1:0][31:0]  coef_data;

  // Design under test: the top's control path without the engines
  cdpd_reset_sync #(.EXTRA_STAGES(2)) u_core_reset (
    .clk (clk), .rst_n (rst_n), .request (core_request), .request_held (core_request_held), .rst (core_rst)
  );

  cdpd_clock_gate u_axi_edge_gate (
    .clk (clk), .enable (axi_phase), .scan_en (1'b0), .gated_clk (axi_edge_clk)
  );

  cdpd_reset_sync #(.EXTRA_STAGES(1)) u_axi_reset (
    .clk (axi_edge_clk), .rst_n (axi_aresetn), .request (axi_request), .request_held (), .rst (axi_rst)
  );

  cdpd_axi_slave u_slave (
    .clk (clk), .scan_en (1'b0), .axi_phase (axi_phase), .rst (axi_rst), .rst_request (axi_request),
    .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
    .s_axi_wdata (wdata), .s_axi_wstrb (wstrb), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
    .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (bready),
    .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
    .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (rready),
    .mon_valid (mon_valid), .mon_data_in (mon_data), .mon_toggle (mon_toggle), .mon_data (mon_reading),
    .core_request (core_request_held),
    .access_req (access_req), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_strobe_full (access_strobe_full),
    .access_done (access_done), .access_error (access_error), .access_rdata (access_rdata)
  );

  cdpd_regs #(.NUM_ENGINES(N), .TABLE_COPIES(TABLE_COPIES)) u_regs (
    .clk (clk), .rst (core_rst), .scan_en (1'b0), .reset_request (core_request),
    .access_req (access_req), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_strobe_full (access_strobe_full),
    .access_done (access_done), .access_error (access_error), .access_rdata (access_rdata),
    .engine_enable (engine_enable), .bist_request (bist_request), .engine_parked (parked),
    .engine_bist_done (bist_done), .engine_bist_fail (bist_fail),
    .coef_we (regs_coef_we), .coef_addr (regs_coef_addr), .coef_half (regs_coef_half), .coef_data (regs_coef_data),
    .swap_arm (swap_arm), .swap_index (swap_index), .swap_pending (swap_pending), .swap_taken (swap_taken),
    .swap_block (swap_block), .active_table (active_table), .old_table_busy (old_table_busy),
    .block_index (block_index), .drop_events (drop_events), .overrun_event (overrun_event),
    .freeze (freeze), .bias_shift (bias_shift), .gain_shift (gain_shift), .mon_delay (mon_delay),
    .mean_target (mean_target), .ac_target (ac_target), .gain_write (gain_write), .bias_write (bias_write),
    .trim_value (trim_value), .mon_last (mon_last), .gain (gain), .bias (bias),
    .arcsine_i (arcsine_i), .arcsine_q (arcsine_q)
  );

  cdpd_drive_loop u_loop (
    .clk (clk), .rst (core_rst), .scan_en (1'b0), .axi_rst (axi_rst), .mon_toggle (mon_toggle),
    .mon_data (mon_reading), .dac_valid (1'b0), .freeze (freeze), .bias_shift (bias_shift),
    .gain_shift (gain_shift), .mon_delay (mon_delay), .mean_target (mean_target), .ac_target (ac_target),
    .gain_write (gain_write), .bias_write (bias_write), .trim_value (trim_value), .mon_last (mon_last),
    .gain (gain), .bias (bias), .gain_out (), .bias_term ()
  );

  cdpd_distributor #(.NUM_ENGINES(N), .LOCK_DELAY(100)) u_distributor (
    .clk (clk), .rst (core_rst), .scan_en (1'b0), .shaper_valid (shaper_valid), .shaper_data ('0),
    .engine_enable (engine_enable), .engine_ready ('1), .bist_request (bist_request),
    .coef_we_in (regs_coef_we), .coef_addr_in (regs_coef_addr), .coef_half_in (regs_coef_half),
    .coef_data_in (regs_coef_data), .swap_arm (swap_arm), .swap_index (swap_index),
    .swap_pending (swap_pending), .swap_taken (swap_taken), .swap_block (swap_block),
    .active_table (active_table), .old_table_busy (old_table_busy), .block_index (block_index),
    .drop_events (drop_events), .overrun_event (overrun_event), .blk_data (blk_data), .blk_load (blk_load),
    .blk_beat (blk_beat), .blk_first (blk_first), .blk_table (blk_table), .blk_abort (blk_abort),
    .park (park), .bist_start (bist_start), .coef_we (coef_we), .coef_addr (coef_addr),
    .coef_half (coef_half), .coef_data (coef_data)
  );

  // ---------------------------------------------------------------------------
  // Engine stubs: an engine parks four cycles after park while it loads
  // nothing, and a BIST run takes 60 cycles and fails on engine 2

  int bist_left [N];
  int loads [N];

  always @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (core_rst) begin
        parked[e]    <= 1'b0;
        bist_done[e] <= 1'b0;
        bist_fail[e] <= 1'b0;
        bist_left[e] = 0;
        loads[e]     = 0;
      end else begin
        if (blk_load[e]) loads[e] = 40;
        else if (loads[e] > 0) loads[e]--;
        if (bist_start[e] && parked[e]) begin
          bist_left[e] = 60;
          bist_done[e] <= 1'b0;
        end else if (bist_left[e] > 0) begin
          bist_left[e]--;
          if (bist_left[e] == 0) begin
            bist_done[e] <= 1'b1;
            bist_fail[e] <= (e == 2);
          end
        end
        parked[e] <= park[e] && loads[e] == 0 && bist_left[e] == 0 && !(bist_start[e] && parked[e]);
      end
    end
  end

  // Count coefficient writes that reach the engines
  int          coef_writes;
  logic [5:0]  last_coef_addr;
  logic        last_coef_half;
  logic [31:0] last_coef_data;

  int          coef_copy_errors;

  always @(posedge clk) begin
    if (coef_we[0] === 1'b1) begin
      coef_writes++;
      last_coef_addr <= coef_addr[0];
      last_coef_half <= coef_half[0];
      last_coef_data <= coef_data[0];
    end
  end

  // Check that every engine pair's copy of the write matches the first
  always @(posedge clk) begin
    for (int p = 1; p < N / 2; p++) begin
      if (coef_we[p] !== coef_we[0] || (coef_we[0] === 1'b1 &&
          (coef_addr[p] !== coef_addr[0] || coef_half[p] !== coef_half[0] || coef_data[p] !== coef_data[0]))) begin
        coef_copy_errors++;
      end
    end
  end

  // Stream of input beats on the core clock
  bit stream_on;

  always @(negedge clk) begin
    shaper_valid <= stream_on && ($urandom_range(3) != 0);
  end

  // ---------------------------------------------------------------------------
  // Checks that run all the time

  int errors;
  int accepted_in_reset;
  int outstanding_writes;
  int outstanding_reads;

  // No transfer is accepted while the core logic is in reset
  always @(posedge axi_aclk) begin
    if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
      if (core_rst) begin
        $display("ERROR %0t: transfer accepted while the core is in reset", $time);
        errors++;
      end
      if (core_request) begin
        accepted_in_reset++;
      end
    end
  end

  // Outputs change only at the AXI clock's edges
  int           core_edges = 0;
  logic         phase_last;
  logic [40:0]  outputs;
  logic [40:0]  outputs_last;

  assign outputs = {awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata};

  always @(posedge clk) begin
    if (core_edges > 2 && phase_last === 1'b0 && outputs !== outputs_last) begin
      $display("ERROR %0t: AXI outputs changed at a core edge that is no AXI edge", $time);
      errors++;
    end
    core_edges++;
    phase_last   <= axi_phase;
    outputs_last <= outputs;
  end

  // The AXI reset's timing at the port, counted in AXI edges: the slave is in reset at an edge
  // three edges after one that sampled axi_aresetn low, and takes no new transfer at an edge
  // two after one. A READY that is high at an edge was raised at the edge before, and a
  // response likewise. aresetn_seen[k] is axi_aresetn as sampled k + 1 edges ago.
  int         axi_edges = 0;
  logic [3:0] aresetn_seen;

  // Count the AXI edges from the first that samples axi_aresetn high to the first transfer
  int         release_edge = -1;
  int         first_transfer_gap = -1;
  bit         release_open = 0;

  always @(posedge axi_aclk) begin
    if (axi_aresetn === 1'b1 && aresetn_seen[0] === 1'b0) begin
      release_edge       = axi_edges;
      first_transfer_gap = -1;
      release_open       = 1;
    end else if (release_open && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))) begin
      first_transfer_gap = axi_edges - release_edge;
      release_open       = 0;
    end
  end

  always @(posedge axi_aclk) begin
    if (axi_edges > 4) begin
      if ((awready === 1'b1 || wready === 1'b1 || arready === 1'b1) && aresetn_seen[3:2] !== 2'b11) begin
        $display("ERROR %0t: READY high at an AXI edge after the slave's reset or its request", $time);
        errors++;
      end
      if ((bvalid === 1'b1 || rvalid === 1'b1) && aresetn_seen[3] !== 1'b1) begin
        $display("ERROR %0t: response valid at an AXI edge after the slave's reset", $time);
        errors++;
      end
    end
    axi_edges++;
    aresetn_seen <= {aresetn_seen[2:0], axi_aresetn};
  end

  // No transfer is taken at an AXI edge if the core logic was in reset at it or at the core
  // edge before it. The check runs on the core clock, so that a reset of one core cycle counts.
  // A core edge is an AXI edge when axi_phase was high in the cycle that it ends.
  bit reset_since_axi_edge = 0;

  always @(posedge clk) begin
    if (axi_phase === 1'b1) begin
      if (((awvalid && awready) || (wvalid && wready) || (arvalid && arready))
          && (core_rst === 1'b1 || reset_since_axi_edge)) begin
        $display("ERROR %0t: transfer taken at an AXI edge while the core logic was in reset", $time);
        errors++;
      end
      reset_since_axi_edge = 0;
    end else if (core_rst === 1'b1) begin
      reset_since_axi_edge = 1;
    end
  end

  // Count the register file's performs, the responses and the readings that the drive loop takes
  int          performs = 0;
  int          responses = 0;
  logic [11:0] readings_taken [$];

  always @(posedge clk) begin
    if (u_regs.access === 1'b1) begin
      performs++;
    end
    if (u_loop.reading_event === 1'b1) begin
      readings_taken.push_back(u_loop.reading_q);
    end
  end

  always @(posedge axi_aclk) begin
    if ((bvalid && bready) || (rvalid && rready)) begin
      responses++;
    end
  end

  // The bridge is a level handshake: the slave holds the request until it has seen done, and
  // the register file holds done until the request has dropped. Checked outside resets only.
  bit   bridge_checks = 0;
  logic request_last;
  logic done_last;

  always @(posedge clk) begin
    if (bridge_checks) begin
      if (request_last === 1'b1 && access_req === 1'b0 && done_last !== 1'b1) begin
        $display("ERROR %0t: the slave dropped its request before done", $time);
        errors++;
      end
      if (done_last === 1'b1 && access_done === 1'b0 && request_last !== 1'b0) begin
        $display("ERROR %0t: the register file dropped done while the request was up", $time);
        errors++;
      end
    end
    request_last <= access_req;
    done_last    <= access_done;
  end

  // Follow one access across a core reset, from its start to its response: whether its
  // transfer was taken, whether the core answered it before its reset, and whether it was taken
  // only after the reset. Count the core resets apart.
  bit follow               = 0;
  bit handshake_seen       = 0;
  bit reset_seen           = 0;
  bit done_before_reset    = 0;
  bit accepted_after_reset = 0;
  int core_resets          = 0;
  bit core_rst_last        = 0;

  always @(posedge clk) begin
    if (follow) begin
      if (access_done === 1'b1 && handshake_seen && !reset_seen) begin
        done_before_reset = 1;
      end
      if (axi_phase === 1'b1 && ((awvalid && awready) || (arvalid && arready))) begin
        handshake_seen = 1;
        if (reset_seen) begin
          accepted_after_reset = 1;
        end
      end
      if (core_rst === 1'b1) begin
        reset_seen = 1;
      end
    end
    if (core_rst === 1'b1 && !core_rst_last) begin
      core_resets++;
    end
    core_rst_last = (core_rst === 1'b1);
  end

  // A response only for an access in flight
  always @(posedge axi_aclk) begin
    if (!axi_aresetn || aresetn_seen !== 4'b1111) begin
      // the slave answers until its synchronized reset takes effect
    end else if (bvalid === 1'b1 && outstanding_writes == 0) begin
      $display("ERROR %0t: write response without a write", $time);
      errors++;
    end
    if (!axi_aresetn || aresetn_seen !== 4'b1111) begin
    end else if (rvalid === 1'b1 && outstanding_reads == 0) begin
      $display("ERROR %0t: read response without a read", $time);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master

  bit          axi_abort;
  int          order [$];

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_open;
    bit w_open;
    int wait_cycles;
    @(negedge axi_aclk);
    outstanding_writes++;
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strb;
    wvalid  = 1'b1;
    aw_open = 1;
    w_open  = 1;
    wait_cycles = 0;
    resp = 2'bxx;
    while ((aw_open || w_open) && !axi_abort) begin
      bit aw_now;
      bit w_now;
      aw_now = aw_open && awready;
      w_now  = w_open && wready;
      @(negedge axi_aclk);
      if (aw_now) begin
        awvalid = 1'b0;
        aw_open = 0;
      end
      if (w_now) begin
        wvalid = 1'b0;
        w_open = 0;
      end
      if (++wait_cycles > 2000) begin
        $display("ERROR %0t: write to %03h never accepted", $time, addr);
        errors++;
        break;
      end
    end
    while (!axi_abort && wait_cycles <= 2000) begin
      if (bvalid) begin
        resp = bresp;
        order.push_back(1);
        @(negedge axi_aclk);
        break;
      end
      @(negedge axi_aclk);
      if (++wait_cycles > 2000) begin
        $display("ERROR %0t: write to %03h never answered", $time, addr);
        errors++;
      end
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    outstanding_writes--;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_open;
    int wait_cycles;
    @(negedge axi_aclk);
    outstanding_reads++;
    araddr  = addr;
    arvalid = 1'b1;
    ar_open = 1;
    wait_cycles = 0;
    resp = 2'bxx;
    data = 'x;
    while (ar_open && !axi_abort) begin
      bit ar_now;
      ar_now = arready;
      @(negedge axi_aclk);
      if (ar_now) begin
        arvalid = 1'b0;
        ar_open = 0;
      end
      if (++wait_cycles > 2000) begin
        $display("ERROR %0t: read of %03h never accepted", $time, addr);
        errors++;
        break;
      end
    end
    while (!axi_abort && wait_cycles <= 2000) begin
      if (rvalid) begin
        resp = rresp;
        data = rdata;
        order.push_back(0);
        @(negedge axi_aclk);
        break;
      end
      @(negedge axi_aclk);
      if (++wait_cycles > 2000) begin
        $display("ERROR %0t: read of %03h never answered", $time, addr);
        errors++;
      end
    end
    arvalid = 1'b0;
    outstanding_reads--;
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic [1:0] want, string what);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== want) begin
      $display("ERROR %s: write %03h = %08h answered %b, expected %b", what, addr, data, resp, want);
      errors++;
    end
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, logic [1:0] want_resp, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp || data !== want) begin
      $display("ERROR %s: read %03h = %08h %b, expected %08h %b", what, addr, data, resp, want, want_resp);
      errors++;
    end
  endtask

  task automatic read_value(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) begin
      $display("ERROR: read %03h answered %b", addr, resp);
      errors++;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  logic [17:0] table_model [32];

  function automatic logic [31:0] table_word(logic [17:0] entry);
    return {8'd0, entry[17:10], 6'd0, entry[9:0]};
  endfunction

  task automatic check_defaults(string what);
    read_expect(A_ID, 32'h43445044, OKAY, what);
    read_expect(A_CAPABILITY, {8'd0, 8'd64, 8'd12, 4'd0, 4'(N)}, OKAY, what);
    read_expect(A_ENABLE, 32'd0, OKAY, what);
    read_expect(A_STATUS, 32'd0, OKAY, what);
    read_expect(A_DROP, 32'd0, OKAY, what);
    read_expect(A_SWAP_INDEX, 32'd0, OKAY, what);
    read_expect(A_SWAP_TAKEN, 32'd0, OKAY, what);
    read_expect(A_LOOP_CONTROL, 32'h0100_0441, OKAY, what);
    read_expect(A_LOOP_TARGET, 32'h0200_0800, OKAY, what);
    read_expect(A_GAIN, 32'd256, OKAY, what);
    read_expect(A_BIAS, 32'd0, OKAY, what);
    read_expect(A_MON_LAST, 32'd0, OKAY, what);
  endtask

  task automatic reset_core(int hold);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(hold);
    rst_n = 1'b1;
  endtask

  // Pull rst_n low from just after core edge C0 to just before C2, so that C1 alone samples it
  // low. That is the least that a two-cycle pulse gives when both its edges fall close to a
  // clock edge. C1 is an AXI edge or a core-only edge as asked.
  task automatic reset_core_shortest(bit at_axi_edge);
    do begin
      @(negedge clk);
      #1;
    end while ((axi_phase === 1'b1) == at_axi_edge);
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    @(posedge clk);
    #9.5;
    rst_n = 1'b1;
  endtask

  task automatic reset_axi(int hold);
    @(negedge axi_aclk);
    axi_aresetn = 1'b0;
    axi_abort   = 1;
    repeat (hold) @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    awvalid     = 1'b0;
    wvalid      = 1'b0;
    arvalid     = 1'b0;
    axi_abort   = 0;
  endtask

  int performed;
  int refused;

  initial begin
    logic [31:0] value;
    logic [31:0] block_before;
    logic [31:0] swap_at;
    int          responses_before;
    logic [1:0]  resp;
    errors             = 0;
    accepted_in_reset  = 0;
    outstanding_writes = 0;
    outstanding_reads  = 0;
    coef_writes        = 0;
    coef_copy_errors   = 0;
    performed          = 0;
    refused            = 0;
    axi_abort          = 0;
    stream_on          = 0;
    rst_n              = 1'b0;
    axi_aresetn        = 1'b0;
    awaddr = '0; awvalid = 1'b0; wdata = '0; wstrb = '0; wvalid = 1'b0; bready = 1'b1;
    araddr = '0; arvalid = 1'b0; rready = 1'b1;
    mon_valid = 1'b0; mon_data = '0;
    shaper_valid = 1'b0;
    core_cycles(10);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;

    $display("register defaults, first access right after both resets");
    check_defaults("defaults");
    core_cycles(20);
    read_expect(A_PARKED, 32'h0000_00FF, OKAY, "all engines parked");

    $display("register writes and reads");
    write_expect(A_ENABLE, 32'hFFFF_FF5A, OKAY, "enable");
    read_expect(A_ENABLE, 32'h0000_005A, OKAY, "enable");
    write_expect(A_LOOP_CONTROL, 32'hFFFF_FFFE, OKAY, "loop control");
    read_expect(A_LOOP_CONTROL, 32'h03FF_0FF0, OKAY, "loop control");
    write_expect(A_LOOP_TARGET, 32'h1234_5678, OKAY, "loop target");
    read_expect(A_LOOP_TARGET, 32'h0234_0678, OKAY, "loop target");
    write_expect(A_GAIN, 32'h0000_0155, OKAY, "gain");
    read_expect(A_GAIN, 32'h0000_0155, OKAY, "gain");
    write_expect(A_BIAS, 32'h0000_0301, OKAY, "bias");
    read_expect(A_BIAS, 32'h0000_0301, OKAY, "bias");
    for (int s = 0; s < 32; s++) begin
      table_model[s] = 18'($urandom);
      write_expect((s < 16) ? A_ARCSINE_I + 12'(4 * s) : A_ARCSINE_Q + 12'(4 * (s - 16)),
                   {$urandom_range(255) == 0 ? 8'hFF : 8'h00, table_model[s][17:10], 6'h3F, table_model[s][9:0]},
                   OKAY, "arcsine");
    end
    for (int s = 0; s < 32; s++) begin
      read_expect((s < 16) ? A_ARCSINE_I + 12'(4 * s) : A_ARCSINE_Q + 12'(4 * (s - 16)),
                  table_word(table_model[s]), OKAY, "arcsine");
      if (table_copies_differing(s, table_model[s]) != 0) begin
        $display("ERROR: arcsine entry %0d at the rail map port differs in %0d of %0d table copies",
                 s, table_copies_differing(s, table_model[s]), TABLE_COPIES);
        errors++;
      end
    end

    $display("monitor readings reach MON_LAST");
    for (int i = 0; i < 5; i++) begin
      @(negedge axi_aclk);
      mon_valid = 1'b1;
      mon_data  = 12'($urandom);
      value     = 32'(mon_data);
      @(negedge axi_aclk);
      mon_valid = 1'b0;
      core_cycles(6);
      read_expect(A_MON_LAST, value, OKAY, "monitor");
    end

    $display("SLVERR rules");
    axi_write(A_ENABLE, 32'h0000_00FF, 4'h7, resp);
    if (resp !== SLVERR) begin
      $display("ERROR: partial strobe answered %b", resp);
      errors++;
    end
    read_expect(A_ENABLE, 32'h0000_005A, OKAY, "partial strobe not performed");
    axi_write(A_ARCSINE_I, 32'h0000_0000, 4'h0, resp);
    if (resp !== SLVERR) begin
      $display("ERROR: empty strobe answered %b", resp);
      errors++;
    end
    read_expect(A_ARCSINE_I, table_word(table_model[0]), OKAY, "empty strobe not performed");
    read_expect(12'h008, 32'd0, SLVERR, "unmapped read");
    read_expect(12'h200, 32'd0, SLVERR, "unmapped read");
    read_expect(12'hFFC, 32'd0, SLVERR, "unmapped read");
    write_expect(12'h008, 32'd1, SLVERR, "unmapped write");
    write_expect(12'h800, 32'd1, SLVERR, "unmapped write");
    write_expect(A_ID, 32'd1, SLVERR, "read-only");
    write_expect(A_CAPABILITY, 32'd1, SLVERR, "read-only");
    write_expect(A_PARKED, 32'd1, SLVERR, "read-only");
    write_expect(A_DROP, 32'd1, SLVERR, "read-only");
    write_expect(A_BLOCK, 32'd1, SLVERR, "read-only");
    write_expect(A_SWAP_TAKEN, 32'd1, SLVERR, "read-only");
    write_expect(A_BIST_STATUS, 32'd1, SLVERR, "read-only");
    write_expect(A_MON_LAST, 32'd1, SLVERR, "read-only");
    read_expect(A_BIST_START, 32'd0, SLVERR, "write-only");
    read_expect(A_COEF, 32'd0, SLVERR, "coefficient read");
    read_expect(A_COEF + 12'h0FC, 32'd0, SLVERR, "coefficient read");

    $display("coefficient writes reach the shadow table");
    write_expect(A_COEF + 12'(4 * 37), 32'hCAFE_0123, OKAY, "coefficient");
    core_cycles(4);
    if (coef_writes != 1 || last_coef_addr !== 6'b1_00101 || last_coef_half !== 1'b1 || last_coef_data !== 32'hCAFE_0123) begin
      $display("ERROR: coefficient write %0d at %b half %b data %08h", coef_writes, last_coef_addr, last_coef_half, last_coef_data);
      errors++;
    end
    write_expect(A_COEF + 12'(4 * 5), 32'h0000_4000, OKAY, "coefficient");
    core_cycles(4);
    if (coef_writes != 2 || last_coef_addr !== 6'b1_00101 || last_coef_half !== 1'b0) begin
      $display("ERROR: coefficient write to bin 5 at %b half %b", last_coef_addr, last_coef_half);
      errors++;
    end

    $display("overrun, drop count and block index with the stream running and no engine");
    write_expect(A_ENABLE, 32'd0, OKAY, "enable");
    stream_on = 1;
    core_cycles(400);
    stream_on = 0;
    core_cycles(10);
    read_value(A_BLOCK, block_before);
    read_value(A_DROP, value);
    if (block_before < 60 || value != block_before) begin
      $display("ERROR: %0d blocks, %0d dropped", block_before, value);
      errors++;
    end
    read_expect(A_STATUS, 32'h0000_0001, OKAY, "overrun set");
    write_expect(A_STATUS, 32'h0000_0000, OKAY, "status write of zero");
    read_expect(A_STATUS, 32'h0000_0001, OKAY, "overrun kept");
    write_expect(A_STATUS, 32'h0000_0001, OKAY, "overrun clear");
    read_expect(A_STATUS, 32'h0000_0000, OKAY, "overrun cleared");

    $display("table swap: pending, refusals, taken index, lock");
    write_expect(A_ENABLE, 32'h0000_00FF, OKAY, "enable");
    read_value(A_BLOCK, value);
    write_expect(A_SWAP_INDEX, value + 32'd1000, OKAY, "swap index");
    read_expect(A_STATUS, 32'h0000_0006, OKAY, "swap pending and locked");
    write_expect(A_SWAP_INDEX, value + 32'd2, SLVERR, "swap index while pending");
    read_expect(A_SWAP_INDEX, value + 32'd1000, OKAY, "swap index kept");
    write_expect(A_COEF, 32'h1111_1111, SLVERR, "coefficient while pending");
    stream_on = 1;
    wait (swap_taken === 1'b1);
    core_cycles(2);
    read_expect(A_SWAP_TAKEN, value + 32'd1000, OKAY, "swap taken");
    read_value(A_STATUS, block_before);
    if (block_before[3:1] !== 3'b110) begin
      $display("ERROR: status %08h after the swap, expected table 1 and locked", block_before);
      errors++;
    end
    write_expect(A_COEF, 32'h1111_1111, SLVERR, "coefficient while the old table is read");
    stream_on = 0;
    core_cycles(150);
    read_expect(A_STATUS, 32'h0000_0008, OKAY, "lock released");
    write_expect(A_COEF, 32'h2222_2222, OKAY, "coefficient after the lock");
    core_cycles(4);
    if (last_coef_addr !== 6'b0_00000) begin
      $display("ERROR: coefficient after the swap went to %b, expected table 0", last_coef_addr);
      errors++;
    end
    read_value(A_BLOCK, value);
    write_expect(A_SWAP_INDEX, value - 32'd7, OKAY, "swap index in the past");
    stream_on = 1;
    core_cycles(60);
    stream_on = 0;
    read_value(A_SWAP_TAKEN, block_before);
    if (block_before != value) begin
      $display("ERROR: past index swapped at block %0d, expected the next block %0d", block_before, value);
      errors++;
    end

    $display("back-to-back accesses, each performed once and answered once");
    bridge_checks = 1;
    block_before  = performs;
    responses_before = responses;
    read_value(A_BLOCK, swap_at);
    write_expect(A_SWAP_INDEX, swap_at + 32'd3, OKAY, "swap index, performed once");
    read_value(A_STATUS, value);
    if (value[2:1] !== 2'b11) begin
      $display("ERROR: status %08h after one swap index write, expected pending and locked", value);
      errors++;
    end
    write_expect(A_SWAP_INDEX, swap_at + 32'd4, SLVERR, "swap index while pending");
    read_expect(A_SWAP_INDEX, swap_at + 32'd3, OKAY, "swap index kept");
    fork
      for (int i = 0; i < 8; i++) begin
        write_expect(A_LOOP_TARGET, 32'h0100_0200 + 32'(i), OKAY, "back to back");
      end
      for (int i = 0; i < 8; i++) begin
        read_expect(A_ID, 32'h43445044, OKAY, "back to back");
      end
    join
    if (performs - block_before != 21 || responses - responses_before != 21) begin
      $display("ERROR: 21 accesses, %0d performed by the register file and %0d answered",
               performs - block_before, responses - responses_before);
      errors++;
    end
    stream_on = 1;
    wait (swap_taken === 1'b1);
    stream_on = 0;
    core_cycles(150);
    bridge_checks = 0;

    $display("monitor readings at every AXI edge and every other, each taken once and in order");
    begin
      logic [11:0] sent [$];
      readings_taken.delete();
      @(negedge axi_aclk);
      for (int i = 0; i < 24; i++) begin
        mon_valid = (i < 12) || (i % 2 == 0);
        mon_data  = 12'($urandom);
        if (mon_valid) begin
          sent.push_back(mon_data);
        end
        @(negedge axi_aclk);
      end
      mon_valid = 1'b0;
      core_cycles(10);
      if (readings_taken.size() != sent.size()) begin
        $display("ERROR: %0d readings sent, the drive loop took %0d", sent.size(), readings_taken.size());
        errors++;
      end else begin
        for (int i = 0; i < sent.size(); i++) begin
          if (readings_taken[i] !== sent[i]) begin
            $display("ERROR: reading %0d taken as %03h, sent %03h", i, readings_taken[i], sent[i]);
            errors++;
          end
        end
      end
      read_expect(A_MON_LAST, 32'(sent[$]), OKAY, "last of the readings");
    end

    $display("BIST start rules");
    write_expect(A_ENABLE, 32'h0000_00F0, OKAY, "enable");
    core_cycles(20);
    write_expect(A_BIST_START, 32'h0000_0003, SLVERR, "two engines");
    write_expect(A_BIST_START, 32'h0000_0000, SLVERR, "no engine");
    write_expect(A_BIST_START, 32'h0000_0010, SLVERR, "enabled engine");
    write_expect(A_BIST_START, 32'h0000_0100, SLVERR, "engine out of range");
    write_expect(A_BIST_START, 32'h8000_0000, SLVERR, "engine out of range");
    write_expect(A_BIST_START, 32'h0000_0004, OKAY, "parked engine");
    write_expect(A_ENABLE, 32'h0000_00F4, OKAY, "enable during BIST");
    write_expect(A_BIST_START, 32'h0000_0004, SLVERR, "engine running BIST");
    read_value(A_PARKED, value);
    if (value[2] !== 1'b0 || park[2] !== 1'b1) begin
      $display("ERROR: engine 2 during BIST: parked %b park %b", value[2], park[2]);
      errors++;
    end
    core_cycles(80);
    read_expect(A_BIST_STATUS, 32'h0000_0404, OKAY, "BIST done and failed");
    core_cycles(4);
    if (park[2] !== 1'b0) begin
      $display("ERROR: engine 2 still parked after BIST with its enable set");
      errors++;
    end
    write_expect(A_ENABLE, 32'h0000_0000, OKAY, "enable");
    core_cycles(20);
    write_expect(A_BIST_START, 32'h0000_0001, OKAY, "engine 0");
    core_cycles(80);
    read_expect(A_BIST_STATUS, 32'h0000_0405, OKAY, "BIST engine 0 passed");

    $display("reads and writes waiting together alternate, the write first after reset");
    reset_axi(3);
    order.delete();
    fork
      begin
        write_expect(A_LOOP_TARGET, 32'h0111_0222, OKAY, "together");
        write_expect(A_LOOP_TARGET, 32'h0333_0444, OKAY, "together");
        write_expect(A_LOOP_TARGET, 32'h0555_0666, OKAY, "together");
      end
      begin
        read_expect(A_LOOP_TARGET, 32'h0111_0222, OKAY, "together");
        read_expect(A_LOOP_TARGET, 32'h0333_0444, OKAY, "together");
        read_expect(A_LOOP_TARGET, 32'h0555_0666, OKAY, "together");
      end
    join
    if (order.size() != 6 || order[0] != 1 || order[1] != 0 || order[2] != 1 || order[3] != 0
        || order[4] != 1 || order[5] != 0) begin
      $display("ERROR: response order %p, expected write, read, write, read, write, read", order);
      errors++;
    end

    $display("core reset with an access in flight, swept over the access");
    stream_on = 1;
    for (int offset = 0; offset < 24; offset++) begin
      int          entry;
      logic [17:0] fresh;
      logic [1:0]  write_resp;
      entry = offset % 32;
      fresh = 18'($urandom);
      fork
        axi_write((entry < 16) ? A_ARCSINE_I + 12'(4 * entry) : A_ARCSINE_Q + 12'(4 * (entry - 16)),
                  {8'd0, fresh[17:10], 6'd0, fresh[9:0]}, 4'hF, write_resp);
        begin
          core_cycles(offset);
          reset_core(5);
        end
      join
      // an access in the first cycle after the reset ends
      read_value((entry < 16) ? A_ARCSINE_I + 12'(4 * entry) : A_ARCSINE_Q + 12'(4 * (entry - 16)), value);
      if (write_resp === OKAY) begin
        performed++;
        table_model[entry] = fresh;
      end else if (write_resp === SLVERR) begin
        refused++;
      end else begin
        $display("ERROR: write cut by the core reset at offset %0d answered %b", offset, write_resp);
        errors++;
      end
      if (value !== table_word(table_model[entry])) begin
        $display("ERROR: offset %0d: answer %b but the entry holds %08h, expected %08h",
                 offset, write_resp, value, table_word(table_model[entry]));
        errors++;
      end
    end
    $display("  %0d writes performed, %0d refused, %0d transfers accepted after the reset request",
             performed, refused, accepted_in_reset);
    if (performed == 0 || refused == 0) begin
      $display("ERROR: the sweep did not cover both outcomes");
      errors++;
    end
    stream_on = 0;
    core_cycles(10);
    reset_core(4);
    check_defaults("after core reset");

    $display("core reset with a read in flight");
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] data;
      logic [1:0]  read_resp;
      fork
        axi_read(A_ID, data, read_resp);
        begin
          core_cycles(offset);
          reset_core(3);
        end
      join
      if (!((read_resp === OKAY && data === 32'h43445044) || (read_resp === SLVERR && data === 32'd0))) begin
        $display("ERROR: read cut by the core reset at offset %0d: %08h %b", offset, data, read_resp);
        errors++;
      end
      read_expect(A_CAPABILITY, {8'd0, 8'd64, 8'd12, 4'd0, 4'(N)}, OKAY, "first read after core reset");
    end

    // Each run offers a register write, a read or an arcsine write, whose table keeps its
    // contents through the reset and so shows whether the write was performed.
    $display("shortest core reset, sampled low at one AXI edge or one core-only edge, with an access in flight");
    for (int phase = 0; phase < 2; phase++) begin
      // answered SLVERR, answered by the core before its reset, taken after the reset, done before it
      int outcomes [4];
      outcomes = '{0, 0, 0, 0};
      for (int run = 0; run < 48; run++) begin
        logic [31:0] fresh;
        logic [31:0] data;
        logic [31:0] after;
        logic [1:0]  access_resp;
        logic [1:0]  want_resp;
        logic [11:0] entry_addr;
        int          kind;
        int          entry;
        int          resets_before;
        int          offset;
        kind                 = run / 16;
        offset               = run % 16;
        entry                = 16 + offset;
        entry_addr           = A_ARCSINE_Q + 12'(4 * offset);
        fresh                = (kind == 2) ? table_word(table_model[entry] ^ 18'h2A5A5) : 32'h0100_0300 + 32'(run);
        handshake_seen       = 0;
        reset_seen           = 0;
        done_before_reset    = 0;
        accepted_after_reset = 0;
        resets_before        = core_resets;
        follow               = 1;
        fork
          begin
            case (kind)
              0:       axi_write(A_LOOP_TARGET, fresh, 4'hF, access_resp);
              1:       axi_read(A_ID, data, access_resp);
              default: axi_write(entry_addr, fresh, 4'hF, access_resp);
            endcase
            follow = 0;
          end
          begin
            core_cycles(offset);
            reset_core_shortest(phase == 1);
          end
        join
        // an access in the first cycle after the reset ends
        read_value((kind == 2) ? entry_addr : A_LOOP_TARGET, after);
        if (core_resets != resets_before + 1) begin
          $display("ERROR: phase %0d run %0d: %0d core resets, expected one", phase, run,
                   core_resets - resets_before);
          errors++;
        end

        // OKAY only for an access done before the reset, answered by the core before its reset,
        // or taken after it; performed exactly when answered OKAY
        if (!reset_seen) begin
          outcomes[3]++;
        end else if (accepted_after_reset) begin
          outcomes[2]++;
        end else begin
          outcomes[done_before_reset]++;
        end
        want_resp = (!reset_seen || accepted_after_reset || done_before_reset) ? OKAY : SLVERR;
        if (access_resp !== want_resp) begin
          $display("ERROR: phase %0d run %0d: answered %b, expected %b (reset seen %0d, core answer before it %0d, taken after it %0d)",
                   phase, run, access_resp, want_resp, reset_seen, done_before_reset, accepted_after_reset);
          errors++;
        end
        if (kind == 1 && data !== ((access_resp === OKAY) ? 32'h43445044 : 32'd0)) begin
          $display("ERROR: phase %0d run %0d: read data %08h with %b", phase, run, data, access_resp);
          errors++;
        end
        if (kind == 0 && after !== (accepted_after_reset ? fresh : 32'h0200_0800)) begin
          $display("ERROR: phase %0d run %0d: loop target %08h after the reset", phase, run, after);
          errors++;
        end
        if (kind == 2) begin
          if (access_resp === OKAY) begin
            table_model[entry] = {fresh[23:16], fresh[9:0]};
          end
          if (after !== table_word(table_model[entry])) begin
            $display("ERROR: phase %0d run %0d: arcsine entry %08h after an answer %b, expected %08h",
                     phase, run, after, access_resp, table_word(table_model[entry]));
            errors++;
          end
        end
      end
      $display("  C1 %s: %0d answered SLVERR, %0d answered by the core before its reset, %0d done before the reset, %0d taken after it",
               (phase == 1) ? "an AXI edge" : "a core-only edge", outcomes[0], outcomes[1], outcomes[3], outcomes[2]);
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        $display("ERROR: the sweep did not cover both outcomes");
        errors++;
      end
    end
    check_defaults("after the shortest core reset");

    $display("AXI reset with an access in flight; core settings and traffic carry on");
    stream_on = 1;
    write_expect(A_ENABLE, 32'h0000_00FF, OKAY, "enable");
    write_expect(A_LOOP_TARGET, 32'h0555_0666, OKAY, "loop target");
    for (int offset = 0; offset < 10; offset++) begin
      logic [1:0] write_resp;
      read_value(A_BLOCK, block_before);
      fork
        axi_write(A_LOOP_TARGET, 32'h0777_0888, 4'hF, write_resp);
        begin
          repeat (offset) @(negedge axi_aclk);
          reset_axi(2);
        end
      join
      // an access in the first cycle after the reset ends
      read_value(A_LOOP_TARGET, value);
      if (value !== 32'h0555_0666 && value !== 32'h0777_0888) begin
        $display("ERROR: loop target %08h after an AXI reset", value);
        errors++;
      end
      if (first_transfer_gap != 4) begin
        $display("ERROR: offset %0d: first transfer %0d AXI edges after the release, expected 4",
                 offset, first_transfer_gap);
        errors++;
      end
      write_expect(A_LOOP_TARGET, 32'h0555_0666, OKAY, "loop target");
      read_expect(A_ENABLE, 32'h0000_00FF, OKAY, "enable kept across an AXI reset");
      read_value(A_BLOCK, value);
      if (value <= block_before) begin
        $display("ERROR: traffic stopped across an AXI reset");
        errors++;
      end
    end
    read_value(A_MON_LAST, block_before);
    reset_axi(4);
    core_cycles(10);
    read_expect(A_MON_LAST, block_before, OKAY, "no monitor reading from an AXI reset");

    $display("first write and first read after an AXI reset alone, at the fourth AXI edge after the release");
    for (int hold = 2; hold < 6; hold++) begin
      reset_axi(hold);
      if (hold % 2 == 0) begin
        write_expect(A_LOOP_TARGET, 32'(hold), OKAY, "first write after an AXI reset");
      end else begin
        read_expect(A_LOOP_TARGET, 32'(hold - 1), OKAY, "first read after an AXI reset");
      end
      if (first_transfer_gap != 4) begin
        $display("ERROR: hold %0d: first transfer %0d AXI edges after the release, expected 4",
                 hold, first_transfer_gap);
        errors++;
      end
    end

    // E0 is the first AXI edge that samples axi_aresetn low, R0 the first that samples it high.
    // The master offers the read while the reset is low, which AXI does not allow it, so that
    // the checks above see that no READY rises from E2 until R3.
    $display("a read offered at AXI edge E2 to E5 of an AXI reset is taken at R4");
    for (int k = 2; k < 6; k++) begin
      @(negedge axi_aclk);
      axi_aresetn = 1'b0;
      fork
        begin
          repeat (k - 1) @(negedge axi_aclk);
          read_expect(A_ID, 32'h43445044, OKAY, $sformatf("read offered at E%0d", k));
        end
        begin
          repeat (k + 3) @(negedge axi_aclk);
          axi_aresetn = 1'b1;
        end
      join
      if (first_transfer_gap != 4) begin
        $display("ERROR: read offered at E%0d taken %0d AXI edges after the release, expected 4",
                 k, first_transfer_gap);
        errors++;
      end
    end

    $display("monitor readings at AXI edges E0 to E3 of an AXI reset: E2 and E3 are dropped");
    for (int k = 0; k < 4; k++) begin
      logic [11:0] fresh;
      read_value(A_MON_LAST, block_before);
      fresh = block_before[11:0] ^ 12'h5A5;
      @(negedge axi_aclk);
      axi_aresetn = 1'b0;
      repeat (k) @(negedge axi_aclk);
      mon_valid = 1'b1;
      mon_data  = fresh;
      @(negedge axi_aclk);
      mon_valid = 1'b0;
      repeat (4) @(negedge axi_aclk);
      axi_aresetn = 1'b1;
      core_cycles(10);
      read_expect(A_MON_LAST, (k < 2) ? 32'(fresh) : block_before, OKAY, $sformatf("reading at E%0d", k));
    end
    $display("monitor readings at AXI edges R0 to R4 of an AXI reset: R0 to R2 are dropped");
    for (int k = 0; k < 5; k++) begin
      logic [11:0] fresh;
      read_value(A_MON_LAST, block_before);
      fresh = block_before[11:0] ^ 12'hA5A;
      @(negedge axi_aclk);
      axi_aresetn = 1'b0;
      repeat (3) @(negedge axi_aclk);
      axi_aresetn = 1'b1;
      repeat (k) @(negedge axi_aclk);
      mon_valid = 1'b1;
      mon_data  = fresh;
      @(negedge axi_aclk);
      mon_valid = 1'b0;
      core_cycles(10);
      read_expect(A_MON_LAST, (k >= 3) ? 32'(fresh) : block_before, OKAY, $sformatf("reading at R%0d", k));
    end
    stream_on = 0;

    // Every engine pair's copy of the coefficient write
    if (coef_copy_errors != 0) begin
      $display("ERROR: %0d cycles with a pair's coefficient write differing from the first", coef_copy_errors);
      errors++;
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("axi_tb: PASS");
    end else begin
      $display("axi_tb: FAIL");
    end
    $finish;
  end

endmodule
