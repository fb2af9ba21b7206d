// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_ENGINE_ENABLE = 12'h010;
  localparam logic [11:0] REG_ENGINE_PARKED = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_BLOCK_INDEX = 12'h020;
  localparam logic [11:0] REG_SWAP_INDEX = 12'h024;
  localparam logic [11:0] REG_LOOP_TARGET = 12'h044;
  localparam logic [11:0] REG_GAIN_TRIM = 12'h048;
  localparam logic [11:0] REG_MON_LAST = 12'h050;
  localparam logic [11:0] REG_ARCSINE_I = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 16;
  localparam int AXI_TIMEOUT = 200;
  localparam int MAX_ERRORS = 10;

  // Clocks, the AXI clock rising with every other core edge
  // The DUT sees the AXI clock only as axi_phase, high in every core cycle that
  // ends with a rising AXI edge and changed at the falling core edge.
  real period_ns = 0.8889;
  reg clk = 1'b0;
  reg axi_aclk = 1'b0;
  reg axi_phase = 1'b1;
  integer cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("four_state: core period %0.4f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      axi_phase = !axi_aclk;
    end
  end

  // Ports, every input driven to a known value from time 0
  reg rst_n = 1'b0;
  reg axi_aresetn = 1'b0;
  reg shaper_valid = 1'b0;
  reg [239:0] shaper_data = 240'h0;
  wire dac_valid;
  wire [191:0] dac_code;
  reg [11:0] s_axi_awaddr = 12'h0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'h0;
  reg [3:0] s_axi_wstrb = 4'h0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [11:0] s_axi_araddr = 12'h0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  reg mon_valid = 1'b0;
  reg [11:0] mon_data = 12'h0;
  reg scan_en = 1'b0;

  cdpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .shaper_valid(shaper_valid),
    .shaper_data(shaper_data),
    .dac_valid(dac_valid),
    .dac_code(dac_code),
    .axi_phase(axi_phase),
    .axi_aresetn(axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .mon_valid(mon_valid),
    .mon_data(mon_data),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out()
  );

  // Error reporting
  integer errors = 0;

  task fail(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("four_state: stopped after %0d errors", errors);
        $display("FOUR_STATE FAIL");
        $finish;
      end
    end
  endtask

  // Check the outputs at every falling core edge once both resets have acted
  reg checking = 1'b0;
  integer checked = 0;
  integer valid_beats = 0;
  integer responses = 0;
  reg [8*120-1:0] text;

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown(dac_valid))
        fail("dac_valid is unknown");
      if ($isunknown(dac_code)) begin
        $sformat(text, "dac_code is unknown with dac_valid %b: %h", dac_valid, dac_code);
        fail(text);
      end
      if (dac_valid === 1'b1)
        valid_beats = valid_beats + 1;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) begin
        $sformat(text, "READY unknown: awready %b wready %b arready %b", s_axi_awready, s_axi_wready, s_axi_arready);
        fail(text);
      end
      if ($isunknown({s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp})) begin
        $sformat(text, "response unknown: bvalid %b bresp %b rvalid %b rresp %b", s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp);
        fail(text);
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
        $sformat(text, "rdata unknown with rvalid: %h", s_axi_rdata);
        fail(text);
      end
    end
  end

  // Wait for a falling core edge after which the AXI clock rises
  task axi_point;
    begin
      @(negedge clk);
      while (axi_aclk)
        @(negedge clk);
    end
  endtask

  task wait_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        @(negedge clk);
    end
  endtask

  // AXI master, one access at a time. A READY or VALID seen at one point was
  // taken by the AXI edge before the next point.
  task axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb, input [1:0] want);
    integer waited;
    reg aw_seen;
    reg w_seen;
    reg b_seen;
    reg [1:0] resp;
    begin
      axi_point();
      s_axi_awaddr <= addr;
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= data;
      s_axi_wstrb <= strb;
      s_axi_wvalid <= 1'b1;
      waited = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_TIMEOUT) begin
        aw_seen = s_axi_awready === 1'b1;
        w_seen = s_axi_wready === 1'b1;
        axi_point();
        if (aw_seen)
          s_axi_awvalid <= 1'b0;
        if (w_seen)
          s_axi_wvalid <= 1'b0;
        waited = waited + 1;
      end
      s_axi_bready <= 1'b1;
      b_seen = 1'b0;
      while (!b_seen && waited < AXI_TIMEOUT) begin
        b_seen = s_axi_bvalid === 1'b1;
        resp = s_axi_bresp;
        axi_point();
        waited = waited + 1;
      end
      s_axi_bready <= 1'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      if (!b_seen) begin
        $sformat(text, "write 0x%03h timed out", addr);
        fail(text);
      end
      else if (resp !== want) begin
        $sformat(text, "write 0x%03h answered %b, expected %b", addr, resp, want);
        fail(text);
      end
      responses = responses + 1;
    end
  endtask

  task axi_read(input [11:0] addr, input [1:0] want, output [31:0] data);
    integer waited;
    reg ar_seen;
    reg r_seen;
    reg [1:0] resp;
    begin
      axi_point();
      s_axi_araddr <= addr;
      s_axi_arvalid <= 1'b1;
      waited = 0;
      ar_seen = 1'b0;
      while (!ar_seen && waited < AXI_TIMEOUT) begin
        ar_seen = s_axi_arready === 1'b1;
        axi_point();
        waited = waited + 1;
      end
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b1;
      r_seen = 1'b0;
      while (!r_seen && waited < AXI_TIMEOUT) begin
        r_seen = s_axi_rvalid === 1'b1;
        resp = s_axi_rresp;
        data = s_axi_rdata;
        axi_point();
        waited = waited + 1;
      end
      s_axi_rready <= 1'b0;
      if (!r_seen) begin
        $sformat(text, "read 0x%03h timed out", addr);
        fail(text);
      end
      else if (resp !== want) begin
        $sformat(text, "read 0x%03h answered %b, expected %b", addr, resp, want);
        fail(text);
      end
      responses = responses + 1;
    end
  endtask

  // Monitor readings every 16 AXI cycles while enabled
  reg monitor_on = 1'b0;
  integer monitor_count = 0;

  always @(negedge clk) begin
    if (!axi_aclk) begin
      if (monitor_on && monitor_count % 16 == 0) begin
        mon_valid <= 1'b1;
        mon_data <= 12'd2000 + monitor_count[11:0];
      end
      else begin
        mon_valid <= 1'b0;
      end
      monitor_count = monitor_count + 1;
    end
  end

  // Random beats with gaps
  integer seed = 1;
  reg streaming = 1'b0;

  task drive_stream(input integer cycles);
    integer i;
    integer s;
    begin
      streaming = 1'b1;
      for (i = 0; i < cycles; i = i + 1) begin
        @(negedge clk);
        if (($random(seed) & 3) != 0) begin
          shaper_valid <= 1'b1;
          for (s = 0; s < 240; s = s + 32)
            shaper_data[s +: 32] <= $random(seed);
        end
        else begin
          shaper_valid <= 1'b0;
          shaper_data <= 240'h0;
        end
      end
      @(negedge clk);
      shaper_valid <= 1'b0;
      shaper_data <= 240'h0;
      streaming = 1'b0;
    end
  endtask

  // Run
  integer total_cycles = 160;
  integer engines = 0;
  integer k;
  reg [31:0] data;
  reg [31:0] index;

  initial begin
    if ($value$plusargs("cycles=%d", total_cycles))
      $display("four_state: %0d cycles of traffic", total_cycles);

    // Apply both resets with both clocks running, and check once they have acted
    wait_cycles(CHECK_FROM);
    checking = 1'b1;
    $display("four_state: checking outputs from cycle %0d, resets held low", cycle);
    wait_cycles(RESET_CYCLES - CHECK_FROM);
    axi_point();
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    $display("four_state: both resets released at cycle %0d", cycle);

    // Identify the block and set up one table, a swap and every engine
    axi_read(REG_ID, 2'b00, data);
    if (data !== 32'h4344_5044) begin
      $sformat(text, "ID reads 0x%08h", data);
      fail(text);
    end
    axi_read(REG_CAPABILITY, 2'b00, data);
    engines = data[3:0];
    $display("four_state: %0d engines", engines);
    for (k = 0; k < 32; k = k + 1)
      axi_write(REG_ARCSINE_I + 4 * k, {8'd0, 8'd16, 6'd0, 10'((16 * (k % 16) - 128))}, 4'hF, 2'b00);
    for (k = 0; k < 64; k = k + 1)
      axi_write(REG_COEF + 4 * k, 32'h0000_4000, 4'hF, 2'b00);
    axi_read(REG_BLOCK_INDEX, 2'b00, index);
    axi_write(REG_SWAP_INDEX, index, 4'hF, 2'b00);
    axi_write(REG_ENGINE_ENABLE, 32'hFF, 4'hF, 2'b00);
    $display("four_state: tables written and engines enabled at cycle %0d", cycle);

    // Stream with monitor readings and AXI accesses alongside, error responses included
    monitor_on = 1'b1;
    fork
      drive_stream(total_cycles);
      begin
        while (streaming) begin
          axi_read(REG_STATUS, 2'b00, data);
          axi_read(REG_ENGINE_PARKED, 2'b00, data);
          axi_read(REG_MON_LAST, 2'b00, data);
          axi_write(REG_LOOP_TARGET, 32'h0200_0800, 4'h3, 2'b10);
          axi_read(12'h800, 2'b10, data);
          axi_write(REG_GAIN_TRIM, 32'd256, 4'hF, 2'b00);
        end
      end
    join
    monitor_on = 1'b0;
    wait_cycles(300);
    $display("four_state: stream done at cycle %0d, %0d valid output beats", cycle, valid_beats);

    // Core reset alone, then AXI reset alone, each followed by an access
    rst_n <= 1'b0;
    wait_cycles(12);
    axi_point();
    rst_n <= 1'b1;
    axi_read(REG_ENGINE_ENABLE, 2'b00, data);
    axi_point();
    axi_aresetn <= 1'b0;
    wait_cycles(12);
    axi_point();
    axi_aresetn <= 1'b1;
    axi_read(REG_ID, 2'b00, data);
    wait_cycles(16);

    $display("four_state: %0d cycles checked, %0d output beats, %0d AXI responses, %0d errors", checked, valid_beats, responses, errors);
    if (valid_beats == 0)
      fail("no output beat left the lane, so dac_code was never checked while valid");
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(period_ns * 200000.0);
    $display("ERROR watchdog expired");
    $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
