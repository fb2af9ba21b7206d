// Coefficient multiply unit testbench

`timescale 1ns / 1ps

module coef_mult_tb;
  import cdpd_datapath_pkg::*;

  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_OUTPUTS = 4096;
  localparam int DRAIN       = 40;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [4:0]  in_k;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        in_table;
  logic        coef_ren;
  logic [5:0]  coef_raddr;
  logic [63:0] coef_rdata;
  logic        out_valid;
  logic [4:0]  out_k;
  logic [31:0] out_a;
  logic [31:0] out_b;

  always #0.5 clk = ~clk;

  cdpd_coef_mult dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_k       (in_k),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_table   (in_table),
    .coef_ren   (coef_ren),
    .coef_raddr (coef_raddr),
    .coef_rdata (coef_rdata),
    .out_valid  (out_valid),
    .out_k      (out_k),
    .out_a      (out_a),
    .out_b      (out_b)
  );

  // Coefficient SRAM read port: data one cycle after the enable, held otherwise
  logic [63:0] coefficients [64];

  always_ff @(posedge clk) begin
    if (coef_ren) begin
      coef_rdata <= coefficients[coef_raddr];
    end
  end

  logic [83:0] stimulus [MAX_CYCLES];
  logic [87:0] expected [MAX_OUTPUTS];
  string       vectors;
  int          cycles;
  int          outputs;
  int          latency;
  int          next_output;
  int          errors;
  int          idle_reads;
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
    $readmemh({vectors, "/coef.hex"}, coefficients);
    $display("coef_mult_tb: %0d cycles, %0d expected pairs, COEF_MULT_LATENCY=%0d", cycles, outputs, COEF_MULT_LATENCY);
    errors = 0;
    idle_reads = 0;
    next_output = 0;
    if (latency != COEF_MULT_LATENCY) begin
      $display("FAIL: COEF_MULT_LATENCY is %0d, the vectors expect %0d", COEF_MULT_LATENCY, latency);
      errors++;
    end

    rst = 1'b1;
    in_valid = 1'b0;
    in_k = '0;
    in_a = '0;
    in_b = '0;
    in_table = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles + latency + DRAIN; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle < cycles) begin
        rst      = stimulus[cycle][80];
        in_valid = stimulus[cycle][76];
        in_table = stimulus[cycle][72];
        in_k     = stimulus[cycle][68:64];
        in_a     = stimulus[cycle][63:32];
        in_b     = stimulus[cycle][31:0];
      end else begin
        rst      = 1'b0;
        in_valid = 1'b0;
      end

      // Coefficient reads only with data, at the data's own address
      #0.1;
      if (coef_ren != in_valid || (coef_ren && coef_raddr != {in_table, in_k})) begin
        idle_reads++;
        if (idle_reads <= 5) $display("FAIL cycle %0d: coefficient read %0d at %0d", cycle, coef_ren, coef_raddr);
      end
      if (cycle % 500 == 0) $display("coef_mult_tb: cycle %0d, %0d pairs checked, %0d errors", cycle, next_output, errors);
    end

    errors += idle_reads;
    if (next_output != outputs) begin
      $display("FAIL: %0d of %0d expected pairs seen", next_output, outputs);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS coef_mult_tb: %0d products bit-exact at latency %0d", outputs, COEF_MULT_LATENCY);
    end else begin
      $display("FAIL coef_mult_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
