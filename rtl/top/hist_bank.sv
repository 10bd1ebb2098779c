// Histogram bank: read-increment-write of 256 saturating counters with forwarding
module hist_bank (
  input  logic        clk,
  input  logic        rst,

  input  logic        upd_valid,
  input  logic [7:0]  upd_addr,

  input  logic        clear_valid,
  input  logic [6:0]  clear_word,

  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        preset_valid,
  input  logic [7:0]  preset_addr,
  input  logic [31:0] preset_data
);

endmodule
