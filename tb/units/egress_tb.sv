// Egress testbench

module egress_tb;

  localparam int BLOCKS = 300;
  parameter int  SEED   = 1;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [4:0]   in_k = 5'd0;
  logic [31:0]  in_a = '0;
  logic [31:0]  in_b = '0;
  logic         out_valid;
  logic [191:0] out_data;

  cdpd_engine_egress u_egress (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_k      (in_k),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Random numbers
  logic [31:0] lfsr = 32'h8765_4321 ^ SEED;

  function automatic int random_below(int limit);
    repeat (3) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    random_below = int'({8'd0, lfsr[23:0]} % limit);
  endfunction

  // Pick a component, often near a rounding or saturation boundary
  function automatic logic [15:0] random_component();
    int choice;
    int value;
    choice = random_below(4);
    if (choice == 0) begin
      value = 128 * (random_below(512) - 256) + 63 + random_below(3);
    end else if (choice == 1) begin
      value = (random_below(2) == 1) ? 16256 + random_below(16512) : -16512 - random_below(16257);
    end else begin
      value = random_below(65536) - 32768;
    end
    random_component = 16'(value);
  endfunction

  // Reference rounding, by integer division
  function automatic logic [7:0] reference_round(logic [15:0] component);
    int value;
    int rounded;
    value   = int'(signed'(component)) + 64;
    rounded = (value >= 0) ? value / 128 : -((-value + 127) / 128);
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    reference_round = 8'(rounded);
  endfunction

  // Expected beats, keyed by the cycle in which they are registered
  typedef struct {
    int           due;
    logic [191:0] data;
  } beat_t;

  beat_t       beat_queue [$];
  logic [31:0] block_y [64];
  int          errors = 0;
  int          beats_checked = 0;
  int          idle_checked = 0;

  always @(negedge clk) begin
    if (beat_queue.size() > 0 && beat_queue[0].due == cycle) begin
      if (!out_valid || out_data !== beat_queue[0].data) begin
        $display("ERROR cycle %0d: beat %b %h, expected %h", cycle, out_valid, out_data, beat_queue[0].data);
        errors++;
      end
      void'(beat_queue.pop_front());
      beats_checked++;
    end else begin
      if (cycle > 2 && (out_valid || out_data != '0)) begin
        $display("ERROR cycle %0d: output %b %h outside a burst", cycle, out_valid, out_data);
        errors++;
      end
      idle_checked++;
    end

    // Drop the beats that a reset in this cycle cancels
    if (rst) begin
      beat_queue.delete();
    end
  end

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  // Send one block of 32 pairs, stopping early on a reset
  task automatic send_block(int reset_at);
    int first_cycle;
    logic [191:0] data;

    for (int m = 0; m < 64; m++) begin
      block_y[m] = {random_component(), random_component()};
    end
    first_cycle = cycle;
    for (int m = 0; m < 32; m++) begin
      if (m == reset_at) begin
        in_valid = 1'b0;
        rst = 1'b1;
        step();
        step();
        rst = 1'b0;
        $display("cycle %0d: reset in the middle of a block", cycle);
        return;
      end
      in_valid = 1'b1;
      in_k     = 5'(m);
      in_a     = block_y[m];
      in_b     = block_y[m + 32];
      step();
    end
    in_valid = 1'b0;
    in_a     = '0;
    in_b     = '0;

    // Burst starts 33 cycles after the cycle of pair 0
    for (int beat = 0; beat < 4; beat++) begin
      for (int s = 0; s < 12; s++) begin
        logic [31:0] y;
        y = block_y[16 + 12 * beat + s];
        data[16 * s +: 16] = {reference_round(y[31:16]), reference_round(y[15:0])};
      end
      beat_queue.push_back('{first_cycle + 33 + beat, data});
    end
  endtask

  initial begin
    // Hold the first reset ten cycles: the RTL's checks act once rst has held for eight
    repeat (10) step();
    rst = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      if (random_below(2) == 0) begin
        repeat (random_below(50)) step();
      end
      send_block((random_below(40) == 0) ? random_below(32) : 32);
      if (block % 50 == 49) begin
        $display("cycle %0d: %0d blocks sent, %0d beats checked, %0d errors", cycle, block + 1,
                 beats_checked, errors);
      end
    end
    repeat (60) step();
    $display("egress_tb: %0d beats and %0d idle cycles checked", beats_checked, idle_checked);
    if (errors != 0 || beats_checked < 4 * 200 || beat_queue.size() != 0) begin
      $fatal(1, "egress_tb: FAIL with %0d errors", errors);
    end
    $display("egress_tb: PASS");
    $finish;
  end

endmodule
