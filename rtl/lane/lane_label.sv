// Stage 7: labeled word, slot q taking sample (q + m) mod 4 of the DFE word
module lane_label (
  input  logic            clk,

  input  logic [3:0][9:0] in_value,
  input  logic [3:0][1:0] in_symbol,
  input  logic [1:0]      in_previous,
  input  logic [1:0]      rotation,

  output logic [47:0]     label
);

  logic [3:0][1:0]  symbol_before;
  logic [3:0][11:0] sample_label;
  logic [3:0][11:0] rotated;

  assign symbol_before = {in_symbol[2:0], in_previous};

  // Equalized value saturated to 8 bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample_label[i][11:8] = {symbol_before[i], in_symbol[i]};
      if ($signed(in_value[i]) > 127) begin
        sample_label[i][7:0] = 8'h7F;
      end else if ($signed(in_value[i]) < -128) begin
        sample_label[i][7:0] = 8'h80;
      end else begin
        sample_label[i][7:0] = in_value[i][7:0];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rotated[q] = sample_label[2'(q) + rotation];
    end
  end

  always_ff @(posedge clk) begin
    label <= rotated;
  end

endmodule
