// Top-level harness of the directed tests, included in each test module

  // 17 Gsym/s clocks and minimum reset lengths
  localparam real CORE_PERIOD = 0.888889;
  localparam real LANE_PERIOD = 0.941176;
  localparam real LANE_RESET = 7.53;
  localparam real CORE_RESET = 14.22;
  localparam real CFG_RESET = 14.22;
  localparam real TIMEOUT = 200000.0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register map
  localparam int CONTROL = 'h0004;
  localparam int STATUS = 'h0008;
  localparam int WINDOW_LENGTH = 'h000C;
  localparam int CTLE_GAIN = 0;
  localparam int FFE_CURSOR = 1;
  localparam int ADAPT = 2;
  localparam int FFE_TAP = 4;
  localparam int WORD_INDEX = 15;
  localparam int WINDOW_FIRST = 16;
  localparam int WINDOW_LAST = 17;
  localparam int LANE_STATUS = 18;

  function automatic int lane_register(int lane, int index);
    return 'h1000 + 'h100 * lane + 4 * index;
  endfunction

  function automatic int counter_register(int lane, int bank, int counter);
    return 'h4000 + 'h1000 * lane + 'h400 * bank + 4 * counter;
  endfunction

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;
  logic [31:0] adc_data [4] = '{default: '0};
  logic [3:0] adc_valid = '0;
  logic [7:0] phase_code [4];

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_wvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic arm = 1'b0;
  logic done;
  logic [9:0] scan_out;

  // Clocks
  // Edges are kept at exact times and only each delay is rounded, so the
  // 1 ps step changes no frequency. A stopped clock finishes its cycle low,
  // and a restarted one rises half a period after the restart.
  bit core_running = 1'b1;
  bit [3:0] lane_running = '1;
  real lane_start [4] = '{0.137, 0.311, 0.229, 0.083};

  initial begin
    real rise;
    rise = CORE_PERIOD / 2.0;
    forever begin
      #(rise - $realtime);
      if (!core_running) begin
        wait (core_running);
        rise = $realtime + CORE_PERIOD / 2.0;
        continue;
      end
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(rise + CORE_PERIOD / 2.0 - $realtime);
      core_clk = 1'b0;
      rise += CORE_PERIOD;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      real rise;
      rise = lane_start[lane];
      forever begin
        #(rise - $realtime);
        if (!lane_running[lane]) begin
          wait (lane_running[lane]);
          rise = $realtime + LANE_PERIOD / 2.0;
          continue;
        end
        lane_clk[lane] = 1'b1;
        #(rise + LANE_PERIOD / 2.0 - $realtime);
        lane_clk[lane] = 1'b0;
        rise += LANE_PERIOD;
      end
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
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'd0),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'hF),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'd0),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .arm             (arm),
    .done            (done),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  // Result
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    $display("failed: %s", reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
  endfunction

  task automatic finish_test();
    if (failures == 0) begin
      $display("PASS %s", TEST_NAME);
    end else if (failures == 1) begin
      $display("FAIL %s: %s", TEST_NAME, first_failure);
    end else begin
      $display("FAIL %s: %s (and %0d more)", TEST_NAME, first_failure, failures - 1);
    end
    $finish;
  endtask

  initial begin
    #(TIMEOUT);
    fail($sformatf("no result after %0.0f ns", TIMEOUT));
    finish_test();
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lane_cycles(int lane, int count);
    repeat (count) @(posedge lane_clk[lane]);
  endtask

  // AXI4-Lite
  // The _now forms present the transfer at the cfg_clk edge just passed,
  // with no delay on any channel.
  task automatic axi_write_now(input int address, input logic [31:0] value, output logic [1:0] response);
    s_axi_awaddr <= 16'(address);
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= value;
    s_axi_wvalid <= 1'b1;
    do @(posedge cfg_clk); while (!s_axi_awready);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge cfg_clk); while (!s_axi_bvalid);
    response = s_axi_bresp;
  endtask

  task automatic axi_read_now(input int address, output logic [31:0] value, output logic [1:0] response);
    s_axi_araddr <= 16'(address);
    s_axi_arvalid <= 1'b1;
    do @(posedge cfg_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge cfg_clk); while (!s_axi_rvalid);
    value = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic axi_write(input int address, input logic [31:0] value, output logic [1:0] response);
    @(posedge cfg_clk);
    axi_write_now(address, value, response);
  endtask

  task automatic axi_read(input int address, output logic [31:0] value, output logic [1:0] response);
    @(posedge cfg_clk);
    axi_read_now(address, value, response);
  endtask

  // Accesses that must answer OKAY
  task automatic write_okay(input int address, input logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", value, address, response));
    end
  endtask

  task automatic read_okay(input int address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%04h answered %0d", address, response));
    end
  endtask

  // Resets
  // Every reset is low from time 0. The lanes are released first and the
  // core and cfg sides after their minimum lengths, then the clear that
  // follows a core reset runs to its end.
  task automatic wait_idle();
    logic [31:0] status;
    do begin
      read_okay(STATUS, status);
    end while (status[5] || status[0]);
  endtask

  task automatic start_up();
    #(LANE_RESET + 1.0);
    lane_rst_n = '1;
    #(CORE_RESET - LANE_RESET);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_idle();
  endtask

  task automatic pulse_core_reset();
    #0.3;
    core_rst_n = 1'b0;
    #(CORE_RESET);
    core_rst_n = 1'b1;
  endtask

  // A lane reset is asserted a third of a cycle after a lane edge, so at the
  // minimum length it is released between two edges too.
  task automatic pulse_lane_reset(int lane);
    @(posedge lane_clk[lane]);
    #(LANE_PERIOD / 3.0);
    lane_rst_n[lane] = 1'b0;
    #(LANE_RESET);
    lane_rst_n[lane] = 1'b1;
  endtask
