// Lane partition: receiver, window stamp, elastic buffer and register port
module eye_lane #(
  parameter int FFE_TAPS = 5
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  output logic [7:0]  phase_code,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        window_open,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        word_window,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        lane_in_reset,
  output logic        overflow,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
