// Top level: four lane partitions, histogram banks, run control and AXI4-Lite registers
module travertine_eye (
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [31:0] lane0_adc_data,
  input  logic        lane0_adc_valid,
  output logic [7:0]  lane0_phase_code,

  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [31:0] lane1_adc_data,
  input  logic        lane1_adc_valid,
  output logic [7:0]  lane1_phase_code,

  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [31:0] lane2_adc_data,
  input  logic        lane2_adc_valid,
  output logic [7:0]  lane2_phase_code,

  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [31:0] lane3_adc_data,
  input  logic        lane3_adc_valid,
  output logic [7:0]  lane3_phase_code,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        arm,
  output logic        done,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

endmodule
