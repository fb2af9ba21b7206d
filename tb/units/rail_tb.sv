// Rail map unit testbench

module rail_tb;

  localparam int LATENCY = 6;

  logic              clk = 1'b0;
  logic              rst;
  logic              valid_in;
  logic [LATENCY:0]  valid_pipe;
  logic [7:0]        value;
  logic [15:0][17:0] segment_table;
  logic [9:0]        gain;
  logic [9:0]        bias;
  logic [7:0]        code;

  int                errors;
  int                checks;
  int                expected [$];

  always #5 clk = ~clk;

  // Shared valid pipeline, as the collector drives it
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:0], valid_in};
    end
  end

  cdpd_rail_map dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .load          ({valid_pipe[4:0], valid_in}),
    .out_valid     (valid_pipe[5]),
    .value         (value),
    .segment_table (segment_table),
    .gain          (gain),
    .bias_term     (17'(signed'(bias)) * 17'sd64 + 17'sd128),
    .code          (code)
  );

  // Golden map from the rail arithmetic
  function automatic int golden(int v);
    int u;
    int seg;
    int off;
    int base;
    int slope;
    int d;
    int t;
    u     = v + 128;
    seg   = u / 16;
    off   = u % 16;
    base  = int'(signed'(segment_table[seg][9:0]));
    slope = int'(segment_table[seg][17:10]);
    d     = base + ((slope * off + 8) >>> 4);
    t     = (d * int'(gain) + int'(signed'(bias)) * 64 + 128) >>> 8;
    if (t > 127) t = 127;
    if (t < -128) t = -128;
    return t + 128;
  endfunction

  // Present one value per cycle and check the code LATENCY cycles later
  task automatic drive(bit valid, int v);
    @(negedge clk);
    if (valid_pipe[LATENCY - 1]) begin
      checks++;
      if (expected.size() == 0) begin
        $display("ERROR: output beat with nothing expected");
        errors++;
      end else begin
        int want;
        want = expected.pop_front();
        if (code !== 8'(want)) begin
          $display("ERROR: code %02h, expected %02h", code, want);
          errors++;
        end
      end
    end else if (!rst && code !== 8'h80) begin
      $display("ERROR: code %02h while idle, expected 80", code);
      errors++;
    end
    valid_in = valid;
    value    = 8'(v);
    if (valid) begin
      expected.push_back(golden(v));
    end
  endtask

  task automatic flush();
    repeat (LATENCY + 2) drive(0, 0);
    if (expected.size() != 0) begin
      $display("ERROR: %0d codes never came out", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    errors   = 0;
    checks   = 0;
    rst      = 1'b1;
    valid_in = 1'b0;
    value    = '0;
    gain     = 10'd256;
    bias     = 10'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (code !== 8'h80) begin
      $display("ERROR: code %02h after reset, expected 80", code);
      errors++;
    end

    // Identity table: every value maps to itself in offset binary
    $display("identity table, all 256 values");
    for (int s = 0; s < 16; s++) begin
      segment_table[s] = {8'd16, 10'(16 * s - 128)};
    end
    for (int v = -128; v < 128; v++) begin
      drive(1, v);
      if (golden(v) != v + 128) begin
        $display("ERROR: golden identity fails at %0d", v);
        errors++;
      end
    end
    flush();

    // Random tables, gains and biases, with gaps between beats
    for (int round = 0; round < 60; round++) begin
      for (int s = 0; s < 16; s++) begin
        segment_table[s] = {8'($urandom), 10'($urandom)};
      end
      gain = (round % 4 == 0) ? 10'd1023 : 10'($urandom);
      bias = (round % 5 == 0) ? 10'h200 : 10'($urandom);
      for (int i = 0; i < 300; i++) begin
        drive($urandom_range(3) != 0, int'($urandom_range(255)) - 128);
      end
      flush();
    end
    $display("random tables: 60 rounds");

    // Extreme trims saturate both ways
    for (int s = 0; s < 16; s++) begin
      segment_table[s] = {8'd255, 10'(s < 8 ? -512 : 511)};
    end
    gain = 10'd1023;
    bias = 10'h1FF;
    for (int v = -128; v < 128; v++) drive(1, v);
    flush();
    bias = 10'h200;
    for (int v = -128; v < 128; v++) drive(1, v);
    flush();

    $display("%0d codes checked, %0d errors", checks, errors);
    if (errors == 0 && checks > 10000) begin
      $display("rail_tb: PASS");
    end else begin
      $display("rail_tb: FAIL");
    end
    $finish;
  end

endmodule
