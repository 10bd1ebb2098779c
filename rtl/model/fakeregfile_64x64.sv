// Behavioural model of the fakeregfile_64x64 macro at its LEF and Liberty pins
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] array [64];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge returns X on every bit, so a
  // design that uses such a result shows it in four-state simulation. The
  // check assumes that rclk and wclk come from one clock, as in every instance.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= array[raddr_in];
      end
    end
  end

endmodule
