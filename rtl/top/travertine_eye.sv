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

  localparam int LANES = 4;

  // Resets
  logic core_rst;
  logic cfg_rst;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // Lane partitions
  logic                   window_open;
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][47:0] word_data;
  logic [LANES-1:0]       word_window;
  logic [LANES-1:0]       lane_req;
  logic                   lane_write;
  logic [5:0]             lane_addr;
  logic [31:0]            lane_wdata;
  logic [LANES-1:0]       lane_ack;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0][31:0] lane_rdata;
  logic [LANES-1:0]       lane_in_reset;
  logic [LANES-1:0]       lane_overflow;

  eye_lane u_lane0 (
    .lane_clk      (lane0_clk),
    .lane_rst_n    (lane0_rst_n),
    .adc_data      (lane0_adc_data),
    .adc_valid     (lane0_adc_valid),
    .phase_code    (lane0_phase_code),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .window_open   (window_open),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_window   (word_window[0]),
    .reg_req       (lane_req[0]),
    .reg_write     (lane_write),
    .reg_addr      (lane_addr),
    .reg_wdata     (lane_wdata),
    .reg_ack       (lane_ack[0]),
    .reg_error     (lane_error[0]),
    .reg_rdata     (lane_rdata[0]),
    .lane_in_reset (lane_in_reset[0]),
    .overflow      (lane_overflow[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  eye_lane u_lane1 (
    .lane_clk      (lane1_clk),
    .lane_rst_n    (lane1_rst_n),
    .adc_data      (lane1_adc_data),
    .adc_valid     (lane1_adc_valid),
    .phase_code    (lane1_phase_code),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .window_open   (window_open),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_window   (word_window[1]),
    .reg_req       (lane_req[1]),
    .reg_write     (lane_write),
    .reg_addr      (lane_addr),
    .reg_wdata     (lane_wdata),
    .reg_ack       (lane_ack[1]),
    .reg_error     (lane_error[1]),
    .reg_rdata     (lane_rdata[1]),
    .lane_in_reset (lane_in_reset[1]),
    .overflow      (lane_overflow[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  eye_lane u_lane2 (
    .lane_clk      (lane2_clk),
    .lane_rst_n    (lane2_rst_n),
    .adc_data      (lane2_adc_data),
    .adc_valid     (lane2_adc_valid),
    .phase_code    (lane2_phase_code),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .window_open   (window_open),
    .word_valid    (word_valid[2]),
    .word_data     (word_data[2]),
    .word_window   (word_window[2]),
    .reg_req       (lane_req[2]),
    .reg_write     (lane_write),
    .reg_addr      (lane_addr),
    .reg_wdata     (lane_wdata),
    .reg_ack       (lane_ack[2]),
    .reg_error     (lane_error[2]),
    .reg_rdata     (lane_rdata[2]),
    .lane_in_reset (lane_in_reset[2]),
    .overflow      (lane_overflow[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  eye_lane u_lane3 (
    .lane_clk      (lane3_clk),
    .lane_rst_n    (lane3_rst_n),
    .adc_data      (lane3_adc_data),
    .adc_valid     (lane3_adc_valid),
    .phase_code    (lane3_phase_code),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .window_open   (window_open),
    .word_valid    (word_valid[3]),
    .word_data     (word_data[3]),
    .word_window   (word_window[3]),
    .reg_req       (lane_req[3]),
    .reg_write     (lane_write),
    .reg_addr      (lane_addr),
    .reg_wdata     (lane_wdata),
    .reg_ack       (lane_ack[3]),
    .reg_error     (lane_error[3]),
    .reg_rdata     (lane_rdata[3]),
    .lane_in_reset (lane_in_reset[3]),
    .overflow      (lane_overflow[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  // Top chains are stitched in the netlist
  assign scan_out[1:0] = 2'b00;

  // Band register for lane 3
  // Lane 3's bank group sits at the far east end of the memory arm, so its
  // words take one extra register between the partition and the bins.
  logic [LANES-1:0]       count_valid;
  logic [LANES-1:0][47:0] count_data;
  logic                   band_valid;
  logic [47:0]            band_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      band_valid <= 1'b0;
      band_data  <= '0;
    end else begin
      band_valid <= word_valid[3] & word_window[3];
      band_data  <= word_data[3];
    end
  end

  assign count_valid[0] = word_valid[0] & word_window[0];
  assign count_valid[1] = word_valid[1] & word_window[1];
  assign count_valid[2] = word_valid[2] & word_window[2];
  assign count_valid[3] = band_valid;
  assign count_data[0]  = word_data[0];
  assign count_data[1]  = word_data[1];
  assign count_data[2]  = word_data[2];
  assign count_data[3]  = band_data;

  // Configuration and run control
  logic        keep_counts;
  logic [23:0] window_length;
  logic [2:0]  width_shift;
  logic [31:0] bin_center;
  logic        arm_req;
  logic        arm_keep;
  logic        arm_ack;
  logic        arm_error;
  logic        run_busy;
  logic        run_clearing;
  logic        run_window;
  logic        run_draining;
  logic        readout_active;
  logic        run_start;
  logic [15:0] bank_saturated;
  logic        clear_valid;
  logic [6:0]  clear_word;
  logic        counter_req;
  logic        counter_write;
  logic [11:0] counter_addr;
  logic [31:0] counter_wdata;
  logic        counter_ack;
  logic        counter_error;
  logic [31:0] counter_rdata;

  axi_regs u_axi_regs (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .test_mode     (test_mode),
    .core_in_reset (core_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .keep_counts   (keep_counts),
    .window_length (window_length),
    .width_shift   (width_shift),
    .bin_center    (bin_center),
    .arm_req       (arm_req),
    .arm_keep      (arm_keep),
    .arm_ack       (arm_ack),
    .arm_error     (arm_error),
    .run_busy      (run_busy),
    .run_done      (done),
    .run_clearing  (run_clearing),
    .run_window    (run_window),
    .run_draining  (run_draining),
    .lane_in_reset (lane_in_reset),
    .lane_overflow (lane_overflow),
    .saturated     (bank_saturated),
    .lane_req      (lane_req),
    .lane_write    (lane_write),
    .lane_addr     (lane_addr),
    .lane_wdata    (lane_wdata),
    .lane_ack      (lane_ack),
    .lane_error    (lane_error),
    .lane_rdata    (lane_rdata),
    .counter_req   (counter_req),
    .counter_write (counter_write),
    .counter_addr  (counter_addr),
    .counter_wdata (counter_wdata),
    .counter_ack   (counter_ack),
    .counter_error (counter_error),
    .counter_rdata (counter_rdata)
  );

  arm_unit u_arm_unit (
    .clk            (core_clk),
    .rst            (core_rst),
    .arm            (arm),
    .keep_counts    (keep_counts),
    .window_length  (window_length),
    .arm_req        (arm_req),
    .arm_keep       (arm_keep),
    .arm_ack        (arm_ack),
    .arm_error      (arm_error),
    .readout_active (readout_active),
    .clear_valid    (clear_valid),
    .clear_word     (clear_word),
    .window_open    (window_open),
    .done           (done),
    .run_start      (run_start),
    .busy           (run_busy),
    .clearing       (run_clearing),
    .window         (run_window),
    .draining       (run_draining)
  );

  // Counter readout
  logic [15:0]       bank_rd_req;
  logic [7:0]        bank_rd_addr;
  logic [15:0]       bank_rd_valid;
  logic [15:0][31:0] bank_rd_data;
  logic [15:0]       bank_preset_valid;
  logic [7:0]        bank_preset_addr;
  logic [31:0]       bank_preset_data;

  readout u_readout (
    .clk               (core_clk),
    .rst               (core_rst),
    .req               (counter_req),
    .write             (counter_write),
    .addr              (counter_addr),
    .wdata             (counter_wdata),
    .ack               (counter_ack),
    .error             (counter_error),
    .rdata             (counter_rdata),
    .run_busy          (run_busy),
    .active            (readout_active),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_data      (bank_rd_data),
    .bank_preset_valid (bank_preset_valid),
    .bank_preset_addr  (bank_preset_addr),
    .bank_preset_data  (bank_preset_data)
  );

  // Histogram banks
  // Bank u_bank_laneN_posQ counts slot Q of lane N and is readout bank 4N+Q.
  logic [15:0]      bin_valid;
  logic [15:0][7:0] bin_addr;

  hist_bin u_bin_lane0_pos0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[0]),
    .in_sample   (count_data[0][11:0]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[0]),
    .out_addr    (bin_addr[0])
  );

  hist_bank u_bank_lane0_pos0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[0]),
    .upd_addr     (bin_addr[0]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[0]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[0]),
    .rd_data      (bank_rd_data[0]),
    .preset_valid (bank_preset_valid[0]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[0])
  );

  hist_bin u_bin_lane0_pos1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[0]),
    .in_sample   (count_data[0][23:12]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[1]),
    .out_addr    (bin_addr[1])
  );

  hist_bank u_bank_lane0_pos1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[1]),
    .upd_addr     (bin_addr[1]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[1]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[1]),
    .rd_data      (bank_rd_data[1]),
    .preset_valid (bank_preset_valid[1]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[1])
  );

  hist_bin u_bin_lane0_pos2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[0]),
    .in_sample   (count_data[0][35:24]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[2]),
    .out_addr    (bin_addr[2])
  );

  hist_bank u_bank_lane0_pos2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[2]),
    .upd_addr     (bin_addr[2]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[2]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[2]),
    .rd_data      (bank_rd_data[2]),
    .preset_valid (bank_preset_valid[2]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[2])
  );

  hist_bin u_bin_lane0_pos3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[0]),
    .in_sample   (count_data[0][47:36]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[3]),
    .out_addr    (bin_addr[3])
  );

  hist_bank u_bank_lane0_pos3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[3]),
    .upd_addr     (bin_addr[3]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[3]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[3]),
    .rd_data      (bank_rd_data[3]),
    .preset_valid (bank_preset_valid[3]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[3])
  );

  hist_bin u_bin_lane1_pos0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[1]),
    .in_sample   (count_data[1][11:0]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[4]),
    .out_addr    (bin_addr[4])
  );

  hist_bank u_bank_lane1_pos0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[4]),
    .upd_addr     (bin_addr[4]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[4]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[4]),
    .rd_data      (bank_rd_data[4]),
    .preset_valid (bank_preset_valid[4]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[4])
  );

  hist_bin u_bin_lane1_pos1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[1]),
    .in_sample   (count_data[1][23:12]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[5]),
    .out_addr    (bin_addr[5])
  );

  hist_bank u_bank_lane1_pos1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[5]),
    .upd_addr     (bin_addr[5]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[5]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[5]),
    .rd_data      (bank_rd_data[5]),
    .preset_valid (bank_preset_valid[5]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[5])
  );

  hist_bin u_bin_lane1_pos2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[1]),
    .in_sample   (count_data[1][35:24]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[6]),
    .out_addr    (bin_addr[6])
  );

  hist_bank u_bank_lane1_pos2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[6]),
    .upd_addr     (bin_addr[6]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[6]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[6]),
    .rd_data      (bank_rd_data[6]),
    .preset_valid (bank_preset_valid[6]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[6])
  );

  hist_bin u_bin_lane1_pos3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[1]),
    .in_sample   (count_data[1][47:36]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[7]),
    .out_addr    (bin_addr[7])
  );

  hist_bank u_bank_lane1_pos3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[7]),
    .upd_addr     (bin_addr[7]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[7]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[7]),
    .rd_data      (bank_rd_data[7]),
    .preset_valid (bank_preset_valid[7]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[7])
  );

  hist_bin u_bin_lane2_pos0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[2]),
    .in_sample   (count_data[2][11:0]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[8]),
    .out_addr    (bin_addr[8])
  );

  hist_bank u_bank_lane2_pos0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[8]),
    .upd_addr     (bin_addr[8]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[8]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[8]),
    .rd_data      (bank_rd_data[8]),
    .preset_valid (bank_preset_valid[8]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[8])
  );

  hist_bin u_bin_lane2_pos1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[2]),
    .in_sample   (count_data[2][23:12]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[9]),
    .out_addr    (bin_addr[9])
  );

  hist_bank u_bank_lane2_pos1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[9]),
    .upd_addr     (bin_addr[9]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[9]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[9]),
    .rd_data      (bank_rd_data[9]),
    .preset_valid (bank_preset_valid[9]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[9])
  );

  hist_bin u_bin_lane2_pos2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[2]),
    .in_sample   (count_data[2][35:24]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[10]),
    .out_addr    (bin_addr[10])
  );

  hist_bank u_bank_lane2_pos2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[10]),
    .upd_addr     (bin_addr[10]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[10]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[10]),
    .rd_data      (bank_rd_data[10]),
    .preset_valid (bank_preset_valid[10]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[10])
  );

  hist_bin u_bin_lane2_pos3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[2]),
    .in_sample   (count_data[2][47:36]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[11]),
    .out_addr    (bin_addr[11])
  );

  hist_bank u_bank_lane2_pos3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[11]),
    .upd_addr     (bin_addr[11]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[11]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[11]),
    .rd_data      (bank_rd_data[11]),
    .preset_valid (bank_preset_valid[11]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[11])
  );

  hist_bin u_bin_lane3_pos0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[3]),
    .in_sample   (count_data[3][11:0]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[12]),
    .out_addr    (bin_addr[12])
  );

  hist_bank u_bank_lane3_pos0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[12]),
    .upd_addr     (bin_addr[12]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[12]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[12]),
    .rd_data      (bank_rd_data[12]),
    .preset_valid (bank_preset_valid[12]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[12])
  );

  hist_bin u_bin_lane3_pos1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[3]),
    .in_sample   (count_data[3][23:12]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[13]),
    .out_addr    (bin_addr[13])
  );

  hist_bank u_bank_lane3_pos1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[13]),
    .upd_addr     (bin_addr[13]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[13]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[13]),
    .rd_data      (bank_rd_data[13]),
    .preset_valid (bank_preset_valid[13]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[13])
  );

  hist_bin u_bin_lane3_pos2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[3]),
    .in_sample   (count_data[3][35:24]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[14]),
    .out_addr    (bin_addr[14])
  );

  hist_bank u_bank_lane3_pos2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[14]),
    .upd_addr     (bin_addr[14]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[14]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[14]),
    .rd_data      (bank_rd_data[14]),
    .preset_valid (bank_preset_valid[14]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[14])
  );

  hist_bin u_bin_lane3_pos3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (count_valid[3]),
    .in_sample   (count_data[3][47:36]),
    .center      (bin_center),
    .width_shift (width_shift),
    .out_valid   (bin_valid[15]),
    .out_addr    (bin_addr[15])
  );

  hist_bank u_bank_lane3_pos3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .upd_valid    (bin_valid[15]),
    .upd_addr     (bin_addr[15]),
    .clear_valid  (clear_valid),
    .clear_word   (clear_word),
    .rd_req       (bank_rd_req[15]),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid[15]),
    .rd_data      (bank_rd_data[15]),
    .preset_valid (bank_preset_valid[15]),
    .preset_addr  (bank_preset_addr),
    .preset_data  (bank_preset_data),
    .run_start    (run_start),
    .saturated    (bank_saturated[15])
  );

endmodule
