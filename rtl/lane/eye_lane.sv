// Lane partition: receiver, window stamp, elastic buffer and register port
module eye_lane #(
  parameter int FFE_TAPS = 7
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

  localparam int RESET_CURSOR = 1;

  // Resets
  logic lane_rst;
  logic core_rst_at_lane;
  logic lane_link_rst;
  logic core_rst;
  logic lane_rst_at_core;
  logic core_link_rst;

  reset_sync u_lane_reset (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .test_mode(test_mode),
    .rst      (lane_rst)
  );

  reset_sync u_core_reset_at_lane (
    .clk      (lane_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst_at_lane)
  );

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_lane_reset_at_core (
    .clk      (core_clk),
    .rst_n_in (lane_rst_n),
    .test_mode(test_mode),
    .rst      (lane_rst_at_core)
  );

  // The buffer and the register handshake have state on both sides, so
  // each side is also held in reset while the other domain is.
  assign lane_link_rst = lane_rst || core_rst_at_lane;
  assign core_link_rst = core_rst || lane_rst_at_core;
  assign lane_in_reset = lane_rst_at_core;

  // Settings
  logic [2:0]               ctle_gain;
  logic [2:0]               cursor;
  logic                     freeze_ffe;
  logic                     freeze_h1;
  logic                     freeze_level;
  logic                     freeze_loop;
  logic [2:0]               step_size;
  logic [3:0]               proportional_gain;
  logic [3:0]               integral_gain;
  logic [FFE_TAPS-1:0]      preset_tap;
  logic                     preset_h1;
  logic                     preset_inner;
  logic                     preset_outer;
  logic [7:0]               preset_value;

  // Adaptive values
  logic [FFE_TAPS-1:0][7:0] tap;
  logic [7:0]               h1;
  logic [9:0]               h1_triple;
  logic [7:0]               level_inner;
  logic [7:0]               level_outer;
  logic [6:0]               threshold;

  // Stage 0
  logic [3:0][7:0] adc_sample;
  logic            adc_sample_valid;

  lane_adc_capture u_adc_capture (
    .clk         (lane_clk),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .sample      (adc_sample),
    .sample_valid(adc_sample_valid)
  );

  // Stage 1
  logic [3:0][9:0] ctle_sample;
  logic            ctle_valid;

  lane_ctle u_ctle (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (adc_sample_valid),
    .in_sample (adc_sample),
    .gain      (ctle_gain),
    .out_valid (ctle_valid),
    .out_sample(ctle_sample)
  );

  // Stages 2 to 4
  logic [FFE_TAPS+2:0] ffe_input_sign;
  logic [3:0][9:0]     ffe_sample;
  logic                ffe_valid;

  lane_ffe #(
    .FFE_TAPS(FFE_TAPS)
  ) u_ffe (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (ctle_valid),
    .in_sample (ctle_sample),
    .tap       (tap),
    .input_sign(ffe_input_sign),
    .out_valid (ffe_valid),
    .out_sample(ffe_sample)
  );

  // Stages 5 and 6
  logic            dfe_valid;
  logic [3:0][9:0] dfe_value;
  logic [3:0][1:0] dfe_symbol;
  logic [1:0]      dfe_previous;

  lane_dfe u_dfe (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .in_valid    (ffe_valid),
    .in_sample   (ffe_sample),
    .h1          (h1),
    .h1_triple   (h1_triple),
    .threshold   (threshold),
    .out_valid   (dfe_valid),
    .out_value   (dfe_value),
    .out_symbol  (dfe_symbol),
    .out_previous(dfe_previous)
  );

  // Stage 7
  logic               ted_valid;
  logic signed [13:0] forward_sum;
  logic signed [13:0] backward_sum;
  logic [47:0]        label;

  lane_ted u_ted (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .in_valid    (dfe_valid),
    .in_value    (dfe_value),
    .in_symbol   (dfe_symbol),
    .in_previous (dfe_previous),
    .out_valid   (ted_valid),
    .forward_sum (forward_sum),
    .backward_sum(backward_sum)
  );

  lane_label u_label (
    .clk        (lane_clk),
    .in_value   (dfe_value),
    .in_symbol  (dfe_symbol),
    .in_previous(dfe_previous),
    .rotation   (cursor[1:0]),
    .label      (label)
  );

  // Stages 7 and 8
  lane_adapt #(
    .FFE_TAPS    (FFE_TAPS),
    .RESET_CURSOR(RESET_CURSOR)
  ) u_adapt (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .input_sign  (ffe_input_sign),
    .in_value    (dfe_value),
    .in_symbol   (dfe_symbol),
    .in_previous (dfe_previous),
    .update_valid(ted_valid),
    .cursor      (cursor),
    .step_size   (step_size),
    .freeze_ffe  (freeze_ffe),
    .freeze_h1   (freeze_h1),
    .freeze_level(freeze_level),
    .preset_tap  (preset_tap),
    .preset_h1   (preset_h1),
    .preset_inner(preset_inner),
    .preset_outer(preset_outer),
    .preset_value(preset_value),
    .tap         (tap),
    .h1          (h1),
    .h1_triple   (h1_triple),
    .level_inner (level_inner),
    .level_outer (level_outer),
    .threshold   (threshold)
  );

  // Stages 8 and 9
  lane_loop u_loop (
    .clk              (lane_clk),
    .rst              (lane_rst),
    .in_valid         (ted_valid),
    .forward_sum      (forward_sum),
    .backward_sum     (backward_sum),
    .proportional_gain(proportional_gain),
    .integral_gain    (integral_gain),
    .freeze           (freeze_loop),
    .phase_code       (phase_code)
  );

  // Stage 8
  logic        stamped_valid;
  logic [47:0] stamped_label;
  logic        stamped_window;
  logic [31:0] word_index;
  logic [31:0] window_first;
  logic [31:0] window_last;
  logic        window_seen;

  lane_window u_window (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .window_open (window_open),
    .in_valid    (ted_valid),
    .in_label    (label),
    .out_valid   (stamped_valid),
    .out_label   (stamped_label),
    .out_window  (stamped_window),
    .word_index  (word_index),
    .window_first(window_first),
    .window_last (window_last),
    .window_seen (window_seen)
  );

  // Edge 9 writes the stamped word into the buffer
  logic [3:0] buffer_fill;
  logic       buffer_overflow;

  lane_elastic_buffer #(
    .WIDTH(49)
  ) u_buffer (
    .wr_clk      (lane_clk),
    .wr_rst      (lane_link_rst),
    .wr_valid    (stamped_valid),
    .wr_data     ({stamped_window, stamped_label}),
    .wr_fill     (buffer_fill),
    .overflow_rst(lane_rst),
    .wr_overflow (buffer_overflow),
    .rd_clk      (core_clk),
    .rd_rst      (core_link_rst),
    .rd_valid    (word_valid),
    .rd_data     ({word_window, word_data})
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(core_clk),
    .d  (buffer_overflow),
    .q  (overflow)
  );

  // Register port
  lane_settings #(
    .FFE_TAPS    (FFE_TAPS),
    .RESET_CURSOR(RESET_CURSOR)
  ) u_settings (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_link_rst    (core_link_rst),
    .lane_in_reset    (lane_in_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[11:0]),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .lane_clk         (lane_clk),
    .lane_rst         (lane_rst),
    .lane_link_rst    (lane_link_rst),
    .test_mode        (test_mode),
    .ctle_gain        (ctle_gain),
    .cursor           (cursor),
    .freeze_ffe       (freeze_ffe),
    .freeze_h1        (freeze_h1),
    .freeze_level     (freeze_level),
    .freeze_loop      (freeze_loop),
    .step_size        (step_size),
    .proportional_gain(proportional_gain),
    .integral_gain    (integral_gain),
    .preset_tap       (preset_tap),
    .preset_h1        (preset_h1),
    .preset_inner     (preset_inner),
    .preset_outer     (preset_outer),
    .preset_value     (preset_value),
    .tap              (tap),
    .h1               (h1),
    .level_inner      (level_inner),
    .level_outer      (level_outer),
    .phase_code       (phase_code),
    .word_index       (word_index),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_seen      (window_seen),
    .buffer_fill      (buffer_fill),
    .buffer_overflow  (buffer_overflow)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
