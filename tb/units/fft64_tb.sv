// FFT unit testbench

`timescale 1ns / 1ps

module fft64_tb;
  import cdpd_datapath_pkg::*;

  parameter bit INVERSE = 1'b0;

  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_OUTPUTS = 4096;
  localparam int DRAIN       = 120;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [4:0]  in_index;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        out_valid;
  logic [4:0]  out_k;
  logic [31:0] out_a;
  logic [31:0] out_b;

  always #0.5 clk = ~clk;

  cdpd_fft64 #(
    .INVERSE (INVERSE)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_k     (out_k),
    .out_a     (out_a),
    .out_b     (out_b)
  );

  logic [79:0] stimulus [MAX_CYCLES];
  logic [87:0] expected [MAX_OUTPUTS];
  string       vectors;
  int          cycles;
  int          outputs;
  int          latency;
  int          next_output;
  int          errors;
  int          file;

  // Compare one output cycle with the next expected pair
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
    $display("fft64_tb: INVERSE=%0d, %0d cycles, %0d expected pairs, FFT64_LATENCY=%0d", INVERSE, cycles, outputs,
             FFT64_LATENCY);
    errors = 0;
    next_output = 0;
    if (latency != FFT64_LATENCY) begin
      $display("FAIL: FFT64_LATENCY is %0d, the vectors expect %0d", FFT64_LATENCY, latency);
      errors++;
    end

    // Reset
    rst = 1'b1;
    in_valid = 1'b0;
    in_index = '0;
    in_a = '0;
    in_b = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Check the outputs of each cycle, then drive its inputs
    for (int cycle = 0; cycle < cycles + latency + DRAIN; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle < cycles) begin
        rst      = stimulus[cycle][76];
        in_valid = stimulus[cycle][72];
        in_index = stimulus[cycle][68:64];
        in_a     = stimulus[cycle][63:32];
        in_b     = stimulus[cycle][31:0];
      end else begin
        rst      = 1'b0;
        in_valid = 1'b0;
      end
      if (cycle % 500 == 0) $display("fft64_tb: cycle %0d, %0d pairs checked, %0d errors", cycle, next_output, errors);
    end

    if (next_output != outputs) begin
      $display("FAIL: %0d of %0d expected pairs seen", next_output, outputs);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fft64_tb INVERSE=%0d: %0d pairs bit-exact at latency %0d", INVERSE, outputs, FFT64_LATENCY);
    end else begin
      $display("FAIL fft64_tb INVERSE=%0d: %0d errors", INVERSE, errors);
    end
    $finish;
  end

endmodule
