// Error bin and counter address of one labeled sample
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

endmodule
