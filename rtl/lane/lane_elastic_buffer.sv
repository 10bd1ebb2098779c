// Eight-entry asynchronous FIFO from lane_clk to core_clk
module lane_elastic_buffer #(
  parameter int WIDTH = 49
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_fill,
  output logic             wr_overflow,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

endmodule
