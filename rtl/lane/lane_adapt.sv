// Sign-sign LMS on the FFE taps, the DFE tap h1 and the two slicer levels.
// Stage 7 forms the error sign of every sample of the DFE word and the word's
// sign sums, stage 8 adds each sum, shifted by mu, to its 16-bit saturating
// accumulator, whose top eight bits feed the datapath. The FFE input signs
// come from stage 2 through a delay line of their own. A register preset
// overrides the update at the same edge.
module lane_adapt #(
  parameter int FFE_TAPS     = 5,
  parameter int RESET_CURSOR = 1
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [FFE_TAPS+2:0]      input_sign,
  input  logic [3:0][9:0]          in_value,
  input  logic [3:0][1:0]          in_symbol,
  input  logic [1:0]               in_previous,
  input  logic                     update_valid,

  input  logic [2:0]               cursor,
  input  logic [2:0]               step_size,
  input  logic                     freeze_ffe,
  input  logic                     freeze_h1,
  input  logic                     freeze_level,

  input  logic [FFE_TAPS-1:0]      preset_tap,
  input  logic                     preset_h1,
  input  logic                     preset_inner,
  input  logic                     preset_outer,
  input  logic [7:0]               preset_value,

  output logic [FFE_TAPS-1:0][7:0] tap,
  output logic [7:0]               h1,
  output logic [9:0]               h1_triple,
  output logic [7:0]               level_inner,
  output logic [7:0]               level_outer,
  output logic [6:0]               threshold
);

  localparam int LINE = FFE_TAPS + 3;

  logic signed [15:0] tap_accumulator [FFE_TAPS];
  logic signed [15:0] h1_accumulator;
  logic signed [15:0] inner_accumulator;
  logic signed [15:0] outer_accumulator;

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      tap[k] = tap_accumulator[k][15:8];
    end
  end

  assign h1          = h1_accumulator[15:8];
  assign level_inner = inner_accumulator[15:8];
  assign level_outer = outer_accumulator[15:8];

  // FFE input signs, stages 3 to 6
  logic [3:0][LINE-1:0] sign_delay;

  always_ff @(posedge clk) begin
    sign_delay <= {sign_delay[2:0], input_sign};
  end

  // Stage 7: error signs, e = z - level(a)
  logic [3:0]        error_negative;
  logic [3:0]        symbol_negative;
  logic [3:0]        before_negative;
  logic [3:0]        outer_symbol;
  logic [3:0][1:0]   symbol_before;
  logic signed [8:0] level_of [4];

  assign symbol_before = {in_symbol[2:0], in_previous};

  // Each sample is compared with all four levels before its symbol picks one
  logic [3:0] below_level [4];

  always_comb begin
    level_of[0] = -9'($signed(level_outer));
    level_of[1] = -9'($signed(level_inner));
    level_of[2] = 9'($signed(level_inner));
    level_of[3] = 9'($signed(level_outer));
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 4; a++) begin
        below_level[i][a] = $signed(in_value[i]) < 10'(level_of[a]);
      end
      error_negative[i]  = below_level[i][in_symbol[i]];
      symbol_negative[i] = !in_symbol[i][1];
      before_negative[i] = !symbol_before[i][1];
      outer_symbol[i]    = in_symbol[i][1] == in_symbol[i][0];
    end
  end

  // Stage 7: sign sums over the word, each -4 to 4
  function automatic logic signed [3:0] sign_sum(input logic [3:0] mismatch, input logic [3:0] counted);
    sign_sum = 4'($countones(counted & ~mismatch)) - 4'($countones(counted & mismatch));
  endfunction

  logic signed [3:0] tap_sum_next [FFE_TAPS];
  logic signed [3:0] tap_sum [FFE_TAPS];
  logic signed [3:0] h1_sum;
  logic signed [3:0] inner_sum;
  logic signed [3:0] outer_sum;

  logic [3:0] input_negative [FFE_TAPS];

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      for (int i = 0; i < 4; i++) begin
        input_negative[k][i] = sign_delay[3][FFE_TAPS - 1 + i - k];
      end
      tap_sum_next[k] = sign_sum(error_negative ^ input_negative[k], 4'b1111);
    end
  end

  always_ff @(posedge clk) begin
    tap_sum   <= tap_sum_next;
    h1_sum    <= sign_sum(error_negative ^ before_negative, 4'b1111);
    inner_sum <= sign_sum(error_negative ^ symbol_negative, ~outer_symbol);
    outer_sum <= sign_sum(error_negative ^ symbol_negative, outer_symbol);
  end

  // Stage 8: accumulator updates
  function automatic logic signed [15:0] saturate(input logic signed [15:0] value, input logic signed [3:0] sum,
                                                  input logic [2:0] shift, input logic subtract);
    logic signed [16:0] step;
    logic signed [16:0] result;
    step = 17'(sum) <<< shift;
    if (subtract) begin
      result = 17'(value) - step;
    end else begin
      result = 17'(value) + step;
    end
    if (result > 32767) begin
      saturate = 16'sh7FFF;
    end else if (result < -32768) begin
      saturate = -16'sh8000;
    end else begin
      saturate = result[15:0];
    end
  endfunction

  // Levels never go below 1.0 in their top eight bits
  function automatic logic signed [15:0] floor_level(input logic signed [15:0] value);
    if (value < 256) begin
      floor_level = 16'sd256;
    end else begin
      floor_level = value;
    end
  endfunction

  // Main tap resets to 1.0
  localparam logic [FFE_TAPS-1:0] MAIN_TAP = FFE_TAPS'(1) << RESET_CURSOR;

  always_ff @(posedge clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (rst) begin
        tap_accumulator[k] <= {1'b0, MAIN_TAP[k], 14'h0000};
      end else if (preset_tap[k]) begin
        tap_accumulator[k] <= {preset_value, 8'h00};
      end else if (update_valid && !freeze_ffe && k != 32'(cursor) && k + 1 != 32'(cursor)) begin
        tap_accumulator[k] <= saturate(tap_accumulator[k], tap_sum[k], step_size, 1'b1);
      end
    end
  end

  logic signed [15:0] h1_next;
  logic signed [15:0] inner_next;
  logic signed [15:0] outer_next;

  always_comb begin
    if (preset_h1) begin
      h1_next = {preset_value, 8'h00};
    end else if (update_valid && !freeze_h1) begin
      h1_next = saturate(h1_accumulator, h1_sum, step_size, 1'b0);
    end else begin
      h1_next = h1_accumulator;
    end
  end

  always_comb begin
    if (preset_inner) begin
      inner_next = {preset_value, 8'h00};
    end else if (update_valid && !freeze_level) begin
      inner_next = floor_level(saturate(inner_accumulator, inner_sum, step_size, 1'b0));
    end else begin
      inner_next = inner_accumulator;
    end
  end

  always_comb begin
    if (preset_outer) begin
      outer_next = {preset_value, 8'h00};
    end else if (update_valid && !freeze_level) begin
      outer_next = floor_level(saturate(outer_accumulator, outer_sum, step_size, 1'b0));
    end else begin
      outer_next = outer_accumulator;
    end
  end

  // Three times h1 and the slicer threshold are kept in registers of their
  // own, set at the same edges as the accumulators, to keep their adders out
  // of the DFE's candidate stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      h1_accumulator    <= '0;
      inner_accumulator <= 16'sd8192;
      outer_accumulator <= 16'sd24576;
      h1_triple         <= '0;
      threshold         <= 7'd64;
    end else begin
      h1_accumulator    <= h1_next;
      inner_accumulator <= inner_next;
      outer_accumulator <= outer_next;
      h1_triple         <= 10'($signed(h1_next[15:8])) + {h1_next[15], h1_next[15:8], 1'b0};
      threshold         <= 7'(({1'b0, inner_next[15:8]} + {1'b0, outer_next[15:8]}) >> 1);
    end
  end

endmodule
