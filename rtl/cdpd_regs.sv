// Register file

module cdpd_regs #(
  parameter int NUM_ENGINES = 8,
  // copies of the arcsine tables, each beside the rail maps that read it
  parameter int TABLE_COPIES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   reset_request,

  // access from the AXI slave
  input  logic                   access_req,
  input  logic                   access_write,
  input  logic [11:0]            access_addr,
  input  logic [31:0]            access_wdata,
  input  logic                   access_strobe_full,
  output logic                   access_done,
  output logic                   access_error,
  output logic [31:0]            access_rdata,

  // engines
  output logic [NUM_ENGINES-1:0] engine_enable,
  output logic [NUM_ENGINES-1:0] bist_request,
  input  logic [NUM_ENGINES-1:0] engine_parked,
  input  logic [NUM_ENGINES-1:0] engine_bist_done,
  input  logic [NUM_ENGINES-1:0] engine_bist_fail,

  // coefficient write
  output logic                   coef_we,
  output logic [5:0]             coef_addr,
  output logic                   coef_half,
  output logic [31:0]            coef_data,

  // distributor
  output logic                   swap_arm,
  output logic [31:0]            swap_index,
  input  logic                   swap_pending,
  input  logic                   swap_taken,
  input  logic [31:0]            swap_block,
  input  logic                   active_table,
  input  logic                   old_table_busy,
  input  logic [31:0]            block_index,
  input  logic [1:0]             drop_events,
  input  logic                   overrun_event,

  // drive loop
  output logic                   freeze,
  output logic [3:0]             bias_shift,
  output logic [3:0]             gain_shift,
  output logic [9:0]             mon_delay,
  output logic [11:0]            mean_target,
  output logic [11:0]            ac_target,
  output logic                   gain_write,
  output logic                   bias_write,
  output logic [9:0]             trim_value,
  input  logic [11:0]            mon_last,
  input  logic [9:0]             gain,
  input  logic [9:0]             bias,

  // arcsine segment tables, {slope, base} per segment, one set for each copy
  output logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_i,
  output logic [TABLE_COPIES-1:0][15:0][17:0] arcsine_q
);

  localparam int N = NUM_ENGINES;

  typedef enum logic [4:0] {
    REG_NONE,
    REG_ID,
    REG_CAPABILITY,
    REG_ENABLE,
    REG_PARKED,
    REG_STATUS,
    REG_DROP,
    REG_BLOCK,
    REG_SWAP_INDEX,
    REG_SWAP_TAKEN,
    REG_BIST_START,
    REG_BIST_STATUS,
    REG_LOOP_CONTROL,
    REG_LOOP_TARGET,
    REG_GAIN,
    REG_BIAS,
    REG_MON,
    REG_ARCSINE,
    REG_COEF
  } register_t;

  localparam logic [31:0] ID_VALUE         = 32'h43445044;
  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'd64, 8'd12, 4'd0, 4'(N)};

  // Access pipeline
  logic              req_q;
  logic              cmd_write;
  (* keep *) logic [11:0] cmd_addr;
  logic [31:0]       cmd_wdata;
  logic              cmd_strobe_full;
  logic              cmd_clk;
  logic              request_stale;
  logic              start;
  logic              access;
  register_t         access_reg;
  logic [17:0]       arcsine_read;
  // Each table (I and Q) reads its own 16 entries into a partial read beside it, with its own
  // copy of the index, and the answer picks the table. One 32:1 read from a single index
  // register into the register file missed setup by 460 ps on the global routes of run T24,
  // with the two tables 120 um apart. keep stops synthesis from merging the copies with each
  // other and with the command register.
  (* keep *) logic [3:0] arcsine_select_i;
  (* keep *) logic [3:0] arcsine_select_q;
  logic              arcsine_select_table;
  logic [17:0]       arcsine_read_i;
  logic [17:0]       arcsine_read_q;
  logic              arcsine_read_table;
  logic              decode_clk;
  register_t         decoded;
  logic              locked;
  logic              bist_one_hot;
  logic              bist_allowed;
  logic              refused;
  logic              writing;
  logic [31:0]       read_value;
  logic              response_clk;

  // Write pulses
  logic              write_enable_reg;
  logic              write_status;
  logic              write_swap;
  logic              write_loop_control;
  logic              write_loop_target;
  logic              write_arcsine;
  logic              write_clk;

  // Arcsine write beside the tables
  logic              arcsine_clk;
  logic [4:0]        arcsine_index;
  logic [17:0]       arcsine_data;

  // Registers
  logic [N-1:0]      mask;
  logic              overrun;
  logic [31:0]       drop_count;
  logic [32:0]       drop_count_sum;
  logic [31:0]       swap_taken_block;
  logic [N-1:0]      parked_q;
  logic [N-1:0]      bist_done_q;
  logic [N-1:0]      bist_fail_q;
  logic [N-1:0]      bist_running;
  logic [N-1:0]      bist_done_low;
  logic              mask_clk;
  logic              status_clk;
  logic              swap_clk;
  logic              loop_clk;
  logic              bist_clk;
  logic              coef_clk;

  // Take the request level and hold its command
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= access_req;
    end
  end

  cdpd_clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (access_req),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write       <= access_write;
    cmd_addr        <= access_addr;
    arcsine_select_i     <= access_addr[5:2];
    arcsine_select_q     <= access_addr[5:2];
    arcsine_select_table <= access_addr[6];
    cmd_wdata       <= access_wdata;
    cmd_strobe_full <= access_strobe_full;
  end

  // Take no request that was up during a core reset until it has dropped
  // The slave answers such a request with SLVERR, so an access cut off by the reset never lands
  // after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_stale <= 1'b1;
    end else if (!access_req) begin
      request_stale <= 1'b0;
    end
  end

  // Start once per request, and never while a core reset is on its way
  assign start = req_q && !request_stale && !access_done && !access && !reset_request;

  always_comb begin
    decoded = REG_NONE;
    case (cmd_addr[11:2])
      10'h000: decoded = REG_ID;
      10'h001: decoded = REG_CAPABILITY;
      10'h004: decoded = REG_ENABLE;
      10'h005: decoded = REG_PARKED;
      10'h006: decoded = REG_STATUS;
      10'h007: decoded = REG_DROP;
      10'h008: decoded = REG_BLOCK;
      10'h009: decoded = REG_SWAP_INDEX;
      10'h00A: decoded = REG_SWAP_TAKEN;
      10'h00C: decoded = REG_BIST_START;
      10'h00D: decoded = REG_BIST_STATUS;
      10'h010: decoded = REG_LOOP_CONTROL;
      10'h011: decoded = REG_LOOP_TARGET;
      10'h012: decoded = REG_GAIN;
      10'h013: decoded = REG_BIAS;
      10'h014: decoded = REG_MON;
      default: begin
        if (cmd_addr[11:7] == 5'b00010) begin
          decoded = REG_ARCSINE;
        end else if (cmd_addr[11:8] == 4'b0100) begin
          decoded = REG_COEF;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= start;
    end
  end

  // Decode the address and read the table entry in the first cycle
  cdpd_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    access_reg   <= decoded;
    arcsine_read_i     <= arcsine_i[READ_COPY][arcsine_select_i];
    arcsine_read_q     <= arcsine_q[READ_COPY][arcsine_select_q];
    arcsine_read_table <= arcsine_select_table;
  end

  assign arcsine_read = arcsine_read_table ? arcsine_read_q : arcsine_read_i;

  // Check the access against the register state in the second cycle
  assign locked       = swap_pending || old_table_busy;
  assign bist_one_hot = (cmd_wdata[N-1:0] != '0) && ((cmd_wdata[N-1:0] & (cmd_wdata[N-1:0] - 1'b1)) == '0);
  assign bist_allowed = bist_one_hot && (cmd_wdata[31:N] == '0)
                     && (|(cmd_wdata[N-1:0] & ~mask & parked_q & ~bist_running));

  always_comb begin
    refused = 1'b0;
    if (cmd_write) begin
      case (access_reg)
        REG_ENABLE, REG_STATUS, REG_LOOP_CONTROL, REG_LOOP_TARGET,
        REG_GAIN, REG_BIAS, REG_ARCSINE: refused = 1'b0;
        REG_SWAP_INDEX: refused = swap_pending;
        REG_BIST_START: refused = !bist_allowed;
        REG_COEF:       refused = locked;
        default:        refused = 1'b1;
      endcase
      if (!cmd_strobe_full) begin
        refused = 1'b1;
      end
    end else begin
      case (access_reg)
        REG_NONE, REG_BIST_START, REG_COEF: refused = 1'b1;
        default:                            refused = 1'b0;
      endcase
    end
  end

  assign writing = access && cmd_write && !refused;

  always_comb begin
    read_value = '0;
    case (access_reg)
      REG_ID:           read_value = ID_VALUE;
      REG_CAPABILITY:   read_value = CAPABILITY_VALUE;
      REG_ENABLE:       read_value[N-1:0] = mask;
      REG_PARKED:       read_value[N-1:0] = parked_q;
      REG_STATUS:       read_value[3:0] = {active_table, locked, swap_pending, overrun};
      REG_DROP:         read_value = drop_count;
      REG_BLOCK:        read_value = block_index;
      REG_SWAP_INDEX:   read_value = swap_index;
      REG_SWAP_TAKEN:   read_value = swap_taken_block;
      REG_BIST_STATUS:  read_value[15:0] = {8'(bist_fail_q), 8'(bist_done_q)};
      REG_LOOP_CONTROL: read_value = {6'd0, mon_delay, 4'd0, gain_shift, bias_shift, 3'd0, freeze};
      REG_LOOP_TARGET:  read_value = {4'd0, ac_target, 4'd0, mean_target};
      REG_GAIN:         read_value[9:0] = gain;
      REG_BIAS:         read_value[9:0] = bias;
      REG_MON:          read_value[11:0] = mon_last;
      REG_ARCSINE:      read_value = {8'd0, arcsine_read[17:10], 6'd0, arcsine_read[9:0]};
      default:          read_value = '0;
    endcase
  end

  // Answer in the second cycle; a request dropped meanwhile gets no answer
  cdpd_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    access_error <= refused;
    access_rdata <= (cmd_write || refused) ? 32'd0 : read_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else if (access && req_q) begin
      access_done <= 1'b1;
    end else if (!req_q) begin
      access_done <= 1'b0;
    end
  end

  // Register the write pulses
  cdpd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access || write_enable_reg || write_status || write_swap || write_loop_control
                || write_loop_target || write_arcsine || gain_write || bias_write
                || (|bist_request) || coef_we || rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_enable_reg   <= 1'b0;
      write_status       <= 1'b0;
      write_swap         <= 1'b0;
      write_loop_control <= 1'b0;
      write_loop_target  <= 1'b0;
      write_arcsine      <= 1'b0;
      gain_write         <= 1'b0;
      bias_write         <= 1'b0;
      bist_request       <= '0;
      coef_we            <= 1'b0;
    end else begin
      write_enable_reg   <= writing && access_reg == REG_ENABLE;
      write_status       <= writing && access_reg == REG_STATUS && cmd_wdata[0];
      write_swap         <= writing && access_reg == REG_SWAP_INDEX;
      write_loop_control <= writing && access_reg == REG_LOOP_CONTROL;
      write_loop_target  <= writing && access_reg == REG_LOOP_TARGET;
      write_arcsine      <= writing && access_reg == REG_ARCSINE;
      gain_write         <= writing && access_reg == REG_GAIN;
      bias_write         <= writing && access_reg == REG_BIAS;
      bist_request       <= (writing && access_reg == REG_BIST_START) ? cmd_wdata[N-1:0] : '0;
      coef_we            <= writing && access_reg == REG_COEF;
    end
  end

  assign swap_arm   = write_swap;
  assign trim_value = cmd_wdata[9:0];

  // Coefficient write into the shadow table of every engine
  cdpd_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (access && access_reg == REG_COEF),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_addr <= {!active_table, cmd_addr[6:2]};
    coef_half <= cmd_addr[7];
    coef_data <= cmd_wdata;
  end

  // Register the arcsine write's index and data, in step with write_arcsine
  cdpd_clock_gate u_arcsine_gate (
    .clk       (clk),
    .enable    (access && access_reg == REG_ARCSINE),
    .scan_en   (scan_en),
    .gated_clk (arcsine_clk)
  );

  always_ff @(posedge arcsine_clk) begin
    arcsine_index <= cmd_addr[6:2];
    arcsine_data  <= {cmd_wdata[23:16], cmd_wdata[9:0]};
  end

  // Engine enable mask
  cdpd_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (write_enable_reg || rst),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      mask <= '0;
    end else begin
      mask <= cmd_wdata[N-1:0];
    end
  end

  // Keep an engine parked from its BIST start until it reports done
  cdpd_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    ((|bist_request) || (|bist_running) || rst),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      bist_running  <= '0;
      bist_done_low <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (bist_request[e]) begin
          bist_running[e]  <= 1'b1;
          bist_done_low[e] <= 1'b0;
        end else if (bist_running[e]) begin
          if (!bist_done_q[e]) begin
            bist_done_low[e] <= 1'b1;
          end else if (bist_done_low[e]) begin
            bist_running[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_enable <= '0;
    end else begin
      engine_enable <= mask & ~bist_running;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_q    <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      parked_q    <= engine_parked;
      bist_done_q <= engine_bist_done;
      bist_fail_q <= engine_bist_fail;
    end
  end

  // Overrun flag, drop counter and swap record
  assign drop_count_sum = {1'b0, drop_count} + {31'd0, drop_events};

  cdpd_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (overrun_event || write_status || drop_events != 2'd0 || swap_taken || rst),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      overrun          <= 1'b0;
      drop_count       <= '0;
      swap_taken_block <= '0;
    end else begin
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (write_status) begin
        overrun <= 1'b0;
      end
      if (drop_count_sum[32]) begin
        drop_count <= '1;
      end else begin
        drop_count <= drop_count_sum[31:0];
      end
      if (swap_taken) begin
        swap_taken_block <= swap_block;
      end
    end
  end

  // Swap index
  cdpd_clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (write_swap || rst),
    .scan_en   (scan_en),
    .gated_clk (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (rst) begin
      swap_index <= '0;
    end else begin
      swap_index <= cmd_wdata;
    end
  end

  // Loop settings
  cdpd_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (write_loop_control || write_loop_target || rst),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      freeze      <= 1'b1;
      bias_shift  <= 4'd4;
      gain_shift  <= 4'd4;
      mon_delay   <= 10'd256;
      mean_target <= 12'd2048;
      ac_target   <= 12'd512;
    end else begin
      if (write_loop_control) begin
        freeze     <= cmd_wdata[0];
        bias_shift <= cmd_wdata[7:4];
        gain_shift <= cmd_wdata[11:8];
        mon_delay  <= cmd_wdata[25:16];
      end
      if (write_loop_target) begin
        mean_target <= cmd_wdata[11:0];
        ac_target   <= cmd_wdata[27:16];
      end
    end
  end

  // The arcsine tables, in TABLE_COPIES copies of all 32 entries along the band
  // One copy of each table fed all 24 rail maps, whose 16:1 segment reads then gathered around
  // it: T26's first global routes overflowed by 5,768 there, in the band's middle, where T24's
  // tables had stood 120 um apart and overflowed by 30. Each copy serves the rail maps of
  // 12 / TABLE_COPIES neighbouring pairs, and the read-back reads the middle copy. Every copy
  // takes every write, in the same cycle.
  localparam int READ_COPY = TABLE_COPIES / 2;

  for (genvar c = 0; c < TABLE_COPIES; c++) begin : g_table
    // Register the arcsine write again beside each copy. The entry gates' clocks arrive early,
    // and their enables from the write registers missed setup (run T11a). keep stops synthesis
    // from merging the copies.
    (* keep *) logic        table_write;
    (* keep *) logic [4:0]  table_index;
    (* keep *) logic [17:0] table_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        table_write <= 1'b0;
      end else begin
        table_write <= write_arcsine;
      end
    end

    always_ff @(posedge clk) begin
      table_index <= arcsine_index;
      table_data  <= arcsine_data;
    end

    // Arcsine tables are flops without reset; firmware writes them before use
    for (genvar s = 0; s < 32; s++) begin : g_arcsine
      logic        entry_clk;
      logic [17:0] entry;

      cdpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (table_write && table_index == 5'(s)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= table_data;
      end

      if (s < 16) begin : g_i
        assign arcsine_i[c][s] = entry;
      end else begin : g_q
        assign arcsine_q[c][s - 16] = entry;
      end
    end
  end

endmodule
