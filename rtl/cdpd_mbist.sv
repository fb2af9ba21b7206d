// March C- memory BIST

module cdpd_mbist (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  output logic             active,
  output logic             done,
  output logic             fail,

  // shared test port of the three SRAMs
  output logic             test_mode,
  output logic             test_ren,
  output logic [5:0]       test_raddr,
  output logic             test_wen,
  output logic [5:0]       test_waddr,
  output logic [63:0]      test_wdata,
  output logic [63:0]      test_wmask,
  input  logic [2:0][63:0] rdata
);

  // March C- elements, bit e for element e: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
  // down(r1,w0) up(r0). ELEMENT_VALUE is the value read, and its complement is written.
  localparam logic [5:0] ELEMENT_DOWN  = 6'b011000;
  localparam logic [5:0] ELEMENT_READ  = 6'b111110;
  localparam logic [5:0] ELEMENT_WRITE = 6'b011111;
  localparam logic [5:0] ELEMENT_VALUE = 6'b010101;

  logic       bist_clk;
  logic [2:0] element;
  logic [6:0] step;
  logic [5:0] address;
  logic [5:0] last_address;
  logic       element_end;
  logic       check_valid;
  logic       check_value;
  logic       mismatch;

  cdpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst || start || active),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // Step through 64 addresses and one cycle for the last write of each element
  assign address      = ELEMENT_DOWN[element] ? ~step[5:0] : step[5:0];
  assign element_end  = (step == 7'd64);

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      active  <= 1'b0;
      element <= 3'd0;
      step    <= 7'd0;
    end else if (start) begin
      active  <= 1'b1;
      element <= 3'd0;
      step    <= 7'd0;
    end else if (active) begin
      if (element_end) begin
        active  <= (element != 3'd5);
        element <= element + 3'd1;
        step    <= 7'd0;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  // Read at this step, write the same word one step later
  always_ff @(posedge bist_clk) begin
    last_address <= address;
  end

  assign test_mode  = active;
  assign test_ren   = active && ELEMENT_READ[element] && !element_end;
  assign test_raddr = address;
  assign test_wen   = active && ELEMENT_WRITE[element] && (step != 7'd0);
  assign test_waddr = last_address;
  assign test_wdata = {64{!ELEMENT_VALUE[element]}};
  assign test_wmask = '1;

  // Compare the read data of all three SRAMs one cycle after the read
  always_ff @(posedge bist_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= test_ren;
      check_value <= ELEMENT_VALUE[element];
    end
  end

  assign mismatch = check_valid && ((rdata[0] != {64{check_value}}) ||
                                    (rdata[1] != {64{check_value}}) ||
                                    (rdata[2] != {64{check_value}}));

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (active) begin
      done <= element_end && (element == 3'd5);
      fail <= fail || mismatch;
    end
  end

endmodule
