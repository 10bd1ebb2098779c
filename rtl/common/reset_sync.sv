// Reset synchronizer: assertion and release both follow clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

endmodule
