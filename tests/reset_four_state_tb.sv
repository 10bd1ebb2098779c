// Control outputs of the top after its resets, from an unknown start

`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real CORE_HALF = 0.444;
  localparam real LANE_HALF = 0.4705;
  localparam real LANE_RESET = 7.6;
  localparam real CORE_RESET = 14.3;
  localparam real CFG_RESET = 14.3;
  localparam int SETTLE_CYCLES = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;
  logic [31:0] adc_data [4];
  logic [3:0] adc_valid = '0;
  logic [7:0] phase_code [4];

  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, done;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [9:0] scan_out;

  // Clocks
  // cfg_clk is half of core_clk with rising edges aligned.
  always #(CORE_HALF) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  travertine_eye dut (
    .lane0_clk       (lane_clk[0]),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane0_adc_data  (adc_data[0]),
    .lane0_adc_valid (adc_valid[0]),
    .lane0_phase_code(phase_code[0]),
    .lane1_clk       (lane_clk[1]),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane1_adc_data  (adc_data[1]),
    .lane1_adc_valid (adc_valid[1]),
    .lane1_phase_code(phase_code[1]),
    .lane2_clk       (lane_clk[2]),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane2_adc_data  (adc_data[2]),
    .lane2_adc_valid (adc_valid[2]),
    .lane2_phase_code(phase_code[2]),
    .lane3_clk       (lane_clk[3]),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane3_adc_data  (adc_data[3]),
    .lane3_adc_valid (adc_valid[3]),
    .lane3_phase_code(phase_code[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_axi_awaddr    (16'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (16'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .arm             (1'b0),
    .done            (done),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  // ADC traffic
  // Samples are random from the first edge, so the lanes run through their
  // reset with known inputs.
  for (genvar lane = 0; lane < 4; lane++) begin : g_adc
    always @(posedge lane_clk[lane]) begin
      adc_data[lane] <= $urandom;
      adc_valid[lane] <= 1'b1;
    end
  end

  // Control outputs by domain
  function automatic logic [8:0] cfg_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};
  endfunction

  // word_window belongs to the word and counts only with word_valid.
  logic [4:0] partition_outputs [4];
  logic [3:0] word_valid;
  logic [3:0] word_window;
  assign partition_outputs[0] = {dut.u_lane0.word_valid, dut.u_lane0.reg_ack, dut.u_lane0.reg_error,
                                 dut.u_lane0.lane_in_reset, dut.u_lane0.overflow};
  assign partition_outputs[1] = {dut.u_lane1.word_valid, dut.u_lane1.reg_ack, dut.u_lane1.reg_error,
                                 dut.u_lane1.lane_in_reset, dut.u_lane1.overflow};
  assign partition_outputs[2] = {dut.u_lane2.word_valid, dut.u_lane2.reg_ack, dut.u_lane2.reg_error,
                                 dut.u_lane2.lane_in_reset, dut.u_lane2.overflow};
  assign partition_outputs[3] = {dut.u_lane3.word_valid, dut.u_lane3.reg_ack, dut.u_lane3.reg_error,
                                 dut.u_lane3.lane_in_reset, dut.u_lane3.overflow};
  assign word_valid = {dut.u_lane3.word_valid, dut.u_lane2.word_valid, dut.u_lane1.word_valid, dut.u_lane0.word_valid};
  assign word_window = {dut.u_lane3.word_window, dut.u_lane2.word_window, dut.u_lane1.word_window,
                        dut.u_lane0.word_window};

  // Checks start a few cycles of each domain's clock after its release and
  // hold to the end, also while another domain is reset again.
  bit cfg_checked = 1'b0;
  bit core_checked = 1'b0;
  bit [3:0] lane_checked = '0;
  int unknowns = 0;
  int samples = 0;

  task automatic report(string name, logic [63:0] value);
    if (unknowns < 20) begin
      $display("%t: %s is %b", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      samples++;
      if ($isunknown(cfg_outputs())) report("AXI4-Lite control outputs", 64'(cfg_outputs()));
    end
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(done)) report("done", 64'(done));
`ifndef SCAN_STITCHED
      // The RTL ties scan_out low. A stitched netlist carries each chain's
      // last flop there, which need not be reset.
      if (scan_out !== 10'd0) report("scan_out", 64'(scan_out));
`endif
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(partition_outputs[lane])) report($sformatf("u_lane%0d core-side outputs", lane),
                                                        64'(partition_outputs[lane]));
        if (word_valid[lane] === 1'b1 && $isunknown(word_window[lane])) report($sformatf("u_lane%0d word_window", lane),
                                                                              64'(word_window[lane]));
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_check
    always @(negedge lane_clk[lane]) begin
      if (lane_checked[lane]) begin
        samples++;
        if ($isunknown(phase_code[lane])) report($sformatf("lane%0d_phase_code", lane), 64'(phase_code[lane]));
      end
    end
  end

  task automatic settle_lane(int lane);
    repeat (SETTLE_CYCLES) @(posedge lane_clk[lane]);
    lane_checked[lane] = 1'b1;
  endtask

  // Resets
  // Every reset starts low from time 0 and is held for exactly its minimum
  // length. Each is then pulsed alone at that length while the others run.
  initial begin
    fork
      begin
        #(LANE_RESET);
        lane_rst_n = '1;
        fork
          settle_lane(0);
          settle_lane(1);
          settle_lane(2);
          settle_lane(3);
        join
      end
      begin
        #(CORE_RESET);
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        #(CFG_RESET);
        cfg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_checked = 1'b1;
      end
    join

    #50;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      #(LANE_RESET);
      lane_rst_n[lane] = 1'b1;
      #20;
    end
    core_rst_n = 1'b0;
    #(CORE_RESET);
    core_rst_n = 1'b1;
    #20;
    cfg_rst_n = 1'b0;
    #(CFG_RESET);
    cfg_rst_n = 1'b1;
    #40;

    $display("%0d samples, %0d unknown", samples, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
