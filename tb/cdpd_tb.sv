// Camborne-CDPD top-level testbench

`timescale 1ns / 1ps

module cdpd_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_ENGINE_ENABLE = 12'h010;
  localparam logic [11:0] REG_ENGINE_PARKED = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT = 12'h01C;
  localparam logic [11:0] REG_BLOCK_INDEX = 12'h020;
  localparam logic [11:0] REG_SWAP_INDEX = 12'h024;
  localparam logic [11:0] REG_SWAP_TAKEN = 12'h028;
  localparam logic [11:0] REG_BIST_START = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS = 12'h034;
  localparam logic [11:0] REG_LOOP_CONTROL = 12'h040;
  localparam logic [11:0] REG_LOOP_TARGET = 12'h044;
  localparam logic [11:0] REG_GAIN_TRIM = 12'h048;
  localparam logic [11:0] REG_BIAS_TRIM = 12'h04C;
  localparam logic [11:0] REG_MON_LAST = 12'h050;
  localparam logic [11:0] REG_ARCSINE_I = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4344_5044;
  localparam logic [31:0] LOOP_CONTROL_RESET = 32'h0100_0441;
  localparam logic [31:0] LOOP_TARGET_RESET = 32'h0200_0800;
  localparam logic [191:0] IDLE_CODE = {24{8'h80}};

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int AXI_TIMEOUT = 500;
  localparam int FLUSH_CYCLES = 400;
  localparam int MAX_ERRORS = 20;

  // Output checker modes
  localparam int OUT_OFF = 0;
  localparam int OUT_CHECK = 1;
  localparam int OUT_QUIET = 2;

  // Clocks
  // Inputs change only at falling core edges and outputs are read between edges.
  // A bench process resumed at a rising edge runs before the DUT's flops of that
  // edge in this simulator, so a write there would reach the DUT one edge early.
  // cycle and axi_cycle count rising edges and are updated before the edge.
  // axi_aclk is the bench's own AXI clock for its master and monitor. The DUT
  // sees it only as axi_phase, which is high in every core cycle that ends with
  // a rising AXI edge, and which changes at the falling core edge like any input.
  real period_ns = 0.8889;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic axi_phase = 1'b1;
  int unsigned cycle = 0;
  int unsigned axi_cycle = 0;
  realtime axi_edge_ns = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!axi_aclk) begin
        axi_cycle++;
        axi_edge_ns = $realtime;
      end
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      axi_phase = !axi_aclk;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic shaper_valid = 1'b0;
  logic [239:0] shaper_data = '0;
  wire dac_valid;
  wire [191:0] dac_code;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic mon_valid = 1'b0;
  logic [11:0] mon_data = '0;
  logic scan_en = 1'b0;

  // AXI inputs at the pins
  // A master on the AXI clock may still be changing its outputs at the core edge
  // between two AXI edges (890 ps of input delay against an 888.9 ps core period),
  // so the bench drives noise on them there. The slave must never take it.
  bit axi_noise_on = 1'b0;
  logic axi_settling = 1'b0;
  logic [95:0] axi_noise = '0;

  always @(negedge clk) begin
    axi_settling = axi_noise_on && axi_aclk;
    if (axi_settling)
      axi_noise = {$urandom, $urandom, $urandom};
  end

  wire [11:0] pin_awaddr = axi_settling ? axi_noise[11:0] : s_axi_awaddr;
  wire pin_awvalid = axi_settling ? axi_noise[12] : s_axi_awvalid;
  wire [31:0] pin_wdata = axi_settling ? axi_noise[44:13] : s_axi_wdata;
  wire [3:0] pin_wstrb = axi_settling ? axi_noise[48:45] : s_axi_wstrb;
  wire pin_wvalid = axi_settling ? axi_noise[49] : s_axi_wvalid;
  wire pin_bready = axi_settling ? axi_noise[50] : s_axi_bready;
  wire [11:0] pin_araddr = axi_settling ? axi_noise[62:51] : s_axi_araddr;
  wire pin_arvalid = axi_settling ? axi_noise[63] : s_axi_arvalid;
  wire pin_rready = axi_settling ? axi_noise[64] : s_axi_rready;
  wire pin_mon_valid = axi_settling ? axi_noise[65] : mon_valid;
  wire [11:0] pin_mon_data = axi_settling ? axi_noise[77:66] : mon_data;

  cdpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .shaper_valid(shaper_valid),
    .shaper_data(shaper_data),
    .dac_valid(dac_valid),
    .dac_code(dac_code),
    .axi_phase(axi_phase),
    .axi_aresetn(axi_aresetn),
    .s_axi_awaddr(pin_awaddr),
    .s_axi_awvalid(pin_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(pin_wdata),
    .s_axi_wstrb(pin_wstrb),
    .s_axi_wvalid(pin_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(pin_bready),
    .s_axi_araddr(pin_araddr),
    .s_axi_arvalid(pin_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(pin_rready),
    .mon_valid(pin_mon_valid),
    .mon_data(pin_mon_data),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out()
  );

  // Wait for a falling core edge, or one after which the AXI clock rises
  task automatic core_point();
    @(negedge clk);
  endtask

  task automatic axi_point();
    do
      @(negedge clk);
    while (axi_aclk);
  endtask

  // Error reporting
  string run_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s at %0.1f ns (cycle %0d): %s", run_name, $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("%s: stopped after %0d errors", run_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string response_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  function automatic void check_equal(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR %s: watchdog expired after %0d core cycles", run_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Vector files
  string case_dir = "";
  int engines = 0;
  logic [243:0] stream_q[$];
  logic [191:0] expect_q[$];
  logic [31:0] coef_a_q[$];
  logic [31:0] coef_b_q[$];
  logic [31:0] coef_random_q[$];
  logic [31:0] arcsine_q[$];
  int params[string];

  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/%s", case_dir, name));
    return fd;
  endfunction

  // Prefer the file written for this engine count
  function automatic string engine_file(string base);
    int fd;
    string name;
    name = $sformatf("%s_e%0d.hex", base, engines);
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd != 0) begin
      $fclose(fd);
      return name;
    end
    return {base, ".hex"};
  endfunction

  task automatic load_stream(string name);
    int fd;
    string line;
    logic [243:0] value;
    stream_q.delete();
    fd = open_case_file(name);
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h", value) != 1 || value[243:241] != 3'b000)
        fail($sformatf("bad line %0d in %s", stream_q.size(), name));
      stream_q.push_back(value);
    end
    $fclose(fd);
    $display("%s: %0d stream cycles from %s", run_name, stream_q.size(), name);
  endtask

  task automatic load_expect(string base);
    int fd;
    string line;
    string name;
    logic [191:0] value;
    expect_q.delete();
    name = engine_file(base);
    fd = open_case_file(name);
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h", value) != 1)
        fail($sformatf("bad line %0d in %s", expect_q.size(), name));
      expect_q.push_back(value);
    end
    $fclose(fd);
    $display("%s: %0d expected beats from %s", run_name, expect_q.size(), name);
  endtask

  task automatic load_table(string name, int length, output logic [31:0] values[$]);
    int fd;
    string line;
    logic [31:0] value;
    values.delete();
    fd = open_case_file(name);
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(fd);
    if (values.size() != length)
      fail($sformatf("%s has %0d values, expected %0d", name, values.size(), length));
  endtask

  task automatic load_params();
    int fd;
    string line;
    string key;
    int value;
    params.delete();
    fd = open_case_file("params.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2)
        params[key] = value;
    end
    $fclose(fd);
  endtask

  function automatic int param(string key);
    string specific;
    specific = $sformatf("%s_e%0d", key, engines);
    if (params.exists(specific))
      return params[specific];
    if (params.exists(key))
      return params[key];
    fail($sformatf("parameter %s missing from %s/params.txt", key, case_dir));
    return 0;
  endfunction

  task automatic load_case(string expect_base);
    load_params();
    load_table("coef.hex", 64, coef_a_q);
    load_table("coef_b.hex", 64, coef_b_q);
    load_table("arcsine.hex", 32, arcsine_q);
    if (expect_base != "")
      load_expect(expect_base);
  endtask

  // Output checker
  int out_mode = OUT_OFF;
  int expect_index = 0;
  int skip_from = -1;
  int skip_to = -1;
  int burst_length = 0;
  bit burst_check = 1'b1;
  int unsigned beat_cycle_q[$];
  realtime beat_time_q[$];

  task automatic expect_from_start();
    expect_index = 0;
    skip_from = -1;
    skip_to = -1;
    beat_cycle_q.delete();
    beat_time_q.delete();
  endtask

  function automatic string rail_difference(logic [191:0] got, logic [191:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int rail = 0; rail < 24; rail++) begin
      if (got[8*rail +: 8] !== want[8*rail +: 8] && shown < 4) begin
        text = {text, $sformatf(" pair %0d %s: %02h/%02h", rail / 2, (rail % 2 == 1) ? "Q" : "I", got[8*rail +: 8], want[8*rail +: 8])};
        shown++;
      end
    end
    return text;
  endfunction

  logic [191:0] last_code = IDLE_CODE;

  always @(negedge clk) begin
    last_code = dac_code;
    if (out_mode == OUT_CHECK) begin
      if (dac_valid === 1'b1) begin
        if (expect_index >= expect_q.size()) begin
          fail($sformatf("unexpected output beat %0d (only %0d expected): %h", expect_index, expect_q.size(), dac_code));
        end
        else if (!(expect_index >= skip_from && expect_index < skip_to) && dac_code !== expect_q[expect_index]) begin
          fail($sformatf("output beat %0d: expected %h got %h (got/expected%s)", expect_index, expect_q[expect_index], dac_code, rail_difference(dac_code, expect_q[expect_index])));
        end
        beat_cycle_q.push_back(cycle);
        beat_time_q.push_back($realtime);
        expect_index++;
        burst_length++;
      end
      else if (dac_valid === 1'b0) begin
        if (burst_check && burst_length % 4 != 0)
          fail($sformatf("output burst of %0d beats ended before beat %0d", burst_length, expect_index));
        burst_length = 0;
        if (dac_code !== IDLE_CODE)
          fail($sformatf("dac_code is %h while dac_valid is low", dac_code));
      end
      else begin
        fail("dac_valid is unknown");
      end
    end
    else if (out_mode == OUT_QUIET) begin
      burst_length = 0;
      if (dac_valid !== 1'b0)
        fail("dac_valid is not low while the lane must be quiet");
      if (dac_code !== IDLE_CODE)
        fail($sformatf("dac_code is %h while the lane must be quiet", dac_code));
    end
  end

  // Core reset window, in core edges, for the READY rule
  int unsigned core_reset_fall = 0;
  int unsigned core_reset_rise = 0;
  bit core_reset_active = 1'b0;

  // AXI reset window, in AXI edges
  int unsigned axi_reset_fall = 0;
  int unsigned axi_reset_rise = 0;
  bit axi_reset_active = 1'b0;
  bit axi_released = 1'b0;

  // Scan shift, in which the AXI outputs are not checked
  bit shifting = 1'b0;

  // AXI output timing
  // The functional constraints time the AXI ports over two core periods, which
  // holds only if every AXI output moves at a rising core edge that is also an
  // AXI edge. Check every change of them once the first reset has acted.
  bit axi_timing_armed = 1'b0;
  int axi_output_edges = 0;
  realtime axi_output_edge_ns = -1.0;
  wire [40:0] axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  logic [40:0] axi_outputs_seen = '0;

  always @(axi_outputs) begin
    if (axi_timing_armed && !shifting) begin
      if ($realtime != axi_edge_ns) begin
        fail($sformatf("AXI outputs changed off an AXI edge (the last AXI edge was at %0.3f ns): awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b, rdata bits changed %h",
                       axi_edge_ns, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, axi_outputs[31:0] ^ axi_outputs_seen[31:0]));
      end
      else if (axi_output_edge_ns != axi_edge_ns) begin
        axi_output_edges++;
        axi_output_edge_ns = axi_edge_ns;
      end
    end
    axi_outputs_seen = axi_outputs;
  end

  // AXI protocol monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic b_held = 1'b0;
  logic r_held = 1'b0;
  logic [1:0] b_resp_held = '0;
  logic [1:0] r_resp_held = '0;
  logic [31:0] r_data_held = '0;

  // AXI reset windows, in AXI edges. E0 is the first AXI edge after axi_aresetn
  // falls, at axi_reset_fall + 1, and R0 the first after it rises. Every READY is
  // low after edges E2 to R2, and the slave is in reset after edges E3 to R2. In a
  // reset that is low at one or two AXI edges, R0 comes before E2, and the slave
  // still works as usual at E0 and E1.
  function automatic bit axi_ready_low();
    if (axi_reset_active)
      return axi_cycle >= axi_reset_fall + 3;
    return axi_released && axi_cycle >= axi_reset_fall + 3 && axi_cycle <= axi_reset_rise + 3;
  endfunction

  function automatic bit axi_in_reset();
    if (axi_reset_active)
      return axi_cycle >= axi_reset_fall + 4;
    return axi_released && axi_cycle >= axi_reset_fall + 4 && axi_cycle <= axi_reset_rise + 3;
  endfunction

  // The first transfer after an AXI reset is taken at R4
  localparam int AXI_FIRST_TRANSFER = 5;

  // The core logic is in reset from the fifth core cycle after rst_n falls to
  // at least the fourth after it rises (four synchronizer stages, and one cycle
  // more after a single edge samples rst_n low); cycle is the later core cycle of
  // the AXI cycle being sampled
  function automatic bit core_quiet();
    if (core_reset_active)
      return cycle >= core_reset_fall + 6;
    return core_reset_rise != 0 && cycle >= core_reset_fall + 6 && cycle <= core_reset_rise + 4;
  endfunction

  // Print the AXI channels with +trace_axi
  bit trace_axi = 1'b0;

  initial trace_axi = $test$plusargs("trace_axi");

  always @(negedge clk) begin
    if (!axi_aclk) begin
      #(period_ns / 4.0);
      if (trace_axi)
        $display("axi %0d: aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", axi_cycle, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                 s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    end
  end

  always @(negedge clk) begin
    if (!axi_aclk) begin
      #(period_ns / 4.0);
      axi_monitor();
    end
  end

  task automatic axi_monitor();
    if (axi_aresetn !== 1'b1 || axi_ready_low() || shifting) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      if (axi_ready_low() && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
        fail($sformatf("READY high around an AXI reset (AXI edge %0d, reset from %0d to %0d): awready %b wready %b arready %b",
                       axi_cycle, axi_reset_fall, axi_reset_rise, s_axi_awready, s_axi_wready, s_axi_arready));
      if (axi_in_reset() && {s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== '0)
        fail($sformatf("responses not cleared in AXI reset (AXI edge %0d, reset from %0d to %0d): bvalid %b bresp %b rvalid %b rresp %b rdata %h",
                       axi_cycle, axi_reset_fall, axi_reset_rise, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
    end
    else if (axi_released) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (core_quiet() && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
        fail($sformatf("READY high while the core is in reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready, s_axi_arready));

      // Check response stability
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_held))
        fail("BVALID or BRESP changed before BREADY");
      if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_resp_held || s_axi_rdata !== r_data_held))
        fail("RVALID, RRESP or RDATA changed before RREADY");

      // Check one access at a time
      if (s_axi_awvalid && s_axi_awready) begin
        if (aw_count != b_count || ar_count != r_count)
          fail("write address accepted while an access is open");
        aw_count++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (aw_count != b_count || ar_count != r_count)
          fail("read address accepted while an access is open");
        ar_count++;
      end
      if (s_axi_wvalid && s_axi_wready)
        w_count++;
      if (s_axi_bvalid === 1'b1 && !b_held && (b_count >= aw_count || b_count >= w_count))
        fail("BVALID without an accepted write");
      if (s_axi_rvalid === 1'b1 && !r_held && r_count >= ar_count)
        fail("RVALID without an accepted read");
      if (s_axi_bvalid && s_axi_bready)
        b_count++;
      if (s_axi_rvalid && s_axi_rready)
        r_count++;
      b_held = s_axi_bvalid && !s_axi_bready;
      r_held = s_axi_rvalid && !s_axi_rready;
      b_resp_held = s_axi_bresp;
      r_resp_held = s_axi_rresp;
      r_data_held = s_axi_rdata;
    end
  endtask

  // AXI master
  bit axi_abort = 1'b0;
  int response_delay = 0;
  int unsigned aw_accept_cycle = 0;
  int unsigned w_accept_cycle = 0;
  int unsigned ar_accept_cycle = 0;
  bit write_accepted = 1'b0;
  bit read_accepted = 1'b0;

  task automatic axi_aw(logic [11:0] addr);
    int waited;
    bit ready;
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    waited = 0;
    forever begin
      #(period_ns / 4.0);
      ready = s_axi_awready === 1'b1;
      axi_point();
      if (axi_abort)
        break;
      if (ready) begin
        aw_accept_cycle = axi_cycle;
        break;
      end
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("write address 0x%03h never accepted", addr));
        break;
      end
    end
    s_axi_awvalid <= 1'b0;
  endtask

  task automatic axi_w(logic [31:0] data, logic [3:0] strb);
    int waited;
    bit ready;
    s_axi_wdata <= data;
    s_axi_wstrb <= strb;
    s_axi_wvalid <= 1'b1;
    waited = 0;
    forever begin
      #(period_ns / 4.0);
      ready = s_axi_wready === 1'b1;
      axi_point();
      if (axi_abort)
        break;
      if (ready) begin
        w_accept_cycle = axi_cycle;
        break;
      end
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail("write data never accepted");
        break;
      end
    end
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic axi_b(output logic [1:0] resp, output bit answered);
    int waited;
    int delay;
    bit valid;
    logic [1:0] sampled_resp;
    answered = 1'b0;
    resp = 2'bxx;
    delay = response_delay;
    response_delay = (response_delay + 1) % 3;
    waited = 0;
    s_axi_bready <= (delay == 0);
    forever begin
      #(period_ns / 4.0);
      valid = s_axi_bvalid === 1'b1;
      sampled_resp = s_axi_bresp;
      axi_point();
      if (axi_abort)
        break;
      if (valid) begin
        if (delay == 0) begin
          resp = sampled_resp;
          answered = 1'b1;
          break;
        end
        delay--;
        s_axi_bready <= (delay == 0);
      end
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail("write response never came");
        break;
      end
    end
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_ar(logic [11:0] addr);
    int waited;
    bit ready;
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    forever begin
      #(period_ns / 4.0);
      ready = s_axi_arready === 1'b1;
      axi_point();
      if (axi_abort)
        break;
      if (ready) begin
        ar_accept_cycle = axi_cycle;
        break;
      end
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("read address 0x%03h never accepted", addr));
        break;
      end
    end
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic axi_r(output logic [31:0] data, output logic [1:0] resp, output bit answered);
    int waited;
    int delay;
    bit valid;
    logic [1:0] sampled_resp;
    logic [31:0] sampled_data;
    answered = 1'b0;
    resp = 2'bxx;
    data = 'x;
    delay = response_delay;
    response_delay = (response_delay + 1) % 3;
    waited = 0;
    s_axi_rready <= (delay == 0);
    forever begin
      #(period_ns / 4.0);
      valid = s_axi_rvalid === 1'b1;
      sampled_resp = s_axi_rresp;
      sampled_data = s_axi_rdata;
      axi_point();
      if (axi_abort)
        break;
      if (valid) begin
        if (delay == 0) begin
          resp = sampled_resp;
          data = sampled_data;
          answered = 1'b1;
          break;
        end
        delay--;
        s_axi_rready <= (delay == 0);
      end
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail("read response never came");
        break;
      end
    end
    s_axi_rready <= 1'b0;
  endtask

  // Write with AW and W together, or W ahead of AW
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp, input bit data_first = 1'b0, input bit aligned = 1'b0);
    bit answered;
    if (!aligned)
      axi_point();
    write_accepted = 1'b0;
    fork
      begin
        if (data_first)
          repeat (3) axi_point();
        axi_aw(addr);
      end
      axi_w(data, strb);
    join
    write_accepted = !axi_abort;
    axi_b(resp, answered);
    write_accepted = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, input bit aligned = 1'b0);
    bit answered;
    if (!aligned)
      axi_point();
    read_accepted = 1'b0;
    axi_ar(addr);
    read_accepted = !axi_abort;
    axi_r(data, resp, answered);
    read_accepted = 1'b0;
    if (answered && resp == SLVERR && data !== 32'h0)
      fail($sformatf("read of 0x%03h: SLVERR with data 0x%08h", addr, data));
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [1:0] want = OKAY, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want)
      fail($sformatf("write 0x%03h <- 0x%08h (strobes %b): response %b, expected %b", addr, data, strb, resp, want));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read 0x%03h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic read_check(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, want, mask));
  endtask

  task automatic read_refused(logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== SLVERR)
      fail($sformatf("read 0x%03h: response %b, expected SLVERR", addr, resp));
  endtask

  task automatic poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, int limit, string what);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    forever begin
      read_reg(addr, data);
      if ((data & mask) == want)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: 0x%03h still 0x%08h after %0d cycles", what, addr, data, limit));
        break;
      end
      repeat (8) core_point();
    end
  endtask

  // Monitor-photodiode model
  bit monitor_on = 1'b0;
  int monitor_count = 0;
  int monitor_phase = 0;
  logic [11:0] monitor_last = '0;

  function automatic logic [11:0] monitor_reading(logic [7:0] code, int count);
    int value;
    value = 2048 + 8 * (int'(code) - 128) + (count & 3);
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return value[11:0];
  endfunction

  always @(negedge clk) begin
    if (!axi_aclk && monitor_on) begin
      monitor_phase = (monitor_phase + 1) % 4;
      if (monitor_phase == 0) begin
        monitor_last = monitor_reading(last_code[7:0], monitor_count);
        monitor_count++;
        mon_valid <= 1'b1;
        mon_data <= monitor_last;
      end
      else begin
        mon_valid <= 1'b0;
      end
    end
    else if (!axi_aclk && monitor_phase != 0) begin
      monitor_phase = 0;
      mon_valid <= 1'b0;
    end
  end

  task automatic send_reading(logic [11:0] value);
    axi_point();
    mon_valid <= 1'b1;
    mon_data <= value;
    axi_point();
    mon_valid <= 1'b0;
  endtask

  // Stream driver
  int stream_pos = 0;
  bit stream_stop = 1'b0;
  int unsigned input_cycle_q[$];

  task automatic drive_line(logic [243:0] line);
    shaper_valid <= line[240];
    shaper_data <= line[239:0];
    if (line[240])
      input_cycle_q.push_back(cycle);
  endtask

  task automatic drive_stream(int from, int to);
    for (int i = from; i < to; i++) begin
      core_point();
      if (stream_stop)
        break;
      drive_line(stream_q[i]);
      stream_pos = i + 1;
    end
    if (!stream_stop)
      core_point();
    shaper_valid <= 1'b0;
    shaper_data <= '0;
  endtask

  // Space the valid lines to per_eight beats of every eight cycles
  task automatic drive_paced(int per_eight);
    int slot;
    slot = 0;
    for (int i = 0; i < stream_q.size(); ) begin
      core_point();
      if (slot % 8 < per_eight) begin
        drive_line(stream_q[i]);
        i++;
        stream_pos = i;
      end
      else begin
        shaper_valid <= 1'b0;
        shaper_data <= '0;
      end
      slot++;
    end
    core_point();
    shaper_valid <= 1'b0;
    shaper_data <= '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) core_point();
  endtask

  // Wait for the expected beats, then check that none is missing
  task automatic finish_expect(string what);
    int unsigned start;
    start = cycle;
    while (expect_index < expect_q.size() && cycle - start < 4 * FLUSH_CYCLES)
      core_point();
    wait_cycles(32);
    if (expect_index != expect_q.size())
      fail($sformatf("%s: %0d output beats, expected %0d", what, expect_index, expect_q.size()));
    else
      $display("%s: %s: %0d output beats match the model", run_name, what, expect_index);
  endtask

  // Wait for the first count expected beats, as finish_expect does for all
  task automatic wait_beats(int count, string what);
    int unsigned start;
    start = cycle;
    while (expect_index < count && cycle - start < 4 * FLUSH_CYCLES)
      core_point();
    if (expect_index < count)
      fail($sformatf("%s: %0d output beats, expected %0d", what, expect_index, count));
  endtask

  // Reset both domains together
  task automatic reset_both();
    rst_n <= 1'b0;
    axi_aresetn <= 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = 0;
    axi_reset_fall = axi_cycle;
    axi_reset_active = 1'b1;
    core_reset_active = 1'b1;

    // Check the quiet lane from the eighth edge of the reset on. The synchronizer's four
    // stages and the code registers behind them take five edges, and before that the
    // outputs may still hold their power-on values.
    wait_cycles(8);
    out_mode = OUT_QUIET;
    wait_cycles(8);
    axi_point();
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    core_reset_rise = cycle;
    axi_reset_rise = axi_cycle;
    core_reset_active = 1'b0;
    axi_reset_active = 1'b0;
    axi_released = 1'b1;
    axi_timing_armed = 1'b1;
    wait_cycles(8);
  endtask

  // Reset both domains and read the engine count
  task automatic start_run();
    logic [31:0] data;
    reset_both();
    expect_from_start();
    out_mode = OUT_CHECK;
    read_check(REG_ID, ID_VALUE);
    read_reg(REG_CAPABILITY, data);
    engines = int'(data[3:0]);
    if (engines < 6 || engines > 8 || data[15:8] != 8'd12 || data[23:16] != 8'd64)
      fail($sformatf("CAPABILITY 0x%08h is outside the specification", data));
    $display("%s: %0d engines", run_name, engines);
  endtask

  task automatic load_coef(logic [31:0] values[$]);
    for (int k = 0; k < 64; k++)
      write_reg(REG_COEF + 12'(4 * k), values[k]);
  endtask

  // Tables, a swap to the loaded table at the next block, engine mask
  task automatic configure(logic [7:0] mask, logic [31:0] coef[$]);
    logic [31:0] index;
    for (int seg = 0; seg < 32; seg++)
      write_reg(REG_ARCSINE_I + 12'(4 * seg), arcsine_q[seg]);
    load_coef(coef);
    read_reg(REG_BLOCK_INDEX, index);
    write_reg(REG_SWAP_INDEX, index);
    write_reg(REG_ENGINE_ENABLE, {24'h0, mask});
    wait_cycles(16);
    $display("%s: configured, engine mask 0x%02h", run_name, mask);
  endtask

  function automatic logic [7:0] all_engines();
    return 8'((1 << engines) - 1);
  endfunction

  task automatic check_no_drops();
    read_check(REG_DROP_COUNT, 32'h0);
    read_check(REG_STATUS, 32'h0, 32'h1);
  endtask

  function automatic real samples_per_cycle(int from, int to);
    return 12.0 * real'(to - from) / real'(beat_cycle_q[to] - beat_cycle_q[from]);
  endfunction

  // Runs

  task automatic run_workload();
    int block;
    int latency;
    int from;
    int to;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    configure(8'hFF, coef_a_q);
    $display("%s: %0d beats paced at %0d of every 8 cycles", run_name, stream_q.size(), engines);
    drive_paced(engines);
    finish_expect("workload");
    check_no_drops();
    read_check(REG_BLOCK_INDEX, param("block_index"));

    // Take the latency from a block whose six beats came in consecutive cycles
    block = param("latency_block");
    while (4 * block + 3 < input_cycle_q.size() && input_cycle_q[4 * block + 3] - input_cycle_q[4 * block - 2] != 5)
      block++;

    // Measure the rate over whole pacing periods of 4 x NUM_ENGINES beats
    from = param("rate_from_beat");
    to = param("rate_to_beat");
    to = from + (to - from) / (4 * engines) * (4 * engines);
    if (beat_cycle_q.size() > to && 4 * block + 3 < input_cycle_q.size()) begin
      latency = int'(beat_cycle_q[4 * block]) - int'(input_cycle_q[4 * block - 2]);
      $display("%s: latency measured on block %0d, rate on beats %0d to %0d", run_name, block, from, to);
      $display("FIGURE lane_samples_per_cycle %0.3f", samples_per_cycle(from, to));
      $display("FIGURE engines %0d", engines);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE steady_from_ns %0.1f", beat_time_q[from]);
      $display("FIGURE steady_to_ns %0.1f", beat_time_q[to]);
      if (samples_per_cycle(from, to) < 1.5 * engines - 0.01)
        fail($sformatf("lane carries %0.3f samples per cycle, below 1.5 per engine", samples_per_cycle(from, to)));
    end
    else begin
      fail("too few beats to measure rate and latency");
    end
  endtask

  task automatic run_half_load();
    int from;
    int to;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    configure(8'(param("mask")), coef_a_q);
    drive_stream(0, stream_q.size());
    finish_expect("half load");
    check_no_drops();
    read_check(REG_BLOCK_INDEX, param("block_index"));
    from = expect_q.size() / 4;
    to = 3 * expect_q.size() / 4;
    if (to < beat_cycle_q.size()) begin
      $display("%s: lane carries %0.3f samples per cycle", run_name, samples_per_cycle(from, to));
      $display("FIGURE steady_from_ns %0.1f", beat_time_q[from]);
      $display("FIGURE steady_to_ns %0.1f", beat_time_q[to]);
    end
  endtask

  task automatic run_idle();
    int cycles;
    start_run();
    load_case("expect");
    configure(8'hFF, coef_a_q);
    cycles = param("idle_cycles");
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    wait_cycles(cycles);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    finish_expect("idle");
    read_check(REG_BLOCK_INDEX, 32'h0);
    read_check(REG_DROP_COUNT, 32'h0);
    read_check(REG_ENGINE_PARKED, 32'h0);
    read_check(REG_STATUS, 32'h6);
  endtask

  task automatic run_gaps();
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    configure(8'hFF, coef_a_q);
    drive_stream(0, param("pause"));
    wait_cycles(FLUSH_CYCLES);
    write_reg(REG_ENGINE_ENABLE, param("tail_mask"));
    $display("%s: engine mask 0x%02h for the last segment", run_name, param("tail_mask"));
    drive_stream(param("pause"), stream_q.size());
    finish_expect("gaps");
    check_no_drops();
    read_check(REG_BLOCK_INDEX, param("block_index"));
  endtask

  task automatic run_swap();
    logic [31:0] index_1;
    logic [31:0] index_2;
    int pause_1;
    int pause_2;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    pause_1 = param("pause_1");
    pause_2 = param("pause_2");
    configure(8'hFF, coef_a_q);
    drive_stream(0, pause_1);
    wait_cycles(FLUSH_CYCLES);

    // Random table B, swap index already passed
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock after the first swap");
    load_table("coef_random.hex", 64, coef_random_q);
    load_coef(coef_random_q);
    read_reg(REG_BLOCK_INDEX, index_1);
    check_equal("BLOCK_INDEX at the first pause", index_1, param("block_index_1"));
    write_reg(REG_SWAP_INDEX, index_1 - param("swap_back"));
    read_check(REG_STATUS, 32'h6, 32'h6);
    write_reg(REG_COEF + 12'(4 * 5), 32'h0, SLVERR);
    write_reg(REG_SWAP_INDEX, index_1 + 100, SLVERR);
    read_check(REG_SWAP_INDEX, index_1 - param("swap_back"));
    $display("%s: swap armed at block %0d, %0d blocks in the past", run_name, index_1 - param("swap_back"), param("swap_back"));
    drive_stream(pause_1, pause_2);
    wait_cycles(FLUSH_CYCLES);
    read_check(REG_SWAP_TAKEN, index_1);
    read_check(REG_STATUS, 32'h0, 32'hE);

    // Table A again, swap index in the future
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock after the second swap");
    read_reg(REG_BLOCK_INDEX, index_2);
    check_equal("BLOCK_INDEX at the second pause", index_2, param("block_index_2"));
    write_reg(REG_SWAP_INDEX, index_2 + param("swap_ahead"));
    write_reg(REG_COEF + 12'(4 * 9), 32'h1234_5678, SLVERR);
    $display("%s: swap armed at block %0d, %0d blocks ahead", run_name, index_2 + param("swap_ahead"), param("swap_ahead"));
    drive_stream(pause_2, stream_q.size());
    finish_expect("swap");
    read_check(REG_SWAP_TAKEN, index_2 + param("swap_ahead"));
    read_check(REG_STATUS, 32'h8, 32'hE);
    check_no_drops();
  endtask

  task automatic run_park();
    logic [7:0] full;
    logic [7:0] mask;
    logic [7:0] aborted;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int engine;
    int stop;
    int park_at;
    int unpark_at;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    full = all_engines();
    engine = param("park_engine");
    stop = param("stop");
    park_at = param("park_at");
    unpark_at = param("unpark_at");
    configure(8'hFF, coef_a_q);
    drive_stream(0, stop);

    // Park every engine in turn while two hold incomplete blocks. The engine with
    // beats 0 to 3 goes first, while the other still waits for beat 5.
    wait_cycles(300);
    read_check(REG_ENGINE_PARKED, 32'h0);
    mask = full;
    aborted = '0;
    for (int step = 0; step < engines; step++) begin
      int e;
      e = (param("park_first") + step) % engines;
      read_reg(REG_DROP_COUNT, count_before);
      mask[e] = 1'b0;
      write_reg(REG_ENGINE_ENABLE, {24'h0, mask});
      poll(REG_ENGINE_PARKED, 32'h1 << e, 32'h1 << e, 1000, "parking after the input stopped");
      read_reg(REG_DROP_COUNT, count_after);
      if (count_after != count_before) begin
        $display("%s: engine %0d held an incomplete block, aborted before it parked", run_name, e);
        if (count_after - count_before != 1)
          fail($sformatf("DROP_COUNT rose by %0d while engine %0d parked", count_after - count_before, e));
        aborted[e] = 1'b1;
      end
    end
    if (aborted != 8'(param("park_aborted")))
      fail($sformatf("incomplete blocks aborted on engines 0x%02h, expected 0x%02h", aborted, param("park_aborted")));
    read_check(REG_STATUS, 32'h0, 32'h1);
    read_check(REG_ENGINE_PARKED, {24'h0, full});
    write_reg(REG_ENGINE_ENABLE, {24'h0, full});
    poll(REG_ENGINE_PARKED, 32'hFF, 32'h0, 200, "unparking every engine");

    // Park and unpark one engine in traffic
    fork
      drive_stream(stop, param("main_end"));
      begin
        wait (stream_pos >= park_at);
        write_reg(REG_ENGINE_ENABLE, {24'h0, full & ~(8'h1 << engine)});
        poll(REG_ENGINE_PARKED, 32'h1 << engine, 32'h1 << engine, 1000, "engine parking in traffic");
        $display("%s: engine %0d parked in traffic at line %0d", run_name, engine, stream_pos);
        wait (stream_pos >= unpark_at);
        write_reg(REG_ENGINE_ENABLE, {24'h0, full});
        poll(REG_ENGINE_PARKED, 32'h1 << engine, 32'h0, 200, "engine unparking in traffic");
      end
    join
    wait_beats(param("main_beats"), "park in traffic");
    wait_cycles(FLUSH_CYCLES);
    read_check(REG_DROP_COUNT, param("drop_count"));
    read_check(REG_STATUS, 32'h0, 32'h1);

    // Swap at the block whose first beat ends the segment. That beat is beat 4 of
    // the block before, so one write parks both open blocks and aborts them in one
    // cycle, and the abort of the block before releases the coefficient lock.
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock before the reload");
    load_coef(coef_a_q);
    write_reg(REG_SWAP_INDEX, param("swap_block"));
    drive_stream(param("main_end"), param("stop_2"));
    wait_cycles(300);
    read_reg(REG_DROP_COUNT, count_before);
    write_reg(REG_ENGINE_ENABLE, 32'h0);
    poll(REG_ENGINE_PARKED, 32'hFF, {24'h0, full}, 1000, "parking with the swap block open");
    read_check(REG_DROP_COUNT, count_before + 2);
    read_check(REG_SWAP_TAKEN, param("swap_block"));
    read_check(REG_STATUS, 32'h0, 32'hB);
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock after the aborted swap");
    $display("%s: blocks %0d and %0d aborted together, the swap taken at the second", run_name, param("swap_block") - 1, param("swap_block"));
    write_reg(REG_ENGINE_ENABLE, {24'h0, full});
    drive_stream(param("stop_2"), stream_q.size());
    finish_expect("park");
    read_check(REG_DROP_COUNT, param("drop_count_2"));
    read_check(REG_STATUS, 32'h0, 32'h1);
  endtask

  task automatic run_overrun();
    int kept;
    int from;
    int to;
    real carried;
    real model_rate;
    start_run();
    load_case("expect");
    load_stream("stream.hex");

    // Beats before any engine is enabled are dropped at their first beat, the
    // first beat after the reset included
    drive_stream(0, param("prefix"));
    wait_cycles(16);
    read_check(REG_DROP_COUNT, param("prefix_drops"));
    read_check(REG_BLOCK_INDEX, param("prefix_blocks"));
    read_check(REG_STATUS, 32'h1, 32'h1);
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    write_reg(REG_STATUS, 32'h1);
    read_check(REG_STATUS, 32'h0, 32'h1);
    $display("%s: %0d blocks dropped with no engine enabled", run_name, param("prefix_drops"));

    configure(8'(param("mask")), coef_a_q);
    drive_stream(param("prefix"), stream_q.size());
    finish_expect("overrun");
    read_check(REG_STATUS, 32'h1, 32'h1);
    read_check(REG_DROP_COUNT, param("drop_count"));

    // Compare the carried rate with the share of blocks the model kept
    kept = expect_q.size() / 4;
    model_rate = 12.0 * real'(kept) / real'(param("blocks"));
    from = 16;
    to = beat_cycle_q.size() - 16;
    if (to > from + 64) begin
      carried = samples_per_cycle(from, to);
      $display("%s: carried %0.3f samples per cycle, %0d of %0d blocks kept (%0.3f)", run_name, carried, kept, param("blocks"), model_rate);
      if (carried < 0.95 * model_rate || carried > 1.05 * model_rate)
        fail($sformatf("carried rate %0.3f differs from the model's %0.3f", carried, model_rate));
    end
    else begin
      fail("too few beats to measure the carried rate");
    end

    // Check that only a 1 clears the sticky overrun bit
    write_reg(REG_STATUS, 32'h0);
    read_check(REG_STATUS, 32'h1, 32'h1);
    write_reg(REG_STATUS, 32'h1);
    read_check(REG_STATUS, 32'h0, 32'h1);
  endtask

  // Drop the core reset for some cycles; the output must fall quiet
  task automatic core_reset_fall_now();
    burst_check = 1'b0;
    rst_n <= 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = 0;
    core_reset_active = 1'b1;
  endtask

  task automatic core_reset_rise_now();
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    core_reset_active = 1'b0;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_point();
    core_reset_fall_now();
    wait_cycles(8);
    out_mode = OUT_QUIET;
    wait_cycles(cycles - 8);
    axi_point();
    core_reset_rise_now();
  endtask

  // Start a replay of the stream from its first line, every engine enabled
  task automatic start_replay();
    write_reg(REG_SWAP_INDEX, 32'h0);
    write_reg(REG_ENGINE_ENABLE, {24'h0, all_engines()});
    expect_from_start();
    out_mode = OUT_CHECK;
    burst_check = 1'b1;
    stream_stop = 1'b0;
  endtask

  // Replay the short segment, each time cut by a core reset that a single core
  // edge K0 samples low, as rst_n low for two core cycles can be. K0 lies 8 to 17
  // edges ahead of one output beat of a clean replay, so that beats of blocks
  // committed long before the reset are due 10 to 14 edges after it.
  task automatic single_edge_core_resets();
    int unsigned start;
    int unsigned due[$];
    int target;
    bit [14:10] offsets_due;
    logic [31:0] data;
    logic [1:0] resp;

    // Time the beats of a clean replay from its first line
    core_reset_pulse(12);
    wait_cycles(8);
    start_replay();
    start = cycle;
    drive_stream(0, stream_q.size());
    finish_expect("replay before the single-edge resets");
    foreach (beat_cycle_q[k])
      due.push_back(beat_cycle_q[k] - start);
    target = param("burst_reset_beat");
    offsets_due = '0;
    core_reset_pulse(12);
    wait_cycles(8);

    for (int lead = 8; lead < 18; lead++) begin
      int unsigned reset_edge;
      string due_text;
      start_replay();
      start = cycle;
      reset_edge = start + due[target] - lead;
      fork
        drive_stream(0, stream_q.size());
        begin
          while (cycle + 1 < reset_edge)
            core_point();
          core_reset_fall_now();
          stream_stop = 1'b1;
          core_point();
          core_reset_rise_now();
          fork
            begin
              // Check the quiet lane from K0 + 7 on, then until the next replay
              while (cycle < reset_edge + 7)
                core_point();
              out_mode = OUT_QUIET;
              for (int k = 7; k < 40; k++) begin
                if (k > 7)
                  core_point();
                if (dac_valid !== 1'b0 || dac_code !== IDLE_CODE)
                  fail($sformatf("core reset sampled low at edge %0d alone: dac_valid %b and dac_code %h after edge K0 + %0d, expected the idle code with dac_valid low", reset_edge, dac_valid, dac_code, k));
              end
            end
            begin
              // Read in the first AXI cycle after the reset. The slave takes it either
              // before it sees the reset request, and then answers SLVERR, or after
              // the core has left reset.
              if (axi_aclk)
                axi_point();
              axi_read(REG_ENGINE_PARKED, data, resp, 1'b1);
              if (resp !== SLVERR && (resp !== OKAY || data !== {24'h0, all_engines()}))
                fail($sformatf("ENGINE_PARKED in the first cycle after a core reset sampled at one edge: %b, 0x%08h", resp, data));
            end
          join
        end
      join

      // Check that the replay kept the clean timing up to the reset
      for (int k = 0; k < expect_index; k++) begin
        if (beat_cycle_q[k] - start != due[k])
          fail($sformatf("beat %0d came %0d edges after the first line, %0d in the clean replay", k, beat_cycle_q[k] - start, due[k]));
      end
      due_text = "";
      foreach (due[k]) begin
        int offset;
        offset = int'(start + due[k]) - int'(reset_edge);
        if (offset >= 10 && offset <= 14) begin
          offsets_due[offset] = 1'b1;
          due_text = {due_text, $sformatf(" %0d at K0 + %0d", k, offset)};
        end
      end
      $display("%s: core reset sampled low at edge K0 = %0d alone, %0d edges ahead of beat %0d, %0d beats before it; beats due%s", run_name, reset_edge, lead, target, expect_index, due_text);

      // Blocks in flight are lost, so every engine parks
      read_check(REG_ENGINE_ENABLE, 32'h0);
      read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    end
    if (offsets_due != '1)
      fail($sformatf("the single-edge resets left no beat due at some of K0 + 10 to K0 + 14 (seen %b)", offsets_due));
    else
      $display("%s: beats were due at K0 + 10 to K0 + 14 of the single-edge resets", run_name);

    // Replay once more in full after the last of them
    start_replay();
    drive_stream(0, stream_q.size());
    finish_expect("replay after the single-edge resets");
    check_no_drops();
  endtask

  task automatic run_core_reset();
    logic [1:0] resp;
    logic [1:0] first_resp;
    logic [31:0] data;
    int reset_at;
    int reset_cycles;
    int min_beats;
    int burst_resets;
    logic [3:0] cut_phases;
    start_run();
    load_case("expect_a");
    load_stream("stream_a.hex");
    reset_at = param("reset_at");
    reset_cycles = param("reset_cycles");
    min_beats = param("min_beats_a");
    configure(8'hFF, coef_a_q);
    write_reg(REG_GAIN_TRIM, 32'd280);
    write_reg(REG_BIAS_TRIM, 32'h3E8);

    // Core reset in traffic, a write accepted just before it, beats driven through it
    stream_stop = 1'b0;
    fork
      drive_stream(0, stream_q.size());
      begin
        wait (stream_pos >= reset_at);
        fork
          axi_write(REG_LOOP_TARGET, 32'h0ABC_0DEF, 4'hF, resp);
          begin
            wait (write_accepted);
            core_point();
            core_reset_fall_now();
            wait_cycles(8);
            out_mode = OUT_QUIET;
            wait_cycles(reset_cycles - 10);
            stream_stop = 1'b1;
            wait_cycles(2);
            axi_point();
            core_reset_rise_now();

            // Access in the first AXI cycle after the reset
            axi_read(REG_LOOP_CONTROL, data, first_resp, 1'b1);
            if (first_resp !== OKAY || data !== LOOP_CONTROL_RESET)
              fail($sformatf("read in the first cycle after the core reset: %b, 0x%08h", first_resp, data));
          end
        join
      end
    join
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("write pending across the core reset answered %b", resp));
    $display("%s: write pending across the core reset answered %s, %0d beats before the reset", run_name, response_name(resp), expect_index);
    if (expect_index < min_beats)
      fail($sformatf("only %0d beats left before the core reset, expected at least %0d", expect_index, min_beats));
    wait_cycles(8);
    out_mode = OUT_CHECK;
    burst_check = 1'b1;

    // Defaults after the reset; the pending write must not land late
    read_check(REG_LOOP_TARGET, LOOP_TARGET_RESET);
    read_check(REG_ENGINE_ENABLE, 32'h0);
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    read_check(REG_STATUS, 32'h0);
    read_check(REG_DROP_COUNT, 32'h0);
    read_check(REG_BLOCK_INDEX, 32'h0);
    read_check(REG_SWAP_TAKEN, 32'h0);
    read_check(REG_GAIN_TRIM, 32'd256);
    read_check(REG_BIAS_TRIM, 32'h0);
    read_check(REG_MON_LAST, 32'h0);

    // Reconfigure with table B and stream again from block 0
    load_expect("expect_b");
    expect_from_start();
    load_stream("stream_b.hex");
    stream_stop = 1'b0;
    write_reg(REG_LOOP_TARGET, 32'h0123_0456);
    read_check(REG_LOOP_TARGET, 32'h0123_0456);
    configure(8'hFF, coef_b_q);
    drive_stream(0, stream_q.size());
    finish_expect("after the core reset");
    check_no_drops();

    // Resets at several offsets from a read, from 4 cycles after it to 7 before
    write_reg(REG_GAIN_TRIM, 32'd333);
    for (int offset = -4; offset < 8; offset++) begin
      bit early;
      bit late;
      fork
        begin
          if (offset < 0)
            wait_cycles(-offset);
          axi_read(REG_GAIN_TRIM, data, resp);
        end
        begin
          if (offset > 0)
            wait_cycles(offset);
          core_reset_pulse(12);
        end
      join
      early = 2 * ar_accept_cycle - 1 < core_reset_fall + 5;
      late = 2 * ar_accept_cycle - 1 > core_reset_rise + 4;
      if (resp !== OKAY && resp !== SLVERR)
        fail($sformatf("read with the reset %0d cycles later answered %b", offset, resp));
      else if (early && resp == OKAY && data !== 32'd333)
        fail($sformatf("read accepted before the reset returned OKAY with %0d", data));
      else if (late && (resp !== OKAY || data !== 32'd256))
        fail($sformatf("read accepted after the reset returned %b with %0d", resp, data));
      else if (!early && !late)
        fail("read accepted while the core was in reset");
      if (early)
        $display("%s: read issued %0d cycles ahead of the reset, accepted before it, answered %s with %0d", run_name, offset, response_name(resp), data);
      else
        $display("%s: read issued %0d cycles ahead of the reset, accepted after it, answered %s with %0d", run_name, offset, response_name(resp), data);
      wait_cycles(8);
      out_mode = OUT_CHECK;
      burst_check = 1'b1;
      read_check(REG_GAIN_TRIM, 32'd256);
      write_reg(REG_GAIN_TRIM, 32'd333);
    end

    // Replay a short segment, each time cut by a reset after the next output beat.
    // The resets land at every phase of the bursts of NUM_ENGINES + 1 blocks in a row,
    // and blocks go round the engines, so every engine is cut at every beat of its burst.
    load_expect("expect_c");
    load_stream("stream_c.hex");
    core_reset_pulse(12);
    wait_cycles(8);
    out_mode = OUT_CHECK;
    burst_check = 1'b1;
    burst_resets = 4 * (engines + 1);
    cut_phases = '0;
    for (int i = 0; i <= burst_resets; i++) begin
      int cut;
      cut = param("burst_reset_beat") + i;
      write_reg(REG_SWAP_INDEX, 32'h0);
      write_reg(REG_ENGINE_ENABLE, {24'h0, all_engines()});
      expect_from_start();
      stream_stop = 1'b0;
      if (i == burst_resets) begin
        drive_stream(0, stream_q.size());
        finish_expect("replayed segment");
        break;
      end
      fork
        drive_stream(0, stream_q.size());
        begin
          wait (expect_index > cut);
          core_point();
          core_reset_fall_now();
          stream_stop = 1'b1;
          wait_cycles(8);
          out_mode = OUT_QUIET;
          wait_cycles(12);
          axi_point();
          core_reset_rise_now();
        end
      join
      $display("%s: reset %0d after output beat %0d, %0d beats matched before it", run_name, i, cut, expect_index);
      if (expect_index <= cut || expect_index > cut + 12)
        fail($sformatf("%0d beats left before the reset that follows beat %0d", expect_index, cut));
      cut_phases[expect_index % 4] = 1'b1;

      // Every engine reads as parked from the first access after the reset
      axi_read(REG_ENGINE_PARKED, data, resp, 1'b1);
      if (resp !== OKAY || data !== {24'h0, all_engines()})
        fail($sformatf("ENGINE_PARKED in the first cycle after the core reset: %b, 0x%08h", resp, data));
      out_mode = OUT_CHECK;
      burst_check = 1'b1;
      read_check(REG_ENGINE_ENABLE, 32'h0);
    end

    // Check that resets cut a burst after each of its first three beats. The next
    // beat was then in the rail maps' last stage when the core reset reached them,
    // and the port had to show the idle code in its place.
    if (cut_phases[3:1] != 3'b111)
      fail($sformatf("the resets cut no output burst after some of its first three beats (phases seen %b)", cut_phases));
    else
      $display("%s: resets cut output bursts after their first, second and third beats", run_name);
    check_no_drops();
    single_edge_core_resets();
  endtask

  // Drop or raise the AXI reset at an AXI point, the master giving up its access
  task automatic axi_reset_fall_now();
    axi_abort = 1'b1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    axi_aresetn <= 1'b0;
    axi_reset_fall = axi_cycle;
    axi_reset_active = 1'b1;
  endtask

  task automatic axi_reset_rise_now();
    axi_abort = 1'b0;
    axi_aresetn <= 1'b1;
    axi_reset_rise = axi_cycle;
    axi_reset_active = 1'b0;
  endtask

  // Drop the AXI reset, with a monitor reading while the slave is in reset
  task automatic axi_reset_pulse(int cycles);
    axi_point();
    axi_reset_fall_now();
    repeat (4) axi_point();
    mon_valid <= 1'b1;
    mon_data <= 12'hABC;
    axi_point();
    mon_valid <= 1'b0;
    repeat (cycles - 5) axi_point();
    axi_reset_rise_now();
  endtask

  // Drop the AXI reset for cycles AXI cycles, with a monitor reading at each AXI
  // edge given by its distance from the fall (E0 is 1, R0 is cycles + 1)
  task automatic axi_reset_readings(int cycles, int unsigned distances[$], logic [11:0] values[$]);
    int unsigned fall;
    axi_point();
    fall = axi_cycle;
    fork
      begin
        axi_reset_fall_now();
        repeat (cycles) axi_point();
        axi_reset_rise_now();
      end
      begin
        foreach (distances[i]) begin
          while (axi_cycle + 1 < fall + distances[i])
            axi_point();
          mon_valid <= 1'b1;
          mon_data <= values[i];
          axi_point();
          mon_valid <= 1'b0;
        end
      end
    join
  endtask

  // Check the AXI edge that took the first transfer after the last AXI reset
  function automatic void check_first_transfer(string what, int unsigned taken);
    if (taken != axi_reset_rise + AXI_FIRST_TRANSFER)
      fail($sformatf("%s after the AXI reset taken at R%0d, expected at R%0d", what, int'(taken) - int'(axi_reset_rise) - 1, AXI_FIRST_TRANSFER - 1));
  endfunction

  function automatic string edge_name(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s %s %0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // A master in its own AXI reset drops its VALIDs under a READY that the slave
  // raised at AXI edge V, and leaves a harmful payload on the pins: a write of 0
  // to ENGINE_ENABLE, or a read of the write-only BIST_START. The slave's E0 lies
  // phase AXI edges after V, and axi_aresetn is low at E0 and E1.
  task automatic valids_dropped_in_reset(bit read, int phase);
    int unsigned ready_edge;
    int unsigned first;
    logic [31:0] arcsine_new;
    logic [31:0] enable;
    logic [31:0] data;
    logic [1:0] resp;
    bit raised;
    string what;
    what = read ? "read" : "write";
    arcsine_new = {8'h0, arcsine_q[3][23:16] ^ 8'h11, 6'h0, arcsine_q[3][9:0] ^ 10'h011};
    axi_point();
    ready_edge = axi_cycle + 3;
    first = ready_edge + phase;
    raised = 1'b0;
    forever begin
      // Check the outputs of the last AXI edge
      if (axi_cycle == ready_edge)
        raised = read ? s_axi_arready === 1'b1 : {s_axi_awready, s_axi_wready} === 2'b11;
      if (axi_cycle > ready_edge && {s_axi_bvalid, s_axi_rvalid} !== 2'b00)
        fail($sformatf("%s dropped under READY with E0 at %s: bvalid %b rvalid %b after %s with no transfer taken", what, edge_name("V", phase), s_axi_bvalid, s_axi_rvalid, edge_name("V", axi_cycle - ready_edge)));

      // Drive the inputs of the next AXI edge
      if (axi_cycle + 1 == first)
        axi_reset_fall_now();
      if (axi_cycle + 1 == first + 2)
        axi_reset_rise_now();
      if (axi_cycle + 1 == ready_edge) begin
        if (read) begin
          s_axi_araddr <= REG_MON_LAST;
          s_axi_arvalid <= 1'b1;
        end
        else begin
          s_axi_awaddr <= REG_ARCSINE_I + 12'h00C;
          s_axi_wdata <= arcsine_new;
          s_axi_wstrb <= 4'hF;
          s_axi_awvalid <= 1'b1;
          s_axi_wvalid <= 1'b1;
        end
      end
      if (axi_cycle + 1 == ready_edge + 1) begin
        s_axi_arvalid <= 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_araddr <= REG_BIST_START;
        s_axi_awaddr <= REG_ENGINE_ENABLE;
        s_axi_wdata <= 32'h0;
        s_axi_wstrb <= 4'hF;
      end
      if (axi_cycle + 1 == first + 3)
        break;
      axi_point();
    end
    if (!raised)
      fail($sformatf("%s dropped under READY with E0 at %s: no READY rose at V", what, edge_name("V", phase)));

    // Access in the first cycle after R0, then the settings
    axi_read(REG_ENGINE_ENABLE, enable, resp, 1'b1);
    check_first_transfer("read raised after R0", ar_accept_cycle);
    if (resp !== OKAY || enable !== {24'h0, all_engines()}) begin
      fail($sformatf("%s dropped under READY with E0 at %s: ENGINE_ENABLE reads %b, 0x%08h after the reset", what, edge_name("V", phase), resp, enable));
      write_reg(REG_ENGINE_ENABLE, {24'h0, all_engines()});
    end
    if (!read) begin
      read_reg(REG_ARCSINE_I + 12'h00C, data);
      if (data !== (arcsine_q[3] & 32'h00FF_03FF)) begin
        fail($sformatf("write dropped under READY with E0 at %s: ARCSINE_I[3] reads 0x%08h, expected 0x%08h", edge_name("V", phase), data, arcsine_q[3] & 32'h00FF_03FF));
        write_reg(REG_ARCSINE_I + 12'h00C, arcsine_q[3]);
      end
    end
    $display("%s: %s dropped under READY with E0 at %s, then ENGINE_ENABLE 0x%02h (stream line %0d)", run_name, what, edge_name("V", phase), enable[7:0], stream_pos);
  endtask

  // Drive every cycle's share of the rated load from the stream's data until stream_stop
  task automatic drive_rated();
    for (int i = 0; !stream_stop; i++) begin
      core_point();
      shaper_valid <= (i % 8 < engines);
      shaper_data <= stream_q[i % stream_q.size()][239:0];
    end
    core_point();
    shaper_valid <= 1'b0;
    shaper_data <= '0;
  endtask

  // Take one monitor reading of 1000 with the loop running, then check the trims
  task automatic loop_reading(int gain, int bias);
    send_reading(12'd1000);
    axi_point();
    mon_data <= 12'd497;
    wait_cycles(16);
    read_check(REG_GAIN_TRIM, gain);
    read_check(REG_BIAS_TRIM, 32'(bias));
    read_check(REG_MON_LAST, 32'd1000);
  endtask

  // Check that the trims hold across an AXI reset of low_edges AXI edges, with
  // the slave's reading toggle at 1 and another value on mon_data
  task automatic loop_hold_across_axi_reset(int low_edges, int gain, int bias);
    logic [31:0] data;
    logic [1:0] resp;
    int errors_before;
    errors_before = errors;
    axi_point();
    axi_reset_fall_now();
    repeat (low_edges) axi_point();
    axi_reset_rise_now();
    axi_point();
    axi_read(REG_GAIN_TRIM, data, resp, 1'b1);
    check_first_transfer("read raised after R0", ar_accept_cycle);
    if (resp !== OKAY || data !== 32'(gain))
      fail($sformatf("GAIN_TRIM after an AXI reset sampled low at %0d AXI edges: %b, %0d, expected %0d", low_edges, resp, data, gain));
    read_reg(REG_BIAS_TRIM, data);
    if (data !== 32'(bias))
      fail($sformatf("BIAS_TRIM after an AXI reset sampled low at %0d AXI edges: %0d, expected %0d", low_edges, data, bias));
    read_check(REG_MON_LAST, 32'd1000);
    if (errors == errors_before)
      $display("%s: trims held at gain %0d bias %0d across an AXI reset sampled low at %0d AXI edges", run_name, gain, bias, low_edges);
  endtask

  // Run the loop at the rated load with one reading since the last AXI reset, so
  // that the slave's reading toggle is 1, then reset the slave. The vectors hold
  // only the default trims, so the output is not compared here.
  task automatic loop_across_axi_resets();
    out_mode = OUT_OFF;
    write_reg(REG_LOOP_TARGET, 32'h0200_0800);
    write_reg(REG_LOOP_CONTROL, 32'h0008_0880);
    write_reg(REG_GAIN_TRIM, 32'd256);
    write_reg(REG_BIAS_TRIM, 32'd0);
    write_reg(REG_ENGINE_ENABLE, {24'h0, all_engines()});
    stream_stop = 1'b0;
    fork
      drive_rated();
      begin
        wait (dac_valid === 1'b1);
        wait_cycles(32);

        // The first reading loads the mean, so gain_acc gains 512 and bias_acc 1048
        loop_reading(258, 4);

        // An asynchronous pin low at two AXI edges can be sampled low at the second
        // alone, so the pin is driven low at one AXI edge
        loop_hold_across_axi_reset(1, 258, 4);
        loop_reading(260, 8);
        loop_hold_across_axi_reset(2, 260, 8);
        stream_stop = 1'b1;
      end
    join
  endtask

  task automatic run_axi_reset();
    logic [1:0] resp;
    logic [31:0] data;
    logic [11:0] reading;
    int errors_before;
    int reset_1;
    int reset_2;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    reading = 12'(param("reading"));
    reset_1 = param("reset_1");
    reset_2 = param("reset_2");
    configure(8'hFF, coef_a_q);
    fork
      drive_stream(0, stream_q.size());
      begin
        wait (stream_pos >= reset_1);
        send_reading(reading);
        poll(REG_MON_LAST, 32'hFFF, {20'h0, reading}, 200, "monitor reading");

        // Write in flight across the AXI reset
        fork
          axi_write(REG_LOOP_TARGET, 32'h0BAD_0BAD, 4'hF, resp);
          begin
            wait (write_accepted);
            axi_reset_pulse(8);
          end
        join
        axi_read(REG_ENGINE_ENABLE, data, resp, 1'b1);
        check_first_transfer("read raised with the release", ar_accept_cycle);
        if (resp !== OKAY || data !== {24'h0, all_engines()})
          fail($sformatf("read in the first cycle after the AXI reset: %b, 0x%08h", resp, data));
        read_check(REG_MON_LAST, {20'h0, reading});
        read_reg(REG_LOOP_TARGET, data);
        if (data !== LOOP_TARGET_RESET && data !== 32'h0BAD_0BAD)
          fail($sformatf("LOOP_TARGET is 0x%08h after a write dropped by the AXI reset", data));
        if (data == LOOP_TARGET_RESET)
          $display("%s: write dropped by the AXI reset was not performed", run_name);
        else
          $display("%s: write dropped by the AXI reset was performed", run_name);

        // Read in flight across the AXI reset
        wait (stream_pos >= reset_2);
        fork
          axi_read(REG_STATUS, data, resp);
          begin
            wait (read_accepted);
            axi_reset_pulse(6);
          end
        join
        axi_write(REG_LOOP_TARGET, 32'h0777_0333, 4'hF, resp, 1'b0, 1'b1);
        check_first_transfer("write address raised with the release", aw_accept_cycle);
        check_first_transfer("write data raised with the release", w_accept_cycle);
        if (resp !== OKAY)
          fail($sformatf("write in the first cycle after the AXI reset answered %b", resp));
        read_check(REG_LOOP_TARGET, 32'h0777_0333);
        read_check(REG_MON_LAST, {20'h0, reading});

        // VALIDs dropped in the master's reset under a READY, with the slave's E0
        // from one AXI edge before the READY to two after it
        errors_before = errors;
        for (int phase = -1; phase <= 2; phase++) begin
          valids_dropped_in_reset(1'b0, phase);
          valids_dropped_in_reset(1'b1, phase);
        end
        if (errors == errors_before)
          $display("%s: no transfer taken from VALIDs dropped under READY at four phases of the AXI reset", run_name);
      end
    join
    read_check(REG_ENGINE_ENABLE, {24'h0, all_engines()});
    if (errors == 0)
      $display("%s: first transfers after the AXI resets taken at R%0d", run_name, AXI_FIRST_TRANSFER - 1);

    // Readings at the edges that bound an AXI reset of 6 cycles: E1 and R3 reach
    // the core, E2 and R2 do not
    errors_before = errors;
    axi_reset_readings(6, {2, 3}, {12'h5A1, 12'h5A2});
    wait_cycles(32);
    read_check(REG_MON_LAST, 32'h5A1);
    axi_reset_readings(6, {9}, {12'h5A3});
    wait_cycles(32);
    read_check(REG_MON_LAST, 32'h5A1);
    axi_reset_readings(6, {10}, {12'h5A4});
    wait_cycles(32);
    read_check(REG_MON_LAST, 32'h5A4);
    if (errors == errors_before)
      $display("%s: readings at E1 and R3 reached the core, at E2 and R2 not", run_name);

    // A read raised in the first cycle after R0 is taken at R4 too
    axi_point();
    axi_reset_fall_now();
    repeat (6) axi_point();
    axi_reset_rise_now();
    axi_point();
    axi_read(REG_LOOP_TARGET, data, resp, 1'b1);
    check_first_transfer("read raised after R0", ar_accept_cycle);
    if (resp !== OKAY || data !== 32'h0777_0333)
      fail($sformatf("read raised after R0: %b, 0x%08h", resp, data));

    // Clear the mask while the last blocks are in flight. Once the last beat has
    // left, no block is in flight, so every engine must read as parked.
    write_reg(REG_ENGINE_ENABLE, 32'h0);
    wait (expect_index == expect_q.size());
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    finish_expect("axi_reset");
    read_check(REG_DROP_COUNT, param("drop_count"));
    read_check(REG_STATUS, 32'h0, 32'h1);
    loop_across_axi_resets();
  endtask

  task automatic run_bist();
    logic [7:0] full;
    logic [31:0] index;
    int engine;
    int pause_1;
    int pause_2;
    int park_at;
    int unsigned started;
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    full = all_engines();
    engine = param("bist_engine");
    pause_1 = param("pause_1");
    pause_2 = param("pause_2");
    park_at = param("park_at");
    configure(8'hFF, coef_a_q);

    // BIST on a parked engine while the others stream
    fork
      drive_stream(0, pause_1);
      begin
        wait (stream_pos >= park_at);
        write_reg(REG_ENGINE_ENABLE, {24'h0, full & ~(8'h1 << engine)});
        poll(REG_ENGINE_PARKED, 32'h1 << engine, 32'h1 << engine, 1000, "parking for BIST");
        write_reg(REG_BIST_START, 32'h1 << ((engine + 1) % engines), SLVERR);
        write_reg(REG_BIST_START, (32'h1 << engine) | (32'h1 << ((engine + 1) % engines)), SLVERR);
        write_reg(REG_BIST_START, 32'h1 << engine);
        started = cycle;
        write_reg(REG_BIST_START, 32'h1 << engine, SLVERR);
        read_check(REG_BIST_STATUS, 32'h0, 32'h1 << engine);
        poll(REG_BIST_STATUS, 32'h1 << engine, 32'h1 << engine, 8000, "BIST completion");
        $display("%s: BIST on engine %0d done within %0d cycles", run_name, engine, cycle - started);
        read_check(REG_BIST_STATUS, 32'h1 << engine, 32'h101 << engine);

        // Run it again while its done bit is still set; the bit falls at the start
        write_reg(REG_BIST_START, 32'h1 << engine);
        write_reg(REG_BIST_START, 32'h1 << engine, SLVERR);
        read_check(REG_BIST_STATUS, 32'h0, 32'h1 << engine);
        poll(REG_BIST_STATUS, 32'h1 << engine, 32'h1 << engine, 8000, "second BIST completion");
        read_check(REG_BIST_STATUS, 32'h1 << engine, 32'h101 << engine);
        $display("%s: BIST on engine %0d run again to the end", run_name, engine);
      end
    join

    // Reload the table through a swap, then the other table, then unpark
    wait_cycles(FLUSH_CYCLES);
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock before the reload");
    load_coef(coef_a_q);
    read_reg(REG_BLOCK_INDEX, index);
    write_reg(REG_SWAP_INDEX, index);
    drive_stream(pause_1, pause_2);
    wait_cycles(FLUSH_CYCLES);
    read_check(REG_SWAP_TAKEN, index);
    poll(REG_STATUS, 32'h4, 32'h0, 2000, "coefficient lock after the reload swap");
    load_coef(coef_a_q);
    write_reg(REG_ENGINE_ENABLE, {24'h0, full});
    poll(REG_ENGINE_PARKED, 32'h1 << engine, 32'h0, 200, "unparking after BIST");
    drive_stream(pause_2, stream_q.size());
    finish_expect("bist");
    check_no_drops();
    read_check(REG_BIST_STATUS, 32'h1 << engine, 32'h101 << engine);
  endtask

  task automatic read_trims(output int gain, output int bias);
    logic [31:0] data;
    read_reg(REG_GAIN_TRIM, data);
    gain = int'(data[9:0]);
    read_reg(REG_BIAS_TRIM, data);
    bias = int'(signed'(data[9:0]));
  endtask

  task automatic check_trims(string what, int want_gain, int want_bias);
    int gain;
    int bias;
    read_trims(gain, bias);
    if (gain != want_gain || bias != want_bias)
      fail($sformatf("%s: gain %0d bias %0d, expected gain %0d bias %0d", what, gain, bias, want_gain, want_bias));
  endtask

  // Unfreeze the loop from the default trims, then load and move the mean
  task automatic late_freeze_start();
    write_reg(REG_LOOP_CONTROL, param("late_freeze_control") | 32'h1);
    write_reg(REG_LOOP_TARGET, (param("late_freeze_ac_target") << 16) | param("late_freeze_mean_target"));
    write_reg(REG_GAIN_TRIM, 32'd256);
    write_reg(REG_BIAS_TRIM, 32'd0);
    write_reg(REG_LOOP_CONTROL, param("late_freeze_control"));
    for (int i = 0; i < 2; i++) begin
      send_reading(12'(param($sformatf("late_freeze_reading_%0d", i))));
      wait_cycles(32);
      check_trims($sformatf("reading %0d after an unfreeze", i + 1), param($sformatf("late_freeze_gain_%0d", i)),
                  param($sformatf("late_freeze_bias_%0d", i)));
    end
  endtask

  // Take a freeze write at AXI edge A and a reading at the AXI edge that comes
  // distance AXI cycles later, so M = A + 2 * distance in core edges
  task automatic freeze_before_reading(int distance, logic [11:0] value);
    logic [1:0] resp;
    bit answered;
    int unsigned reading_cycle;
    axi_point();
    fork
      axi_aw(REG_LOOP_CONTROL);
      axi_w(param("late_freeze_control") | 32'h1, 4'hF);
    join
    repeat (distance - 1) axi_point();
    mon_valid <= 1'b1;
    mon_data <= value;
    axi_point();
    mon_valid <= 1'b0;
    reading_cycle = axi_cycle;
    axi_b(resp, answered);
    if (!answered || resp !== OKAY)
      fail($sformatf("freeze write before a reading: response %b", resp));
    if (w_accept_cycle != aw_accept_cycle || reading_cycle != aw_accept_cycle + distance)
      fail($sformatf("freeze write taken at AXI edges %0d and %0d, reading at %0d, expected the reading %0d AXI edges after the write",
                     aw_accept_cycle, w_accept_cycle, reading_cycle, distance));
  endtask

  // Check a freeze that meets a reading, with the mean settled and the lane idle
  task automatic late_freeze();
    int errors_before;
    int reading;
    errors_before = errors;
    reading = param("late_freeze_reading_2");

    // A reading that has read the freeze bit is integrated against the settled mean.
    // The write taken at M - 2 reaches the freeze bit at M + 2, after the reading has read it.
    late_freeze_start();
    freeze_before_reading(1, 12'(reading));
    wait_cycles(32);
    check_trims($sformatf("reading of %0d one AXI cycle after a freeze write", reading), param("late_freeze_gain_2"),
                param("late_freeze_bias_2"));
    read_check(REG_MON_LAST, reading);
    if (errors == errors_before)
      $display("%s: freeze taken one AXI cycle before a reading of %0d, reading integrated to gain %0d bias %0d", run_name,
               reading, param("late_freeze_gain_2"), param("late_freeze_bias_2"));

    // First reading after the unfreeze loads the mean
    errors_before = errors;
    write_reg(REG_LOOP_CONTROL, param("late_freeze_control"));
    send_reading(12'(param("late_freeze_reading_3")));
    wait_cycles(32);
    check_trims("first reading after the unfreeze", param("late_freeze_gain_3"), param("late_freeze_bias_3"));
    if (errors == errors_before)
      $display("%s: first reading after the unfreeze loaded the mean, gain %0d bias %0d", run_name, param("late_freeze_gain_3"),
               param("late_freeze_bias_3"));

    // Freeze two AXI cycles ahead stops the reading
    errors_before = errors;
    late_freeze_start();
    freeze_before_reading(2, 12'(reading));
    wait_cycles(32);
    check_trims($sformatf("reading of %0d two AXI cycles after a freeze write", reading), param("late_freeze_gain_1"),
                param("late_freeze_bias_1"));
    read_check(REG_MON_LAST, reading);
    if (errors == errors_before)
      $display("%s: freeze taken two AXI cycles before a reading, trims held at gain %0d bias %0d", run_name,
               param("late_freeze_gain_1"), param("late_freeze_bias_1"));
  endtask

  task automatic run_loop();
    int gain;
    int bias;
    int held_gain;
    int held_bias;
    int beats;
    logic [31:0] data;
    logic [31:0] loop_control;
    logic [31:0] segments[$];
    start_run();
    load_case("expect");
    load_stream("stream.hex");
    loop_control = param("loop_control");
    configure(8'hFF, coef_a_q);
    skip_from = param("skip_from");
    skip_to = param("skip_to");

    // Frozen: readings reach MON_LAST only
    monitor_on = 1'b1;
    drive_stream(0, param("segment_1"));
    wait_cycles(FLUSH_CYCLES);
    monitor_on = 1'b0;
    wait_cycles(32);
    read_trims(gain, bias);
    if (gain != 256 || bias != 0)
      fail($sformatf("frozen loop moved the trims to gain %0d bias %0d", gain, bias));
    read_check(REG_MON_LAST, {20'h0, monitor_last});
    $display("%s: frozen, %0d readings, trims held", run_name, monitor_count);

    // Unfrozen: the bias moves toward its target
    write_reg(REG_LOOP_TARGET, (param("ac_target") << 16) | param("mean_target"));
    write_reg(REG_LOOP_CONTROL, loop_control);
    monitor_on = 1'b1;
    drive_stream(param("segment_1"), param("segment_2"));
    wait_cycles(FLUSH_CYCLES);
    read_trims(held_gain, held_bias);
    $display("%s: after traffic gain %0d bias %0d", run_name, held_gain, held_bias);
    if (held_bias < param("bias_2_min") || held_bias > param("bias_2_max"))
      fail($sformatf("bias %0d did not move toward its target (bounds %0d to %0d)", held_bias, param("bias_2_min"), param("bias_2_max")));

    // Idle: trims hold although readings arrive
    wait_cycles(1000);
    read_trims(gain, bias);
    if (gain != held_gain || bias != held_bias)
      fail($sformatf("trims moved while idle: gain %0d to %0d, bias %0d to %0d", held_gain, gain, held_bias, bias));
    read_reg(REG_MON_LAST, data);
    if (data < 2048 || data > 2051)
      fail($sformatf("MON_LAST 0x%08h while idle, expected the idle reading", data));
    write_reg(REG_GAIN_TRIM, 32'd256);
    write_reg(REG_BIAS_TRIM, 32'd0);
    read_trims(gain, bias);
    if (gain != 256 || bias != 0)
      fail($sformatf("written trims read back as gain %0d bias %0d", gain, bias));

    // Traffic again: trims hold for mon_delay, then move from the written values
    beats = expect_index;
    fork
      drive_stream(param("segment_2"), param("segment_3"));
      begin
        wait (expect_index > beats);
        read_trims(gain, bias);
        if (gain != 256 || bias != 0)
          fail($sformatf("trims moved before mon_delay: gain %0d bias %0d", gain, bias));
      end
    join
    wait_cycles(FLUSH_CYCLES);
    read_trims(gain, bias);
    $display("%s: after traffic from written trims gain %0d bias %0d", run_name, gain, bias);
    if (gain < param("gain_3_min") || gain > param("gain_3_max"))
      fail($sformatf("gain %0d did not move toward its target (bounds %0d to %0d)", gain, param("gain_3_min"), param("gain_3_max")));
    if (bias < param("bias_3_min") || bias > param("bias_3_max"))
      fail($sformatf("bias %0d did not move toward its target (bounds %0d to %0d)", bias, param("bias_3_min"), param("bias_3_max")));

    // Frozen with written trims and random segment tables, output checked again
    write_reg(REG_LOOP_CONTROL, loop_control | 32'h1);
    write_reg(REG_GAIN_TRIM, param("frozen_gain"));
    write_reg(REG_BIAS_TRIM, param("frozen_bias") & 32'h3FF);
    read_check(REG_GAIN_TRIM, param("frozen_gain"));
    read_check(REG_BIAS_TRIM, param("frozen_bias") & 32'h3FF);
    load_table("arcsine_b.hex", 32, segments);
    for (int seg = 0; seg < 32; seg++)
      write_reg(REG_ARCSINE_I + 12'(4 * seg), segments[seg]);
    drive_stream(param("segment_3"), stream_q.size());
    finish_expect("loop");
    monitor_on = 1'b0;
    read_check(REG_GAIN_TRIM, param("frozen_gain"));
    read_check(REG_BIAS_TRIM, param("frozen_bias") & 32'h3FF);

    // Drive both trims into their limits with unit shifts and no activity delay
    write_reg(REG_LOOP_CONTROL, 32'h1);
    write_reg(REG_LOOP_TARGET, (param("clamp_ac_target") << 16) | param("clamp_mean_target"));
    write_reg(REG_GAIN_TRIM, param("clamp_gain"));
    write_reg(REG_BIAS_TRIM, param("clamp_bias") & 32'h3FF);
    write_reg(REG_LOOP_CONTROL, 32'h0);
    for (int i = 0; i < 2; i++) begin
      send_reading(12'(param($sformatf("clamp_reading_%0d", i))));
      wait_cycles(32);
      read_check(REG_MON_LAST, param($sformatf("clamp_reading_%0d", i)));
      read_check(REG_GAIN_TRIM, param($sformatf("clamp_gain_%0d", i)));
      read_check(REG_BIAS_TRIM, param($sformatf("clamp_bias_%0d", i)) & 32'h3FF);
    end
    $display("%s: trims held at both limits", run_name);
    late_freeze();
  endtask

  // Issue writes and reads together; they must alternate, the write first
  task automatic alternation(logic [31:0] start_value);
    logic [31:0] values[4];
    logic [31:0] got[4];
    logic [1:0] write_resp[4];
    logic [1:0] read_resp[4];
    int unsigned write_done[4];
    int unsigned read_done[4];
    for (int i = 0; i < 4; i++)
      values[i] = start_value + 32'h0011_0011 * i;
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          fork
            axi_aw(REG_LOOP_TARGET);
            axi_w(values[i], 4'hF);
          join
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          bit answered;
          axi_b(write_resp[i], answered);
          write_done[i] = axi_cycle;
        end
      end
      begin
        for (int i = 0; i < 4; i++)
          axi_ar(REG_LOOP_TARGET);
      end
      begin
        for (int i = 0; i < 4; i++) begin
          bit answered;
          axi_r(got[i], read_resp[i], answered);
          read_done[i] = axi_cycle;
        end
      end
    join
    for (int i = 0; i < 4; i++) begin
      if (write_resp[i] !== OKAY || read_resp[i] !== OKAY)
        fail($sformatf("alternating access %0d answered write %b read %b", i, write_resp[i], read_resp[i]));
      if (got[i] !== values[i])
        fail($sformatf("read %0d returned 0x%08h, expected 0x%08h from write %0d just before it", i, got[i], values[i], i));
      if (!(write_done[i] < read_done[i] && (i == 3 || read_done[i] < write_done[i + 1])))
        fail($sformatf("access %0d out of order: write done at %0d, read at %0d", i, write_done[i], read_done[i]));
    end
  endtask

  task automatic check_reset_values();
    read_check(REG_ID, ID_VALUE);
    read_check(REG_CAPABILITY, {8'h0, 8'd64, 8'd12, 4'h0, 4'(engines)});
    read_check(REG_ENGINE_ENABLE, 32'h0);
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    read_check(REG_STATUS, 32'h0);
    read_check(REG_DROP_COUNT, 32'h0);
    read_check(REG_BLOCK_INDEX, 32'h0);
    read_check(REG_SWAP_INDEX, 32'h0);
    read_check(REG_SWAP_TAKEN, 32'h0);
    read_check(REG_BIST_STATUS, 32'h0);
    read_check(REG_LOOP_CONTROL, LOOP_CONTROL_RESET);
    read_check(REG_LOOP_TARGET, LOOP_TARGET_RESET);
    read_check(REG_GAIN_TRIM, 32'd256);
    read_check(REG_BIAS_TRIM, 32'h0);
    read_check(REG_MON_LAST, 32'h0);
  endtask

  // Arcsine entry of the register run
  function automatic logic [31:0] arcsine_pattern(int seg);
    return {8'hA5, 8'(17 * seg + 3), 6'h3F, 10'(37 * seg - 300)};
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped[14];
    logic [11:0] others[7];
    logic [31:0] other_values[7];
    logic [11:0] read_only[8];
    logic [3:0] strobes[6];
    start_run();
    check_reset_values();
    $display("%s: reset values checked", run_name);

    // Read-write fields; unlisted bits read 0
    write_reg(REG_ENGINE_ENABLE, 32'hFFFF_FFFF);
    read_check(REG_ENGINE_ENABLE, {24'h0, all_engines()});
    write_reg(REG_ENGINE_ENABLE, 32'h0000_00A5);
    read_check(REG_ENGINE_ENABLE, {24'h0, 8'hA5 & all_engines()});
    write_reg(REG_ENGINE_ENABLE, 32'h0);
    write_reg(REG_LOOP_CONTROL, 32'hFFFF_FFFF);
    read_check(REG_LOOP_CONTROL, 32'h03FF_0FF1);
    write_reg(REG_LOOP_CONTROL, 32'h0155_0A31);
    read_check(REG_LOOP_CONTROL, 32'h0155_0A31);
    write_reg(REG_LOOP_CONTROL, LOOP_CONTROL_RESET);
    write_reg(REG_LOOP_TARGET, 32'hFFFF_FFFF);
    read_check(REG_LOOP_TARGET, 32'h0FFF_0FFF);
    write_reg(REG_LOOP_TARGET, 32'h0ABC_0123);
    read_check(REG_LOOP_TARGET, 32'h0ABC_0123);
    write_reg(REG_GAIN_TRIM, 32'hFFFF_FFFF);
    read_check(REG_GAIN_TRIM, 32'h3FF);
    write_reg(REG_GAIN_TRIM, 32'h155);
    read_check(REG_GAIN_TRIM, 32'h155);
    write_reg(REG_BIAS_TRIM, 32'hFFFF_FFFF);
    read_check(REG_BIAS_TRIM, 32'h3FF);
    write_reg(REG_BIAS_TRIM, 32'h200);
    read_check(REG_BIAS_TRIM, 32'h200);
    for (int seg = 0; seg < 32; seg++)
      write_reg(REG_ARCSINE_I + 12'(4 * seg), arcsine_pattern(seg));
    for (int seg = 0; seg < 32; seg++)
      read_check(REG_ARCSINE_I + 12'(4 * seg), arcsine_pattern(seg) & 32'h00FF_03FF);
    $display("%s: read-write fields checked", run_name);

    // Write each other kind of register between two reads of one table entry, an
    // entry other than the one that the write's address bits [6:2] select. Each
    // write stores the value that the later checks expect.
    others = '{REG_ENGINE_ENABLE, REG_STATUS, REG_LOOP_CONTROL, REG_LOOP_TARGET, REG_GAIN_TRIM, REG_BIAS_TRIM, REG_COEF + 12'h014};
    other_values = '{32'h0, 32'h1, LOOP_CONTROL_RESET, 32'h0ABC_0123, 32'h155, 32'h200, 32'h0000_4000};
    foreach (others[i]) begin
      int seg;
      seg = (7 * i + 11) % 32;
      read_check(REG_ARCSINE_I + 12'(4 * seg), arcsine_pattern(seg) & 32'h00FF_03FF);
      write_reg(others[i], other_values[i]);
      read_reg(REG_ARCSINE_I + 12'(4 * seg), data);
      if ((data & 32'h00FF_03FF) !== (arcsine_pattern(seg) & 32'h00FF_03FF))
        fail($sformatf("arcsine entry %0d is 0x%08h after a write of 0x%03h, expected 0x%08h", seg, data, others[i], arcsine_pattern(seg) & 32'h00FF_03FF));
    end
    for (int seg = 0; seg < 32; seg++) begin
      read_reg(REG_ARCSINE_I + 12'(4 * seg), data);
      if ((data & 32'h00FF_03FF) !== (arcsine_pattern(seg) & 32'h00FF_03FF))
        fail($sformatf("arcsine entry %0d is 0x%08h after writes of other registers, expected 0x%08h", seg, data, arcsine_pattern(seg) & 32'h00FF_03FF));
    end
    $display("%s: arcsine tables unchanged by %0d writes of other registers", run_name, $size(others));

    // Read-only and write-only addresses
    read_only = '{REG_ID, REG_CAPABILITY, REG_ENGINE_PARKED, REG_DROP_COUNT, REG_BLOCK_INDEX, REG_SWAP_TAKEN, REG_BIST_STATUS, REG_MON_LAST};
    foreach (read_only[i])
      write_reg(read_only[i], 32'hFFFF_FFFF, SLVERR);
    read_check(REG_ID, ID_VALUE);
    read_check(REG_CAPABILITY, {8'h0, 8'd64, 8'd12, 4'h0, 4'(engines)});
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    read_check(REG_DROP_COUNT, 32'h0);
    read_check(REG_BLOCK_INDEX, 32'h0);
    read_check(REG_SWAP_TAKEN, 32'h0);
    read_check(REG_BIST_STATUS, 32'h0);
    read_check(REG_MON_LAST, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    read_check(REG_STATUS, 32'h0);
    read_refused(REG_BIST_START);
    read_refused(REG_COEF);
    read_refused(REG_COEF + 12'h004);
    read_refused(REG_COEF + 12'h07C);
    read_refused(REG_COEF + 12'h080);
    read_refused(REG_COEF + 12'h0FC);

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h038, 12'h03C, 12'h054, 12'h0FC, 12'h180, 12'h3FC, 12'h500, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      read_refused(unmapped[i]);
      write_reg(unmapped[i], 32'h5A5A_5A5A, SLVERR);
    end

    // Partial strobes are refused with no effect
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    foreach (strobes[i])
      write_reg(REG_LOOP_TARGET, 32'h0555_0666, SLVERR, strobes[i]);
    read_check(REG_LOOP_TARGET, 32'h0ABC_0123);
    write_reg(REG_ENGINE_ENABLE, 32'hFF, SLVERR, 4'h1);
    read_check(REG_ENGINE_ENABLE, 32'h0);
    write_reg(REG_COEF + 12'h010, 32'h1234_5678, SLVERR, 4'h3);
    write_reg(REG_GAIN_TRIM, 32'h3, SLVERR, 4'h1);
    read_check(REG_GAIN_TRIM, 32'h155);
    write_reg(12'h008, 32'h1, SLVERR, 4'h1);

    // Address bits 1 and 0 are ignored
    read_check(REG_ID | 12'h003, ID_VALUE);
    write_reg(REG_LOOP_TARGET | 12'h002, 32'h0321_0765);
    read_check(REG_LOOP_TARGET, 32'h0321_0765);

    // Write data ahead of the write address
    begin
      logic [1:0] resp;
      axi_write(REG_ARCSINE_I + 12'h00C, 32'h0033_0155, 4'hF, resp, 1'b1);
      check_equal("response to a write with data first", {30'h0, resp}, {30'h0, OKAY});
      read_check(REG_ARCSINE_I + 12'h00C, 32'h0033_0155);
      axi_write(12'h054, 32'h1, 4'hF, resp, 1'b1);
      check_equal("response to an unmapped write with data first", {30'h0, resp}, {30'h0, SLVERR});
    end
    $display("%s: error responses checked", run_name);

    // Coefficient writes, swap arming and the coefficient lock; a write leaves
    // every engine parked
    write_reg(REG_COEF, 32'h0000_4000);
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    write_reg(REG_COEF + 12'h0FC, 32'h0000_4000);
    read_check(REG_ENGINE_PARKED, {24'h0, all_engines()});
    write_reg(REG_SWAP_INDEX, 32'h0000_1234);
    read_check(REG_STATUS, 32'h6);
    read_check(REG_SWAP_INDEX, 32'h0000_1234);
    write_reg(REG_SWAP_INDEX, 32'h0000_0055, SLVERR);
    read_check(REG_SWAP_INDEX, 32'h0000_1234);
    write_reg(REG_COEF + 12'h040, 32'h0000_4000, SLVERR);

    // BIST requests
    write_reg(REG_BIST_START, 32'h0, SLVERR);
    write_reg(REG_BIST_START, 32'h3, SLVERR);
    write_reg(REG_BIST_START, 32'h100, SLVERR);
    if (engines < 8)
      write_reg(REG_BIST_START, 32'h1 << engines, SLVERR);
    write_reg(REG_ENGINE_ENABLE, 32'h1);
    write_reg(REG_BIST_START, 32'h1, SLVERR);
    write_reg(REG_ENGINE_ENABLE, 32'h0);
    poll(REG_ENGINE_PARKED, 32'h1, 32'h1, 200, "engine 0 parking");
    write_reg(REG_BIST_START, 32'h1 << (engines - 1));
    write_reg(REG_BIST_START, 32'h1 << (engines - 1), SLVERR);
    read_check(REG_BIST_STATUS, 32'h0);
    poll(REG_BIST_STATUS, 32'hFF, 32'h1 << (engines - 1), 8000, "BIST completion");
    read_check(REG_BIST_STATUS, 32'h1 << (engines - 1));
    $display("%s: swap, lock and BIST requests checked", run_name);

    // Alternation after an AXI reset, the first access in its first cycle
    axi_reset_pulse(6);
    alternation(32'h0100_0200);
    read_check(REG_SWAP_INDEX, 32'h0000_1234);
    $display("%s: read and write alternate, the write first", run_name);

    // Core reset in the middle of a BIST run, then BIST again on the same engine
    write_reg(REG_BIST_START, 32'h1);
    wait_cycles(200);
    read_check(REG_BIST_STATUS, 32'h0, 32'h101);
    read_check(REG_ENGINE_PARKED, 32'h0, 32'h1);
    core_reset_pulse(12);
    wait_cycles(8);
    out_mode = OUT_CHECK;
    burst_check = 1'b1;
    read_check(REG_BIST_STATUS, 32'h0);
    poll(REG_ENGINE_PARKED, 32'hFF, {24'h0, all_engines()}, 200, "parking after the core reset");
    write_reg(REG_BIST_START, 32'h1);
    poll(REG_BIST_STATUS, 32'hFFFF, 32'h1, 8000, "BIST after the core reset");
    $display("%s: BIST cut by a core reset, then run again to the end", run_name);

    // Shift outside reset, which leaves the flops of both domains arbitrary, then
    // reset both domains. The outputs mean nothing until the resets have acted.
    out_mode = OUT_OFF;
    shifting = 1'b1;
    core_point();
    scan_en <= 1'b1;
    wait_cycles(24);
    core_point();
    scan_en <= 1'b0;
    reset_both();
    shifting = 1'b0;
    out_mode = OUT_CHECK;
    burst_check = 1'b1;
    check_reset_values();
    write_reg(REG_LOOP_TARGET, 32'h0ABC_0123);
    read_check(REG_LOOP_TARGET, 32'h0ABC_0123);
    $display("%s: reset values checked after a shift", run_name);
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_dir = {"tests/cases/", run_name};
    $display("%s: core period %0.4f ns", run_name, period_ns);

    // Drive noise on the AXI inputs between AXI edges, except in the runs that
    // give the power activity, where it would add toggles that no master makes
    axi_noise_on = run_name != "workload" && run_name != "half_load" && run_name != "idle";
    if (axi_noise_on)
      $display("%s: AXI inputs carry noise at the core edges between AXI edges", run_name);
    case (run_name)
      "workload": run_workload();
      "half_load": run_half_load();
      "idle": run_idle();
      "gaps": run_gaps();
      "swap": run_swap();
      "park": run_park();
      "overrun": run_overrun();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "bist": run_bist();
      "loop": run_loop();
      "registers": run_registers();
      default: fail("unknown run");
    endcase
    $display("%s: AXI outputs moved at %0d AXI edges", run_name, axi_output_edges);
    if (axi_output_edges == 0)
      fail("the AXI outputs never moved, so their timing was not checked");
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d core cycles, %0d errors", run_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
