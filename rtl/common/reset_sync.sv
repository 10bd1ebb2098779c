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
  // An OR with a gated port, not a multiplexer: synthesis builds a multiplexer
  // glitch-free, with a consensus term that keeps the raw port a live path
  // in the functional mode, where case analysis must cut it.
  assign rst = ~rst_n_sync | (test_mode & ~rst_n_in);

endmodule
