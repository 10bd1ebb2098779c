// Wrapper of the 128x64 memory built from two 64x64 two-port register files
// (RF64 derivative)
//
// The same ports as the 128x64 wrapper: word address bit 6 picks the half,
// words 0 to 63 in the low macro and 64 to 127 in the high one, each macro
// taking address bits 5:0 and the whole 64-bit word with its mask.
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

  // Port enables of each half
  // A port acts on a half only when its address falls in that half, so a
  // read and a write to different halves in one cycle never meet in one
  // macro, and a read and a write of the same word meet in the same macro,
  // as they do in the 128x64 macro.
  logic read_low;
  logic read_high;
  logic write_low;
  logic write_high;

  assign read_low   = ren && !raddr[6];
  assign read_high  = ren && raddr[6];
  assign write_low  = wen && !waddr[6];
  assign write_high = wen && waddr[6];

  // Port clock gates
  // The macro's Liberty charges every clock edge alike, enabled or not, so
  // each port of each half is clocked only in the cycles that it acts on
  // that half; test_en opens all four in test mode.
  logic read_low_clk;
  logic read_high_clk;
  logic write_low_clk;
  logic write_high_clk;

  clock_gate u_read_low_gate (
    .clk     (clk),
    .enable  (read_low),
    .test_en (test_en),
    .gclk    (read_low_clk)
  );

  clock_gate u_read_high_gate (
    .clk     (clk),
    .enable  (read_high),
    .test_en (test_en),
    .gclk    (read_high_clk)
  );

  clock_gate u_write_low_gate (
    .clk     (clk),
    .enable  (write_low),
    .test_en (test_en),
    .gclk    (write_low_clk)
  );

  clock_gate u_write_high_gate (
    .clk     (clk),
    .enable  (write_high),
    .test_en (test_en),
    .gclk    (write_high_clk)
  );

  // Macros
  // Both enables are active high. The typical-only Liberty gives rdata_out
  // 218 ps after the rising rclk edge at any load, and 50 ps of setup and of
  // hold on every input, as the 128x64 macro's does.
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  fakeregfile_64x64 u_macro_low (
    .rclk     (read_low_clk),
    .ren_in   (read_low),
    .raddr_in (raddr[5:0]),
    .rdata_out(rdata_low),
    .wclk     (write_low_clk),
    .wen_in   (write_low),
    .waddr_in (waddr[5:0]),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  fakeregfile_64x64 u_macro_high (
    .rclk     (read_high_clk),
    .ren_in   (read_high),
    .raddr_in (raddr[5:0]),
    .rdata_out(rdata_high),
    .wclk     (write_high_clk),
    .wen_in   (write_high),
    .waddr_in (waddr[5:0]),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  // Read-data select
  // Each macro holds its last read word, as the 128x64 macro does, so rdata
  // keeps the last read word when ren is low: the select is the half of the
  // last read, registered at the read edge. It sits between the macros'
  // outputs and the bank's read-data register, ahead of the forwarding
  // choice and the increment.
  logic read_half;

  always_ff @(posedge clk) begin
    if (ren) begin
      read_half <= raddr[6];
    end
  end

  assign rdata = read_half ? rdata_high : rdata_low;

endmodule
