// Loop-unrolled one-tap PAM4 DFE over stages 5 and 6.
// Stage 5 subtracts h1 times each of the four symbol values from every FFE
// output and slices all four candidates, so no adder sits in the feedback.
// Stage 6 picks one candidate per sample in time order: sample 0 by the last
// symbol of the previous valid word, every later sample by the one before it.
module lane_dfe (
  input  logic            clk,
  input  logic            rst,

  input  logic            in_valid,
  input  logic [3:0][9:0] in_sample,
  input  logic [7:0]      h1,
  input  logic [9:0]      h1_triple,
  input  logic [6:0]      threshold,

  output logic            out_valid,
  output logic [3:0][9:0] out_value,
  output logic [3:0][1:0] out_symbol,
  output logic [1:0]      out_previous
);

  // Feedback of h1 times -3, -1, +1 and +3 for symbol codes 0 to 3
  logic [3:0][11:0] feedback;

  assign feedback[0] = 12'($signed(h1_triple));
  assign feedback[1] = 12'($signed(h1));
  assign feedback[2] = -12'($signed(h1));
  assign feedback[3] = -12'($signed(h1_triple));

  // Stage 5: candidates and their slices
  logic [3:0][3:0][9:0] candidate_value;
  logic [3:0][3:0][1:0] candidate_symbol;
  logic [3:0][3:0][9:0] candidate_value_next;
  logic [3:0][3:0][1:0] candidate_symbol_next;
  logic                 candidate_valid;

  logic signed [11:0] candidate_sum [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 4; a++) begin
        candidate_sum[i][a] = 12'($signed(in_sample[i])) + $signed(feedback[a]);
        if (candidate_sum[i][a] > 511) begin
          candidate_value_next[i][a] = 10'h1FF;
        end else if (candidate_sum[i][a] < -512) begin
          candidate_value_next[i][a] = 10'h200;
        end else begin
          candidate_value_next[i][a] = candidate_sum[i][a][9:0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 4; a++) begin
        candidate_symbol_next[i][a][1] = !candidate_value_next[i][a][9];
        if (candidate_value_next[i][a][9]) begin
          candidate_symbol_next[i][a][0] = $signed(candidate_value_next[i][a]) >= -$signed({3'b000, threshold});
        end else begin
          candidate_symbol_next[i][a][0] = $signed(candidate_value_next[i][a]) >= $signed({3'b000, threshold});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_value  <= candidate_value_next;
    candidate_symbol <= candidate_symbol_next;
  end

  // Stage 6: decision chain
  logic [1:0]      last_symbol;
  logic [1:0]      symbol_0;
  logic [1:0]      symbol_1;
  logic [1:0]      symbol_2;
  logic [1:0]      symbol_3;
  logic [3:0][1:0] chosen_symbol;
  logic [3:0][1:0] chosen_by;
  logic [3:0][9:0] chosen_value;

  assign symbol_0      = candidate_symbol[0][last_symbol];
  assign symbol_1      = candidate_symbol[1][symbol_0];
  assign symbol_2      = candidate_symbol[2][symbol_1];
  assign symbol_3      = candidate_symbol[3][symbol_2];
  assign chosen_symbol = {symbol_3, symbol_2, symbol_1, symbol_0};
  assign chosen_by     = {symbol_2, symbol_1, symbol_0, last_symbol};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chosen_value[i] = candidate_value[i][chosen_by[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_symbol <= 2'd1;
    end else if (candidate_valid) begin
      last_symbol <= symbol_3;
    end
  end

  always_ff @(posedge clk) begin
    out_value    <= chosen_value;
    out_symbol   <= chosen_symbol;
    out_previous <= last_symbol;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      candidate_valid <= in_valid;
      out_valid       <= candidate_valid;
    end
  end

endmodule
