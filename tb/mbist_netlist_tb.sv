// Engine BIST on the netlist

`timescale 1ns/1ps

module mbist_netlist_tb;

  // March C- takes 6 elements of 65 cycles, so 600 cycles leave room for the port registers
  localparam int BIST_LIMIT = 600;
  localparam int PARK_LIMIT = 64;

  // Core clock, 1.125 GHz
  logic clk = 1'b0;

  always #0.444 clk = ~clk;

  // Engine with its block and coefficient ports idle
  logic         rst_n = 1'b0;
  logic         park = 1'b0;
  logic         bist_start = 1'b0;
  logic         parked;
  logic         bist_done;
  logic         bist_fail;
  logic         blk_ready;
  logic         out_valid;
  logic [191:0] out_data;
  logic [1:0]   scan_out;

  cdpd_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_data   (240'd0),
    .blk_load   (1'b0),
    .blk_beat   (3'd0),
    .blk_first  (1'b0),
    .blk_table  (1'b0),
    .blk_abort  (1'b0),
    .blk_ready  (blk_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .coef_we    (1'b0),
    .coef_addr  (6'd0),
    .coef_half  (1'b0),
    .coef_data  (32'd0),
    .park       (park),
    .parked     (parked),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int cycles;

  // Count an unknown value as a failure, since this is a four-state netlist simulation
  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $display("ERROR %s", message);
      errors++;
    end else begin
      $display("ok    %s", message);
    end
  endtask

  // Change inputs at the falling edge, away from the flops' capture edge
  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    // Reset
    idle(8);
    rst_n = 1'b1;
    idle(4);
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail are low after reset");
    check(parked === 1'b0, "parked is low without park");

    // Start without park, which the engine must refuse
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    idle(BIST_LIMIT);
    check(bist_done === 1'b0, "bist_start is refused while the engine is not parked");

    // Park
    park = 1'b1;
    cycles = 0;
    while (parked !== 1'b1 && cycles < PARK_LIMIT) begin
      idle(1);
      cycles++;
    end
    check(parked === 1'b1, $sformatf("parked rises %0d cycles after park", cycles));

    // Run March C- over the three SRAMs
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    idle(3);
    check(parked === 1'b0, "parked is low while BIST runs");
    cycles = 4;
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      idle(1);
      cycles++;
    end
    $display("BIST done %b after %0d cycles, bist_fail %b", bist_done, cycles, bist_fail);
    check(bist_done === 1'b1, "bist_done rises");
    check(bist_fail === 1'b0, "bist_fail is low with bist_done");

    // Check that the result holds and the engine parks again
    idle(8);
    check(bist_done === 1'b1 && bist_fail === 1'b0, "the result holds after BIST");
    check(parked === 1'b1, "parked is high again after BIST");

    if (errors == 0) begin
      $display("PASS engine BIST");
    end else begin
      $display("FAIL engine BIST, %0d errors", errors);
    end
    $finish;
  end

endmodule
