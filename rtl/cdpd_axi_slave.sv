// AXI4-Lite slave

module cdpd_axi_slave (
  input  logic        clk,
  input  logic        scan_en,

  // AXI clock phase, AXI reset and its request one AXI cycle ahead
  input  logic        axi_phase,
  input  logic        rst,
  input  logic        rst_request,

  // write address, write data and write response
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,

  // read address and read data
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // monitor photodiode
  input  logic        mon_valid,
  input  logic [11:0] mon_data_in,
  output logic        mon_toggle,
  output logic [11:0] mon_data,

  // core reset request, held until a cycle after the core reset
  input  logic        core_request,

  // bridge to the register file
  output logic        access_req,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_strobe_full,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   prefer_read;
  logic   request_q;
  logic   request_prev;
  logic   done_q;
  logic   blocked;
  logic   can_start;
  logic   write_waiting;
  logic   read_waiting;
  logic   take_write;
  logic   take_read;
  logic   finish;
  logic   interrupted;
  logic   edge_clk;
  logic   command_clk;
  logic   response_clk;
  logic   monitor_clk;

  // Load at the AXI clock's edges
  // Every register of the slave sits behind a gate that axi_phase opens. Synthesis leaves
  // registers with a reset and an enable ungated, so these gates are written out.
  cdpd_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (axi_phase),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  // Sample the core side once per AXI cycle
  always_ff @(posedge edge_clk) begin
    request_q    <= core_request;
    request_prev <= request_q;
    done_q       <= access_done;
  end

  // Accept nothing from the core reset request until one AXI cycle after it
  // has dropped, nor from the AXI reset request on, so no transfer reaches
  // logic in reset
  assign blocked       = core_request || request_q || rst_request;
  assign can_start     = state == IDLE && !blocked && !done_q;
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting  = s_axi_arvalid;
  assign take_write    = can_start && write_waiting && (!read_waiting || !prefer_read);
  assign take_read     = can_start && read_waiting && !take_write;

  // A late done wins over the reset, so an access performed just before the
  // reset is answered with its own response. The request must be seen twice
  // because the core may start an access in the cycle in which it rises.
  assign finish      = state == WAIT && done_q;
  assign interrupted = state == WAIT && !done_q && request_q && request_prev;

  always_ff @(posedge edge_clk) begin
    if (rst) begin
      state         <= IDLE;
      prefer_read   <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      access_req    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            state         <= ACCEPT_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (take_read) begin
            state         <= ACCEPT_READ;
            s_axi_arready <= 1'b1;
          end
        end
        // Take the transfer only with its VALIDs still high
        // A master drops its VALIDs in its own reset, also under a READY already raised.
        ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          if (write_waiting) begin
            state       <= WAIT;
            access_req  <= 1'b1;
            prefer_read <= 1'b1;
          end else begin
            state       <= IDLE;
          end
        end
        ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          if (read_waiting) begin
            state       <= WAIT;
            access_req  <= 1'b1;
            prefer_read <= 1'b0;
          end else begin
            state       <= IDLE;
          end
        end
        WAIT: begin
          if (finish || interrupted) begin
            state        <= RESPOND;
            access_req   <= 1'b0;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= !access_write;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase

      // Drop the core request and every READY from the AXI reset's request on. The reset that
      // follows gives no response anyway, and the core's done is low again when the reset
      // ends. From a power-on state outside the machine's states, the READYs would otherwise
      // stay high until the reset itself, an edge later than the interface allows.
      if (rst_request) begin
        access_req    <= 1'b0;
        s_axi_awready <= 1'b0;
        s_axi_wready  <= 1'b0;
        s_axi_arready <= 1'b0;
      end
    end
  end

  // Hold the command for the core while the request is up
  cdpd_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (axi_phase && ((state == ACCEPT_WRITE && write_waiting) ||
                              (state == ACCEPT_READ && read_waiting))),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (state == ACCEPT_WRITE) begin
      access_write       <= 1'b1;
      access_addr        <= s_axi_awaddr;
      access_wdata       <= s_axi_wdata;
      access_strobe_full <= s_axi_wstrb == 4'hF;
    end else begin
      access_write       <= 1'b0;
      access_addr        <= s_axi_araddr;
      access_wdata       <= '0;
      access_strobe_full <= 1'b1;
    end
  end

  // Take the response, or answer an access the core reset cut off
  cdpd_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (axi_phase && (finish || interrupted || rst)),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (finish) begin
      s_axi_bresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= access_rdata;
    end else begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= RESP_SLVERR;
      s_axi_rdata <= '0;
    end
  end

  // Register the monitor reading and flag it by a toggle
  cdpd_clock_gate u_monitor_gate (
    .clk       (clk),
    .enable    (axi_phase && (mon_valid || rst)),
    .scan_en   (scan_en),
    .gated_clk (monitor_clk)
  );

  always_ff @(posedge monitor_clk) begin
    if (rst) begin
      mon_toggle <= 1'b0;
    end else begin
      mon_toggle <= !mon_toggle;
    end
  end

  always_ff @(posedge monitor_clk) begin
    mon_data <= mon_data_in;
  end

  // Check the AXI clock's edges
  // The functional constraints give the AXI ports two core periods, as multicycle paths. They
  // hold only if every register here, the port outputs among them, moves at an edge that ends
  // a cycle with axi_phase high, and if axi_phase is never high in two cycles in a row. A scan
  // shift moves every register, so it disarms the check for one edge. Nothing but the
  // assertions reads these variables.
  logic         phase_last = 1'b0;
  logic         phase_armed = 1'b0;
  logic [107:0] registers;
  logic [107:0] registers_last;

  assign registers = {state, prefer_read, request_q, request_prev, done_q, access_req,
                      access_write, access_addr, access_wdata, access_strobe_full,
                      s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                      s_axi_bresp, s_axi_rresp, s_axi_rdata, mon_toggle, mon_data};

  always_ff @(posedge clk) begin
    phase_last     <= axi_phase;
    phase_armed    <= !scan_en;
    registers_last <= registers;
    if (phase_armed && !scan_en) begin
      assert (!(axi_phase === 1'b1 && phase_last === 1'b1));
      if (!phase_last) begin
        assert (registers === registers_last);
      end
    end
  end

endmodule
