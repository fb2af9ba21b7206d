// 64x64 1R1W SRAM wrapper

module cdpd_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // functional port
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // test port
  input  logic        test_mode,
  input  logic        test_ren,
  input  logic [5:0]  test_raddr,
  input  logic        test_wen,
  input  logic [5:0]  test_waddr,
  input  logic [63:0] test_wdata,
  input  logic [63:0] test_wmask
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Select the port and hold both enables low during scan shift, so
  // that shifting never writes the array or toggles its read path.
  assign macro_ren   = !scan_en && (test_mode ? test_ren : ren);
  assign macro_raddr = test_mode ? test_raddr : raddr;
  assign macro_wen   = !scan_en && (test_mode ? test_wen : wen);
  assign macro_waddr = test_mode ? test_waddr : waddr;
  assign macro_wdata = test_mode ? test_wdata : wdata;
  assign macro_wmask = test_mode ? test_wmask : wmask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
