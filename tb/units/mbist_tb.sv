// Memory BIST testbench

module mbist_tb;

  parameter bit EXPECT_FAIL = 1'b0;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BIST and three SRAMs, functional ports driven by the testbench
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic             active;
  logic             done;
  logic             fail;
  logic             test_mode;
  logic             test_ren;
  logic [5:0]       test_raddr;
  logic             test_wen;
  logic [5:0]       test_waddr;
  logic [63:0]      test_wdata;
  logic [63:0]      test_wmask;
  logic [2:0][63:0] rdata;
  logic             ren = 1'b0;
  logic [5:0]       raddr = 6'd0;
  logic             wen = 1'b0;
  logic [5:0]       waddr = 6'd0;
  logic [63:0]      wdata = '0;

  cdpd_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .active     (active),
    .done       (done),
    .fail       (fail),
    .test_mode  (test_mode),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask),
    .rdata      (rdata)
  );

  for (genvar i = 0; i < 3; i++) begin : g_sram
    cdpd_sram_1r1w_64x64 u_sram (
      .clk        (clk),
      .scan_en    (1'b0),
      .ren        (ren),
      .raddr      (raddr),
      .rdata      (rdata[i]),
      .wen        (wen),
      .waddr      (waddr),
      .wdata      (wdata),
      .wmask      ('1),
      .test_mode  (test_mode),
      .test_ren   (test_ren),
      .test_raddr (test_raddr),
      .test_wen   (test_wen),
      .test_waddr (test_waddr),
      .test_wdata (test_wdata),
      .test_wmask (test_wmask)
    );
  end

  int errors = 0;

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  // Fill the SRAMs through the functional port with a pattern
  task automatic fill(logic [63:0] seed);
    for (int a = 0; a < 64; a++) begin
      wen   = 1'b1;
      waddr = 6'(a);
      wdata = seed ^ {a[15:0], a[15:0], a[15:0], a[15:0]};
      step();
    end
    wen = 1'b0;
  endtask

  // Run BIST and return its length in cycles
  task automatic run_bist(output int length);
    int started;
    start = 1'b1;
    step();
    start = 1'b0;
    started = cycle;
    if (done || fail || !active) begin
      $display("ERROR cycle %0d: start gave active %b done %b fail %b", cycle, active, done, fail);
      errors++;
    end
    while (!done && cycle - started < 2000) begin
      if (!test_mode) begin
        $display("ERROR cycle %0d: test mode low while BIST runs", cycle);
        errors++;
      end
      step();
    end
    length = cycle - started;
    if (!done || active || test_mode || test_ren || test_wen) begin
      $display("ERROR cycle %0d: BIST did not finish cleanly", cycle);
      errors++;
    end
  endtask

  // Read every word through the functional port and expect zero
  task automatic check_zero();
    for (int a = 0; a <= 64; a++) begin
      ren   = (a < 64);
      raddr = 6'(a);
      step();
      if (a > 0) begin
        for (int i = 0; i < 3; i++) begin
          if (rdata[i] !== '0) begin
            $display("ERROR: SRAM %0d word %0d is %h after BIST", i, a - 1, rdata[i]);
            errors++;
          end
        end
      end
    end
    ren = 1'b0;
  endtask

  initial begin
    int length;

    step();
    step();
    rst = 1'b0;
    if (done || fail || active || test_mode) begin
      $display("ERROR: BIST state after reset");
      errors++;
    end

    // Run once over a pattern
    fill(64'h5a5a_0f0f_3c3c_a5a5);
    run_bist(length);
    $display("cycle %0d: BIST done in %0d cycles, fail %b", cycle, length, fail);
    if (fail !== EXPECT_FAIL) begin
      $display("ERROR: bist_fail %b, expected %b", fail, EXPECT_FAIL);
      errors++;
    end
    if (!EXPECT_FAIL) begin
      check_zero();
    end

    // Hold the result until the next start
    repeat (20) step();
    if (!done || fail !== EXPECT_FAIL) begin
      $display("ERROR: BIST result not held");
      errors++;
    end

    // Reset in the middle of a run, then run again
    fill(64'hffff_0000_ffff_0000);
    start = 1'b1;
    step();
    start = 1'b0;
    repeat (150) step();
    rst = 1'b1;
    step();
    rst = 1'b0;
    if (done || fail || active || test_mode) begin
      $display("ERROR: BIST state after a reset in the middle of a run");
      errors++;
    end
    $display("cycle %0d: reset in the middle of a run", cycle);
    run_bist(length);
    $display("cycle %0d: BIST done in %0d cycles, fail %b", cycle, length, fail);
    if (fail !== EXPECT_FAIL) begin
      $display("ERROR: bist_fail %b, expected %b", fail, EXPECT_FAIL);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "mbist_tb: FAIL with %0d errors", errors);
    end
    $display("mbist_tb: PASS (bist_fail %b as expected)", fail);
    $finish;
  end

endmodule
