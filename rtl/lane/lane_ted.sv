// Stage 7: Mueller-Muller timing error U of a word, held as its two sums
// U = sum of z[j] * val(a[j-1]) less sum of z[j-1] * val(a[j])
module lane_ted (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic [3:0][9:0]     in_value,
  input  logic [3:0][1:0]     in_symbol,
  input  logic [1:0]          in_previous,

  output logic                out_valid,
  output logic signed [13:0]  forward_sum,
  output logic signed [13:0]  backward_sum
);

  logic [9:0] last_value;

  // Neighbours in time, sample 0 takes them from the previous valid word
  logic [3:0][9:0] value_before;
  logic [3:0][1:0] symbol_before;

  assign value_before  = {in_value[2:0], last_value};
  assign symbol_before = {in_symbol[2:0], in_previous};

  // Value times val(a) for a in {-3, -1, +1, +3}
  function automatic logic signed [11:0] scale(input logic [9:0] value, input logic [1:0] symbol);
    logic signed [11:0] single;
    logic signed [11:0] triple;
    single = 12'($signed(value));
    triple = single + (single <<< 1);
    case (symbol)
      2'd0:    scale = -triple;
      2'd1:    scale = -single;
      2'd2:    scale = single;
      default: scale = triple;
    endcase
  endfunction

  // The two sums are compared in stage 8, because the full subtraction
  // does not fit in stage 7 with the scaling by three.
  logic signed [13:0] forward_next;
  logic signed [13:0] backward_next;

  always_comb begin
    forward_next  = '0;
    backward_next = '0;
    for (int i = 0; i < 4; i++) begin
      forward_next  = forward_next + 14'(scale(in_value[i], symbol_before[i]));
      backward_next = backward_next + 14'(scale(value_before[i], in_symbol[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_value <= '0;
    end else if (in_valid) begin
      last_value <= in_value[3];
    end
  end

  always_ff @(posedge clk) begin
    forward_sum  <= forward_next;
    backward_sum <= backward_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
