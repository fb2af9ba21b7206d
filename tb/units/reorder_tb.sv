// Reorder unit testbench

`timescale 1ns / 1ps

module reorder_tb;
  import cdpd_datapath_pkg::*;

  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_OUTPUTS = 4096;
  localparam int DRAIN       = 80;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [4:0]  in_k;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        out_valid;
  logic [4:0]  out_k;
  logic [31:0] out_a;
  logic [31:0] out_b;
  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic        mem_ren;
  logic [5:0]  mem_raddr;
  logic [63:0] mem_rdata;

  always #0.5 clk = ~clk;

  cdpd_reorder dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_k      (in_k),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_k     (out_k),
    .out_a     (out_a),
    .out_b     (out_b),
    .mem_wen   (mem_wen),
    .mem_waddr (mem_waddr),
    .mem_wdata (mem_wdata),
    .mem_ren   (mem_ren),
    .mem_raddr (mem_raddr),
    .mem_rdata (mem_rdata)
  );

  // SRAM: write on the edge under the mask, read data one cycle later, old word on a collision
  logic [63:0] memory [64];
  logic [63:0] write_mask;

  assign write_mask = '1;

  always_ff @(posedge clk) begin
    if (mem_wen) begin
      memory[mem_waddr] <= (memory[mem_waddr] & ~write_mask) | (mem_wdata & write_mask);
    end
    if (mem_ren) begin
      mem_rdata <= memory[mem_raddr];
    end
  end

  logic [79:0] stimulus [MAX_CYCLES];
  logic [87:0] expected [MAX_OUTPUTS];
  string       vectors;
  int          cycles;
  int          outputs;
  int          latency;
  int          next_output;
  int          errors;
  int          idle_enables;
  int          file;

  task automatic check_outputs(input int cycle);
    logic [87:0] entry;
    if (!out_valid) begin
      if (next_output < outputs && int'(expected[next_output][87:72]) == cycle) begin
        errors++;
        if (errors <= 10) $display("FAIL cycle %0d: expected k=%0d, out_valid low", cycle, expected[next_output][71:64]);
        next_output++;
      end
      return;
    end
    if (next_output >= outputs) begin
      errors++;
      if (errors <= 10) $display("FAIL cycle %0d: unexpected output k=%0d", cycle, out_k);
      return;
    end
    entry = expected[next_output];
    next_output++;
    if (int'(entry[87:72]) != cycle || entry[71:64] != {3'b0, out_k} || entry[63:32] != out_a || entry[31:0] != out_b) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL cycle %0d: got k=%0d a=%08x b=%08x, expected cycle %0d k=%0d a=%08x b=%08x", cycle, out_k, out_a,
                 out_b, entry[87:72], entry[71:64], entry[63:32], entry[31:0]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    file = $fopen({vectors, "/config.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %d %d", cycles, outputs, latency) != 3) begin
      $display("FAIL: cannot read %s/config.txt", vectors);
      $finish;
    end
    $fclose(file);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({vectors, "/expect.hex"}, expected, 0, outputs - 1);
    $display("reorder_tb: %0d cycles, %0d expected pairs, REORDER_READ_DELAY=%0d REORDER_LATENCY=%0d", cycles, outputs,
             REORDER_READ_DELAY, REORDER_LATENCY);
    errors = 0;
    idle_enables = 0;
    next_output = 0;
    if (latency != REORDER_LATENCY) begin
      $display("FAIL: REORDER_LATENCY is %0d, the vectors expect %0d", REORDER_LATENCY, latency);
      errors++;
    end

    rst = 1'b1;
    in_valid = 1'b0;
    in_k = '0;
    in_a = '0;
    in_b = '0;
    // Hold the first reset ten cycles: the RTL's checks act once rst has held for eight
    repeat (10) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles + latency + DRAIN; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle < cycles) begin
        rst      = stimulus[cycle][76];
        in_valid = stimulus[cycle][72];
        in_k     = stimulus[cycle][68:64];
        in_a     = stimulus[cycle][63:32];
        in_b     = stimulus[cycle][31:0];
      end else begin
        rst      = 1'b0;
        in_valid = 1'b0;
      end

      // SRAM enables only for real traffic
      #0.1;
      if (mem_wen != in_valid || (mem_ren && !(next_output < outputs && int'(expected[next_output][87:72]) <= cycle + 1)
                                   && !rst)) begin
        idle_enables++;
        if (idle_enables <= 5) $display("FAIL cycle %0d: SRAM enable without traffic (wen %0d ren %0d)", cycle, mem_wen,
                                        mem_ren);
      end
      if (cycle % 500 == 0) $display("reorder_tb: cycle %0d, %0d pairs checked, %0d errors", cycle, next_output, errors);
    end

    errors += idle_enables;
    if (next_output != outputs) begin
      $display("FAIL: %0d of %0d expected pairs seen", next_output, outputs);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS reorder_tb: %0d pairs in natural order at latency %0d", outputs, REORDER_LATENCY);
    end else begin
      $display("FAIL reorder_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
