// Wrapper of the 128x64 two-port register file macro
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Both enables are active high. The typical-only Liberty gives rdata_out
  // 218 ps after the rising rclk edge at any load, and 50 ps of setup and of
  // hold on every input, so the driving flops need hold margin at the fast corner.
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
