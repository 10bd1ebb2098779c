// Reset synchronizer: assertion and release both follow clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // Assertion is synchronized too, because every flop behind this uses a
  // synchronous reset and an unsynchronized edge would reset only some of them.
  logic rst_n_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (rst_n_sync)
  );

  // Test controller drives the reset directly
  assign rst = test_mode ? ~rst_n_in : ~rst_n_sync;

endmodule
