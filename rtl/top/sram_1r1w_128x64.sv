// Wrapper of the 128x64 two-port register file macro
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Port clock gates
  // The macro's Liberty charges every clock edge alike, enabled or not, so
  // each port is clocked only in the cycles that it reads or writes. The
  // macro then sees exactly the edges on which its enable is high.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // Both enables are active high. The typical-only Liberty gives rdata_out
  // 218 ps after the rising rclk edge at any load, and 50 ps of setup and of
  // hold on every input, so the driving flops need hold margin at the fast corner.
  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
