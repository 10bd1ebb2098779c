// Stage 1: CTLE peaking filter, y = x + (g * (x - x_prev)) >>> 3
module lane_ctle (
  input  logic            clk,
  input  logic            rst,

  input  logic            in_valid,
  input  logic [3:0][7:0] in_sample,
  input  logic [2:0]      gain,

  output logic            out_valid,
  output logic [3:0][9:0] out_sample
);

  logic [7:0]      last_sample;
  logic [3:0][7:0] previous;
  logic [3:0][9:0] filtered;

  assign previous = {in_sample[2:0], last_sample};

  // Written as ((8 + g) * x - g * x_prev) >>> 3, which equals the definition
  // because 8x has no bits below the shift, so a single sum of rows remains.
  // With 8-bit inputs the result stays within -352 to 350, so the 10-bit
  // saturation of the definition never acts and is left out.
  logic [3:0]         weight;
  logic signed [13:0] weighted [4];

  assign weight = {1'b1, gain};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weighted[i] = $signed({1'b0, weight}) * $signed(in_sample[i]) - $signed({1'b0, gain}) * $signed(previous[i]);
      filtered[i] = weighted[i][12:3];
    end
  end

  // Reset tail
  // The capture flops ahead of this stage have no reset, so the word they
  // take at the last edge of a lane reset is dropped here, one edge later.
  logic rst_tail;
  logic stage_rst;

  always_ff @(posedge clk) begin
    rst_tail <= rst;
  end

  assign stage_rst = rst || rst_tail;

  always_ff @(posedge clk) begin
    if (stage_rst) begin
      last_sample <= '0;
    end else if (in_valid) begin
      last_sample <= in_sample[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= filtered;
  end

endmodule
