// FFE over stages 2 to 4: FFE_TAPS-tap FIR per sample with shared taps.
// Stage 2 forms every product c[k] * y[j-k] from the S1 word and a history of
// the last FFE_TAPS-1 samples of valid words, stage 3 adds the products of
// each pair of taps into a partial sum at full precision, and stage 4 adds the
// partial sums, rounds, shifts by 6 and saturates to 10 bits. The input signs leave with the products for the LMS.
// Each product is held as two halves, by the upper and lower four tap bits,
// because a whole 8 x 10 product with its carry chain misses the clock.
module lane_ffe #(
  parameter int FFE_TAPS = 5
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         in_valid,
  input  logic [3:0][9:0]              in_sample,
  input  logic [FFE_TAPS-1:0][7:0]     tap,

  output logic [FFE_TAPS+2:0]          input_sign,
  output logic                         out_valid,
  output logic [3:0][9:0]              out_sample
);

  localparam int HISTORY    = FFE_TAPS - 1;
  localparam int LINE       = FFE_TAPS + 3;
  localparam int PARTS      = (FFE_TAPS + 1) / 2;
  localparam int SUM_WIDTH  = 17 + $clog2(FFE_TAPS + 1);

  // Delay line, oldest first
  logic [HISTORY-1:0][9:0] history;
  logic [LINE-1:0][9:0]    delay_line;

  assign delay_line = {in_sample, history};

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else if (in_valid) begin
      history <= delay_line[LINE-1:4];
    end
  end

  // Stage 2: products in two halves, c[k] = 16 * upper + lower
  logic signed [13:0] product_upper [4][FFE_TAPS];
  logic signed [13:0] product_lower [4][FFE_TAPS];
  logic               valid_products;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        product_upper[i][k] <= $signed(tap[k][7:4]) * $signed(delay_line[HISTORY + i - k]);
        product_lower[i][k] <= $signed({1'b0, tap[k][3:0]}) * $signed(delay_line[HISTORY + i - k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < LINE; t++) begin
      input_sign[t] <= delay_line[t][9];
    end
  end

  // Stage 3: one partial sum for each pair of taps
  logic signed [SUM_WIDTH-1:0] part_next [4][PARTS];
  logic signed [SUM_WIDTH-1:0] part_sum [4][PARTS];
  logic                        valid_sums;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        part_next[i][p] = '0;
        for (int k = 2 * p; k < 2 * p + 2 && k < FFE_TAPS; k++) begin
          part_next[i][p] = part_next[i][p] + (SUM_WIDTH'(product_upper[i][k]) <<< 4) + SUM_WIDTH'(product_lower[i][k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    part_sum <= part_next;
  end

  // Stage 4: total, round, shift and saturate
  logic signed [SUM_WIDTH-1:0] total [4];
  logic signed [SUM_WIDTH-7:0] scaled [4];
  logic [3:0][9:0]             rounded;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = SUM_WIDTH'(32);
      for (int p = 0; p < PARTS; p++) begin
        total[i] = total[i] + part_sum[i][p];
      end
      scaled[i] = total[i][SUM_WIDTH-1:6];
      if (scaled[i] > 511) begin
        rounded[i] = 10'h1FF;
      end else if (scaled[i] < -512) begin
        rounded[i] = 10'h200;
      end else begin
        rounded[i] = scaled[i][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= rounded;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_products <= 1'b0;
      valid_sums     <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      valid_products <= in_valid;
      valid_sums     <= valid_products;
      out_valid      <= valid_sums;
    end
  end

endmodule
