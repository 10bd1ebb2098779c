// Clock gate on the kit's integrated clock-gating cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

endmodule
