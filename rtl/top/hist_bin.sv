// Error bin and counter address of one labeled sample
//
// The labeled sample is registered as it arrives from the partition row, and
// the bin is computed behind that register, so the long wire from the lane
// and the bin arithmetic fall in different cycles. The bank's address
// register takes out_addr in the next cycle.
module hist_bin (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [11:0] in_sample,
  input  logic [31:0] center,
  input  logic [2:0]  width_shift,
  output logic        out_valid,
  output logic [7:0]  out_addr
);

  logic              sample_valid;
  logic       [11:0] sample;
  logic signed [7:0] value;
  logic        [1:0] symbol;
  logic        [1:0] previous;
  logic signed [7:0] symbol_center;
  logic signed [8:0] error;
  logic signed [8:0] scaled;
  logic        [3:0] bin;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= in_sample;
  end

  assign value         = sample[7:0];
  assign symbol        = sample[9:8];
  assign previous      = sample[11:10];
  assign symbol_center = center[8*symbol +: 8];

  // Bin of the scaled error, clamped to -8..7
  assign error  = 9'(value) - 9'(symbol_center);
  assign scaled = error >>> width_shift;

  always_comb begin
    if (scaled > 9'sd7) begin
      bin = 4'd7;
    end else if (scaled < -9'sd8) begin
      bin = 4'b1000;
    end else begin
      bin = scaled[3:0];
    end
  end

  assign out_valid = sample_valid;
  assign out_addr  = {previous, symbol, bin};

endmodule
