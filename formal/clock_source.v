// Core clock for formal runs

module clock_source (
  output reg       clk,
  output reg [2:0] step
);

  initial clk = 1'b0;
  initial step = 3'd0;

  // Toggle the clock on every solver step, and count the first steps
  always @($global_clock) begin
    clk <= !clk;
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

endmodule
