`timescale 1ns / 1ps

// Self-checking testbench of travertine_eye against the lane and bank models
module travertine_eye_tb;
  import lane_model_pkg::*;
  import hist_model_pkg::*;
  import adc_channel_pkg::*;

  // Must equal the default of eye_lane. The register checks fail loudly if it does not.
  localparam int FFE_TAPS = 7;

  localparam real LANE_PERIOD_NS = 0.94118;
  localparam real CORE_PERIOD_NS = 0.88889;
  localparam real CFG_PERIOD_NS = 2.0 * CORE_PERIOD_NS;
  localparam real STEP_NS = LANE_PERIOD_NS / 256.0;

  // Minimum reset lengths, 8 cycles of the slowest clock that each reset reaches
  parameter real LANE_RESET_NS = 8 * 0.94146;
  parameter real CORE_RESET_NS = 8 * 1.77778;
  parameter real CFG_RESET_NS = 8 * 1.77778;

  // Valid words wait this many lane cycles after a lane reset, because the model cannot know the
  // edge at which the lane's reset synchronizer lets go.
  localparam int GUARD_CYCLES = 8;

  // Lane register access from its address handshake to its response, in cfg_clk cycles
  localparam int PORT_LATENCY_CYCLES = 5;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_TIMEOUT = -2;

  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0004;
  localparam int ADDR_STATUS = 'h0008;
  localparam int ADDR_WINDOW_LENGTH = 'h000C;
  localparam int ADDR_BIN_SHIFT = 'h0010;
  localparam int ADDR_BIN_CENTER = 'h0014;

  // Design ports
  logic        lane_clk[4];
  logic        lane_rst_n[4];
  logic [31:0] adc_data[4];
  logic        adc_valid[4];
  logic [7:0]  phase_code[4];

  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;

  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        arm;
  logic        done;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  travertine_eye dut (
    .lane0_clk        (lane_clk[0]),
    .lane0_rst_n      (lane_rst_n[0]),
    .lane0_adc_data   (adc_data[0]),
    .lane0_adc_valid  (adc_valid[0]),
    .lane0_phase_code (phase_code[0]),
    .lane1_clk        (lane_clk[1]),
    .lane1_rst_n      (lane_rst_n[1]),
    .lane1_adc_data   (adc_data[1]),
    .lane1_adc_valid  (adc_valid[1]),
    .lane1_phase_code (phase_code[1]),
    .lane2_clk        (lane_clk[2]),
    .lane2_rst_n      (lane_rst_n[2]),
    .lane2_adc_data   (adc_data[2]),
    .lane2_adc_valid  (adc_valid[2]),
    .lane2_phase_code (phase_code[2]),
    .lane3_clk        (lane_clk[3]),
    .lane3_rst_n      (lane_rst_n[3]),
    .lane3_adc_data   (adc_data[3]),
    .lane3_adc_valid  (adc_valid[3]),
    .lane3_phase_code (phase_code[3]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .arm              (arm),
    .done             (done),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Models and bench state
  lane_model   models[4];
  adc_channel  channels[4];
  hist_model   histogram;

  string       test_name;
  string       step_name;
  int unsigned seed;
  int unsigned bench_state;
  int          errors = 0;
  int          group_errors = 0;
  int          mismatch_prints = 0;
  real         watchdog_ns = 0.0;
  bit          bench_ready = 0;

  // Lane sources
  real         lane_period[4];
  real         lane_start[4];
  bit          traffic_on[4];
  int          valid_percent[4];
  bit          flat_mode[4];
  int          flat_value[4][2];
  bit          flat_alternate[4];
  int          burst_period[4];
  int          burst_length[4];
  int          guard[4];
  bit          phase_exempt[4];
  int          reset_edges[4];
  longint      lane_cycle[4];
  int          phase_history[4][256];
  int          index_history[4][256];
  int          phase_mismatches[4];
  int          phase_steps[4];
  int          reset_delay[4];
  bit          pattern_mode[4];
  bit [31:0]   pattern_words[4][$];

  // Register mirror of the cfg_clk side
  int          window_length;
  bit          keep_counts;
  int          bin_shift;
  int          bin_center;

  // The simulator resumes a process that waits on a clock edge after the design's flops have taken
  // that edge, so the outputs are sampled here just before each rising edge instead.
  bit          sample_awready;
  bit          sample_wready;
  bit          sample_bvalid;
  bit [1:0]    sample_bresp;
  bit          sample_arready;
  bit          sample_rvalid;
  bit [31:0]   sample_rdata;
  bit [1:0]    sample_rresp;
  bit          sample_done;
  bit          axi_busy = 0;
  real         axi_accepted_ns;
  int          axi_latency;
  longint      core_cycle = 0;
  longint      keep_run_cycles;
  longint      run_start;

  // Window bookkeeping
  int          window_first[4];
  int          window_last[4];
  bit          window_counted[4];
  int          peak_fill[4];
  bit          refused[4];
  longint      read_total[4];

  // Random numbers of the bench itself
  function automatic int unsigned bench_random();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(bench_random() % limit);
  endfunction

  // Reporting
  function automatic void fail(string message);
    errors++;
    group_errors++;
    if (mismatch_prints < 60) begin
      mismatch_prints++;
      $display("MISMATCH at %.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void group_begin();
    group_errors = 0;
  endfunction

  function automatic void group_end(string name);
    $display("CHECK %-34s %s", name, (group_errors == 0) ? "pass" : $sformatf("FAILED (%0d)", group_errors));
  endfunction

  function automatic int lane_address(int lane, int index);
    return 'h1000 + 'h100 * lane + 4 * index;
  endfunction

  function automatic int counter_address(int lane, int bank, int c);
    return 'h4000 + 'h1000 * lane + 'h400 * bank + 4 * c;
  endfunction

  // Core and cfg clocks, rising edges aligned
  initial begin
    longint edge_count;
    core_clk = 0;
    cfg_clk = 0;
    core_cycle = 0;
    edge_count = 0;
    forever begin
      edge_count++;
      #(real'(edge_count) * CORE_PERIOD_NS / 2.0 - $realtime);
      if (edge_count % 2 == 0) begin
        sample_done = done;
        if (edge_count % 4 == 0) begin
          sample_awready = s_axi_awready;
          sample_wready = s_axi_wready;
          sample_bvalid = s_axi_bvalid;
          sample_bresp = s_axi_bresp;
          sample_arready = s_axi_arready;
          sample_rvalid = s_axi_rvalid;
          sample_rdata = s_axi_rdata;
          sample_rresp = s_axi_rresp;
          cfg_clk = 1;
        end else begin
          cfg_clk = 0;
        end
        core_cycle++;
        core_clk = 1;
      end else begin
        core_clk = 0;
      end
    end
  end

  // Lane clocks and ADC words
  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      real rise;
      real next_rise;
      real delay;
      int previous_code;
      bit previous_exempt;
      int code;
      int delta;
      bit [31:0] word;
      bit valid;
      bit toggle;

      lane_clk[n] = 0;
      adc_data[n] = 0;
      adc_valid[n] = 0;
      previous_code = 0;
      previous_exempt = 1;
      toggle = 0;
      wait (bench_ready);
      next_rise = lane_start[n];
      // The edge times are kept exact here and only rounded by each delay, so that the
      // 1 ps time step never changes a lane's frequency.
      forever begin
        #(next_rise - $realtime);
        rise = next_rise;
        lane_clk[n] = 1;
        lane_cycle[n]++;
        // Where a test times the pin against this clock, the lane sees a falling pin only after
        // reset_delay edges, through its synchronizer.
        if (!lane_rst_n[n] && reset_edges[n] >= reset_delay[n]) begin
          models[n].reset();
          guard[n] = GUARD_CYCLES;
          phase_exempt[n] = 1;
          reset_edges[n]++;
        end else begin
          if (lane_rst_n[n])
            reset_edges[n] = 0;
          else
            reset_edges[n]++;
          models[n].step(adc_data[n], adc_valid[n], rise);
          phase_exempt[n] = 0;
          if (guard[n] > 0)
            guard[n]--;
        end
        phase_history[n][lane_cycle[n] % 256] = models[n].phase_code;
        index_history[n][lane_cycle[n] % 256] = models[n].word_index;

        // ADC word for the next edge
        delay = 0.06 + 0.36 * real'(channels[n].next_random() >> 16) / 65536.0;
        #(delay);
        valid = traffic_on[n] && guard[n] == 0 && (random_below(100) < valid_percent[n]);
        if (burst_period[n] > 0)
          valid = valid && (lane_cycle[n] % burst_period[n] < burst_length[n]);
        if (pattern_mode[n]) begin
          valid = traffic_on[n] && guard[n] == 0 && pattern_words[n].size() > 0;
          word = valid ? pattern_words[n].pop_front() : 32'h0;
        end else if (flat_mode[n]) begin
          int value;
          value = flat_value[n][flat_alternate[n] ? toggle : 0];
          toggle = !toggle;
          word = {4{8'(value)}};
        end else begin
          for (int q = 0; q < 4; q++)
            word[8 * q +: 8] = 8'(channels[n].sample(rise + real'(q) * lane_period[n] / 4.0));
        end
        adc_data[n] = word;
        adc_valid[n] = valid;

        // Falling edge, phase check and next edge
        #(rise + lane_period[n] / 2.0 - $realtime);
        lane_clk[n] = 0;
        code = phase_code[n];
        delta = ((code - previous_code + 128) & 255) - 128;
        if (!lane_rst_n[n] && guard[n] == GUARD_CYCLES && reset_edges[n] >= 4 && code != 0)
          fail($sformatf("lane %0d phase_code %0d while held in reset", n, code));
        if (!phase_exempt[n]) begin
          if (code != models[n].phase_code) begin
            phase_mismatches[n]++;
            if (phase_mismatches[n] <= 5)
              fail($sformatf("lane %0d cycle %0d phase_code %0d, model %0d", n, lane_cycle[n], code,
                             models[n].phase_code));
          end
          if (!previous_exempt) begin
            if (delta > 1 || delta < -1)
              fail($sformatf("lane %0d cycle %0d phase_code stepped from %0d to %0d", n, lane_cycle[n],
                             previous_code, code));
            assert (delta <= 1 && delta >= -1)
            else $error("lane %0d phase code step of %0d", n, delta);
          end
          if (delta != 0)
            phase_steps[n]++;
        end
        if (delta <= 1 && delta >= -1)
          next_rise = rise + lane_period[n] + real'(delta) * STEP_NS;
        else
          next_rise = rise + lane_period[n];
        previous_code = code;
        previous_exempt = phase_exempt[n];
      end
    end
  end

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("MISMATCH watchdog expired at %.1f ns in test %s, step %s", $realtime, test_name, step_name);
    $display("NOTE core cycle %0d, lane cycles %0d %0d %0d %0d", core_cycle, lane_cycle[0], lane_cycle[1],
             lane_cycle[2], lane_cycle[3]);
    $display("BENCH FAIL");
    $finish;
  end

  // AXI4-Lite master
  task automatic cfg_edge();
    @(posedge cfg_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Lane register answers, OKAY or SLVERR, against the port's bound
  function automatic void check_port_latency(int address, int response);
    if (address >= 'h1000 && address < 'h2000 && response >= 0 && axi_latency > PORT_LATENCY_CYCLES)
      fail($sformatf("lane register access to 0x%04h answered %0d after %0d cfg cycles, limit %0d", address,
                     response, axi_latency, PORT_LATENCY_CYCLES));
  endfunction

  task automatic axi_acquire();
    if (axi_busy)
      step_name = {step_name, ", AXI wait"};
    while (axi_busy)
      cfg_edge();
    axi_busy = 1;
  endtask

  task automatic axi_write(input int address, input int data, output int response);
    bit address_done;
    bit data_done;
    int waited;
    axi_acquire();
    response = RESP_TIMEOUT;
    address_done = 0;
    data_done = 0;
    waited = 0;
    cfg_edge();
    #0.1;
    if (!cfg_rst_n) begin
      response = RESP_ABORTED;
      axi_busy = 0;
      return;
    end
    s_axi_awaddr = 16'(address);
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    forever begin
      cfg_edge();
      if (!cfg_rst_n) begin
        response = RESP_ABORTED;
        break;
      end
      if (s_axi_awvalid && sample_awready) begin
        address_done = 1;
        axi_accepted_ns = $realtime;
      end
      if (s_axi_wvalid && sample_wready)
        data_done = 1;
      if (sample_bvalid && s_axi_bready) begin
        response = sample_bresp;
        axi_latency = int'(($realtime - axi_accepted_ns) / CFG_PERIOD_NS);
        break;
      end
      waited++;
      if (waited > 4000)
        break;
      #0.1;
      if (address_done)
        s_axi_awvalid = 0;
      if (data_done)
        s_axi_wvalid = 0;
    end
    #0.1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (response == RESP_TIMEOUT)
      fail($sformatf("AXI write to 0x%04h got no response", address));
    check_port_latency(address, response);
    axi_busy = 0;
  endtask

  task automatic axi_read(input int address, output int data, output int response);
    int waited;
    axi_acquire();
    response = RESP_TIMEOUT;
    data = 0;
    waited = 0;
    cfg_edge();
    #0.1;
    if (!cfg_rst_n) begin
      response = RESP_ABORTED;
      axi_busy = 0;
      return;
    end
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    forever begin
      cfg_edge();
      if (!cfg_rst_n) begin
        response = RESP_ABORTED;
        break;
      end
      if (s_axi_arvalid && sample_arready) begin
        axi_accepted_ns = $realtime;
        #0.1;
        s_axi_arvalid = 0;
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          response = RESP_ABORTED;
          break;
        end
      end
      if (sample_rvalid && s_axi_rready) begin
        response = sample_rresp;
        data = sample_rdata;
        axi_latency = int'(($realtime - axi_accepted_ns) / CFG_PERIOD_NS);
        break;
      end
      waited++;
      if (waited > 4000)
        break;
    end
    #0.1;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (response == RESP_TIMEOUT)
      fail($sformatf("AXI read of 0x%04h got no response", address));
    check_port_latency(address, response);
    axi_busy = 0;
  endtask

  // Write and read presented in the same cycle
  task automatic axi_write_and_read(input int address, input int data, output int write_response,
                                    output int read_data, output int read_response);
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit have_write;
    bit have_read;
    int waited;
    axi_acquire();
    write_response = RESP_TIMEOUT;
    read_response = RESP_TIMEOUT;
    read_data = 0;
    address_done = 0;
    data_done = 0;
    read_address_done = 0;
    have_write = 0;
    have_read = 0;
    waited = 0;
    cfg_edge();
    #0.1;
    s_axi_awaddr = 16'(address);
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    while (!(have_write && have_read) && waited < 4000) begin
      cfg_edge();
      if (s_axi_awvalid && sample_awready)
        address_done = 1;
      if (s_axi_wvalid && sample_wready)
        data_done = 1;
      if (s_axi_arvalid && sample_arready)
        read_address_done = 1;
      if (sample_bvalid && s_axi_bready && !have_write) begin
        write_response = sample_bresp;
        have_write = 1;
      end
      if (sample_rvalid && s_axi_rready && !have_read) begin
        read_response = sample_rresp;
        read_data = sample_rdata;
        have_read = 1;
      end
      waited++;
      #0.1;
      if (address_done)
        s_axi_awvalid = 0;
      if (data_done)
        s_axi_wvalid = 0;
      if (read_address_done)
        s_axi_arvalid = 0;
      if (have_write)
        s_axi_bready = 0;
      if (have_read)
        s_axi_rready = 0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    if (!(have_write && have_read))
      fail($sformatf("AXI write and read of 0x%04h in one cycle got no response", address));
    axi_busy = 0;
  endtask

  // Register helpers
  task automatic expect_read(input int address, input int expected, input int mask, input string what);
    int data;
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: read of 0x%04h answered %0d", what, address, response));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_write(input int address, input int data, input int expected_response, input string what);
    int response;
    axi_write(address, data, response);
    if (response != expected_response)
      fail($sformatf("%s: write of 0x%08h to 0x%04h answered %0d, expected %0d", what, data, address, response,
                     expected_response));
  endtask

  task automatic read_status(output int status);
    int response;
    axi_read(ADDR_STATUS, status, response);
    if (response != RESP_OKAY)
      fail($sformatf("STATUS read answered %0d", response));
  endtask

  // Global register writes
  task automatic set_window_length(int length);
    expect_write(ADDR_WINDOW_LENGTH, length, RESP_OKAY, "WINDOW_LENGTH");
    window_length = length & 24'hFF_FFFF;
  endtask

  task automatic set_binning(int shift, int centers);
    expect_write(ADDR_BIN_SHIFT, shift, RESP_OKAY, "BIN_SHIFT");
    expect_write(ADDR_BIN_CENTER, centers, RESP_OKAY, "BIN_CENTER");
    bin_shift = shift & 7;
    bin_center = centers;
  endtask

  function automatic void cfg_mirror_reset();
    window_length = 16;
    keep_counts = 0;
    bin_shift = 2;
    bin_center = 32'h6020_E0A0;
  endfunction

  // Quiet lanes
  task automatic quiesce(int lane);
    traffic_on[lane] = 0;
    repeat (16) @(posedge lane_clk[lane]);
  endtask

  task automatic quiesce_all();
    for (int n = 0; n < 4; n++)
      traffic_on[n] = 0;
    repeat (16) @(posedge lane_clk[3]);
    for (int n = 0; n < 3; n++)
      repeat (2) @(posedge lane_clk[n]);
  endtask

  // Lane register write, followed exactly by the model while the lane is quiet
  task automatic lane_write(int lane, int index, int value);
    int response;
    bit accepted;
    accepted = models[lane].write_accepted(index, value);
    if (traffic_on[lane] && accepted && index <= REG_LANE_STATUS)
      fail($sformatf("bench: lane %0d register %0d written during traffic", lane, index));
    axi_write(lane_address(lane, index), value, response);
    if (response == RESP_OKAY && accepted)
      models[lane].write_register(index, value);
    else if (response != (accepted ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("lane %0d register %0d write 0x%0h answered %0d, expected %0d", lane, index, value,
                     response, accepted ? RESP_OKAY : RESP_SLVERR));
  endtask

  // Lane register read-back
  task automatic lane_check(int lane, int index, string what);
    int data;
    int response;
    int mask;
    axi_read(lane_address(lane, index), data, response);
    mask = models[lane].register_mask(index);
    if (response != RESP_OKAY)
      fail($sformatf("%s: lane %0d register %0d read answered %0d", what, lane, index, response));
    else if ((data & mask) != (models[lane].read_register(index) & mask))
      fail($sformatf("%s: lane %0d register %0d read 0x%08h, model 0x%08h", what, lane, index, data,
                     models[lane].read_register(index)));
  endtask

  // Live PHASE and WORD_INDEX reads, matched against the model's values during the access
  task automatic lane_check_live(int lane, int index);
    longint start;
    longint finish;
    int data;
    int response;
    bit found;
    start = lane_cycle[lane];
    axi_read(lane_address(lane, index), data, response);
    finish = lane_cycle[lane];
    found = 0;
    if (response != RESP_OKAY) begin
      fail($sformatf("lane %0d live read of register %0d answered %0d", lane, index, response));
      return;
    end
    if (finish - start > 250) begin
      fail($sformatf("lane %0d live read of register %0d took %0d lane cycles", lane, index, finish - start));
      return;
    end
    for (longint c = start; c <= finish; c++) begin
      int expected;
      expected = (index == REG_PHASE) ? phase_history[lane][c % 256] : index_history[lane][c % 256];
      if (expected == data)
        found = 1;
    end
    if (!found)
      fail($sformatf("lane %0d live read of register %0d gave %0d, not a model value of cycles %0d..%0d",
                     lane, index, data, start, finish));
  endtask

  // Lane setup at a quiet point
  task automatic configure_lane(int lane, int gain, int adapt_value, int loop_value);
    bit was_on;
    was_on = traffic_on[lane];
    quiesce(lane);
    lane_write(lane, REG_CTLE_GAIN, gain);
    lane_write(lane, REG_LOOP_GAIN, loop_value);
    lane_write(lane, REG_ADAPT, adapt_value);
    traffic_on[lane] = was_on;
  endtask

  // Main cursor with a plain equalizer, at a quiet point
  task automatic set_cursor(int lane, int cursor);
    bit was_on;
    was_on = traffic_on[lane];
    quiesce(lane);
    lane_write(lane, REG_FFE_CURSOR, cursor);
    for (int k = 0; k < FFE_TAPS; k++)
      lane_write(lane, REG_FFE_TAP0 + k, (k == cursor) ? 64 : 0);
    traffic_on[lane] = was_on;
  endtask

  // Power-on reset and the clear after it
  task automatic power_on();
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #40;
    cfg_rst_n = 1;
    #1.3;
    core_rst_n = 1;
    for (int n = 0; n < 4; n++) begin
      #(0.37 * real'(n + 1));
      lane_rst_n[n] = 1;
    end
    cfg_mirror_reset();
    histogram.clear();
    wait_idle(3000);
  endtask

  // Wait for an idle core
  task automatic wait_idle(int limit);
    int status;
    int tries;
    tries = 0;
    forever begin
      read_status(status);
      if (!status[0] && !status[5])
        break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("design still busy, STATUS 0x%08h", status));
        break;
      end
      core_cycles(8);
    end
  endtask

  // Arm pin pulse of one core cycle
  task automatic pulse_arm(output longint start);
    @(posedge core_clk);
    #0.1;
    arm = 1;
    start = core_cycle + 1;
    @(posedge core_clk);
    #0.1;
    arm = 0;
  endtask

  // Cycles from an arm to done
  task automatic wait_done(input longint start, output longint cycles);
    while (sample_done)
      @(posedge core_clk);
    while (!sample_done && core_cycle < start + window_length + 4000)
      @(posedge core_clk);
    if (!sample_done)
      fail("done did not rise");
    cycles = core_cycle - start;
  endtask

  // One run, from arm to done
  task automatic run_window(input bit use_pin, input bit keep, output bit finished);
    int status;
    int response;
    int waited;
    step_name = "arm";
    histogram.set_binning(bin_shift, bin_center);
    if (!keep)
      histogram.clear();
    keep_counts = keep;
    if (use_pin) begin
      expect_write(ADDR_CONTROL, keep ? 2 : 0, RESP_OKAY, "CONTROL keep_counts");
      @(posedge core_clk);
      #0.1;
      arm = 1;
      @(posedge core_clk);
      #0.1;
      arm = 0;
    end else begin
      expect_write(ADDR_CONTROL, keep ? 3 : 1, RESP_OKAY, "CONTROL arm");
    end
    step_name = "wait for done";
    waited = 0;
    finished = 0;
    while (sample_done && waited < 64) begin
      @(posedge core_clk);
      waited++;
    end
    if (sample_done)
      fail("done still high 64 core cycles after an arm");
    while (waited < window_length + 2000) begin
      @(posedge core_clk);
      waited++;
      if (sample_done) begin
        finished = 1;
        break;
      end
    end
    if (!finished)
      fail($sformatf("done did not rise within %0d core cycles of the arm", waited));
    step_name = "status after done";
    read_status(status);
    if (finished && (!status[1] || status[0]))
      fail($sformatf("STATUS 0x%08h after done", status));
  endtask

  // Windowed words into the bank model
  task automatic account_lane(int lane, bit expect_window);
    int status;
    int first;
    int last;
    int response;
    step_name = $sformatf("window registers of lane %0d", lane);
    axi_read(lane_address(lane, REG_LANE_STATUS), status, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("lane %0d LANE_STATUS read answered %0d", lane, response));
      return;
    end
    peak_fill[lane] = (status >> 8) & 15;
    refused[lane] = status[16];
    window_counted[lane] = 0;
    if (!status[0]) begin
      if (expect_window)
        fail($sformatf("lane %0d saw no window", lane));
      return;
    end
    axi_read(lane_address(lane, REG_WINDOW_FIRST), first, response);
    axi_read(lane_address(lane, REG_WINDOW_LAST), last, response);
    if (!expect_window) begin
      window_first[lane] = first;
      window_last[lane] = last;
      return;
    end
    if (last < first || last >= models[lane].labels.size() || first < 0) begin
      fail($sformatf("lane %0d window words %0d..%0d, model has %0d words", lane, first, last,
                     models[lane].labels.size()));
      return;
    end
    window_first[lane] = first;
    window_last[lane] = last;
    window_counted[lane] = 1;
    for (int i = first; i <= last; i++)
      histogram.count_word(lane, models[lane].labels[i]);
  endtask

  // Window length against the span of windowed words. Only a lane with a valid word in every
  // cycle around the window can be held to it.
  function automatic void check_window_span(int lane);
    real span;
    real expected;
    int first;
    int last;
    if (!window_counted[lane])
      return;
    first = window_first[lane];
    last = window_last[lane];
    if (first < 1 || last + 1 >= models[lane].labels.size())
      return;
    if (models[lane].stamp_cycle[last + 1] - models[lane].stamp_cycle[first - 1] != last - first + 2)
      return;
    span = models[lane].stamp_time[window_last[lane]] - models[lane].stamp_time[window_first[lane]];
    expected = real'(window_length) * CORE_PERIOD_NS;
    if (span > expected + 1.01 * lane_period[lane] || span < expected - 2.01 * lane_period[lane])
      fail($sformatf("lane %0d window words span %.3f ns for a window of %.3f ns", lane, span, expected));
  endfunction

  // Counters against the model, all or a sample
  task automatic check_counters(bit all_counters, input bit [3:0] lanes);
    int data;
    int response;
    int checked;
    step_name = "counter check";
    checked = 0;
    foreach (read_total[lane])
      read_total[lane] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      for (int bank = 0; bank < 4; bank++) begin
        for (int c = 0; c < 256; c++) begin
          bit expected_nonzero;
          expected_nonzero = histogram.counter[lane][bank][c] != 0;
          if (!all_counters && !expected_nonzero && random_below(64) != 0)
            continue;
          axi_read(counter_address(lane, bank, c), data, response);
          checked++;
          read_total[lane] += longint'(unsigned'(data));
          if (response != RESP_OKAY)
            fail($sformatf("counter lane %0d bank %0d c %0d read answered %0d", lane, bank, c, response));
          else if (data != histogram.counter[lane][bank][c])
            fail($sformatf("counter lane %0d bank %0d c %0d read 0x%08h, model 0x%08h", lane, bank, c, data,
                           histogram.counter[lane][bank][c]));
        end
      end
    end
    $display("NOTE %0d counters read", checked);
  endtask

  // Adapted values of a quiet lane
  task automatic check_adaptive(int lane);
    for (int k = 0; k < FFE_TAPS; k++)
      lane_check(lane, REG_FFE_TAP0 + k, "tap");
    lane_check(lane, REG_DFE_H1, "h1");
    lane_check(lane, REG_LEVEL_INNER, "inner level");
    lane_check(lane, REG_LEVEL_OUTER, "outer level");
    lane_check(lane, REG_PHASE, "phase");
    lane_check(lane, REG_WORD_INDEX, "word index");
  endtask

  // Window spread across lanes
  task automatic report_window_spread(output real open_spread, output real close_spread);
    real open_min;
    real open_max;
    real close_min;
    real close_max;
    real capture_min;
    real capture_max;
    open_min = 1.0e12;
    open_max = -1.0e12;
    close_min = 1.0e12;
    close_max = -1.0e12;
    capture_min = 1.0e12;
    capture_max = -1.0e12;
    for (int lane = 0; lane < 4; lane++) begin
      real opened;
      real closed;
      real captured;
      if (!window_counted[lane])
        continue;
      opened = models[lane].stamp_time[window_first[lane]];
      closed = models[lane].stamp_time[window_last[lane]];
      captured = models[lane].capture_time[window_first[lane]];
      open_min = (opened < open_min) ? opened : open_min;
      open_max = (opened > open_max) ? opened : open_max;
      close_min = (closed < close_min) ? closed : close_min;
      close_max = (closed > close_max) ? closed : close_max;
      capture_min = (captured < capture_min) ? captured : capture_min;
      capture_max = (captured > capture_max) ? captured : capture_max;
      $display("NOTE lane %0d window words %0d..%0d, stamped %.3f..%.3f ns, first captured %.3f ns", lane,
               window_first[lane], window_last[lane], opened, closed, captured);
    end
    open_spread = (open_max - open_min) * 1000.0;
    close_spread = (close_max - close_min) * 1000.0;
    $display("NOTE first windowed words captured within %.1f ps", (capture_max - capture_min) * 1000.0);
  endtask

  // Checks after a run
  task automatic check_run(bit all_counters, bit [3:0] expect_window, bit [3:0] lanes_checked);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_rst_n[lane])
        account_lane(lane, expect_window[lane]);
      else
        window_counted[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      check_window_span(lane);
    check_counters(all_counters, lanes_checked);
  endtask

  // Lane rates, models and channels
  task automatic setup_lanes(real ppm0, real ppm1, real ppm2, real ppm3);
    real ppm[4];
    ppm = '{ppm0, ppm1, ppm2, ppm3};
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = LANE_PERIOD_NS / (1.0 + ppm[n] * 1.0e-6);
      lane_start[n] = 0.2 + real'(random_below(1000)) / 1000.0 * lane_period[n];
      models[n] = new(FFE_TAPS);
      channels[n] = new(bench_random() | 1, lane_period[n] / 4.0,
                        real'(random_below(1000)) / 1000.0 * lane_period[n]);
      traffic_on[n] = 1;
      valid_percent[n] = 100;
      flat_mode[n] = 0;
      flat_alternate[n] = 0;
      burst_period[n] = 0;
      burst_length[n] = 0;
      guard[n] = 0;
      reset_edges[n] = 0;
      phase_exempt[n] = 1;
      $display("NOTE lane %0d at %0.0f ppm, period %.5f ns", n, ppm[n], lane_period[n]);
    end
    bench_ready = 1;
  endtask

  // Transmitter rate offset from the recovered clock
  function automatic void set_data_offset(int lane, real ppm);
    channels[lane].unit_interval = lane_period[lane] / 4.0 / (1.0 + ppm * 1.0e-6);
    $display("NOTE lane %0d data %0.0f ppm off its clock", lane, ppm);
  endfunction

  function automatic void report_phase();
    for (int n = 0; n < 4; n++)
      $display("NOTE lane %0d phase code now %0d after %0d steps, %0d mismatches", n, phase_code[n],
               phase_steps[n], phase_mismatches[n]);
  endfunction

  // Register reset values
  task automatic check_reset_values();
    int status;
    group_begin();
    expect_read(ADDR_ID, 32'h5445_5945, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_CONTROL, 0, 32'h3, "CONTROL");
    expect_read(ADDR_WINDOW_LENGTH, 16, 32'hFF_FFFF, "WINDOW_LENGTH");
    expect_read(ADDR_BIN_SHIFT, 2, 32'h7, "BIN_SHIFT");
    expect_read(ADDR_BIN_CENTER, 32'h6020_E0A0, 32'hFFFF_FFFF, "BIN_CENTER");
    read_status(status);
    if ((status & 32'hFF3F) != 0)
      fail($sformatf("STATUS 0x%08h after reset", status));
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index <= REG_LANE_STATUS; index++)
        if (index != REG_PHASE && index != REG_WORD_INDEX)
          lane_check(lane, index, "reset value");
      lane_check(lane, 19, "index 19");
      lane_check(lane, 63, "index 63");
    end
    group_end("reset values");
  endtask

  // Sustained workload
  task automatic test_workload();
    bit finished;
    longint counted;
    longint driven;
    longint cycles;
    int status;
    int dropped;
    setup_lanes(0.0, 300.0, -300.0, 100.0);
    for (int lane = 0; lane < 4; lane++)
      channels[lane].noise = 1.0;
    set_data_offset(0, 60.0);
    set_data_offset(2, -100.0);
    power_on();
    group_begin();
    for (int lane = 0; lane < 4; lane++) begin
      set_cursor(lane, lane + 1);
      configure_lane(lane, 1, 8'h10, 12'h70C);
    end
    set_window_length(12000);
    #1500;
    fork
      run_window(0, 0, finished);
      begin
        repeat (6) begin
          core_cycles(900);
          for (int lane = 0; lane < 4; lane++) begin
            lane_check_live(lane, REG_PHASE);
            lane_check_live(lane, REG_WORD_INDEX);
          end
        end
      end
    join
    check_run(1, 4'hF, 4'hF);
    group_end("workload counters");

    group_begin();
    read_status(status);
    counted = 0;
    driven = 0;
    cycles = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!window_counted[lane])
        continue;
      counted += read_total[lane];
      driven += 4 * (window_last[lane] - window_first[lane] + 1);
      cycles += models[lane].capture_cycle[window_last[lane]] - models[lane].capture_cycle[window_first[lane]] + 1;
    end
    dropped = int'(driven - counted);
    for (int lane = 0; lane < 4; lane++) begin
      if (status[12 + lane]) begin
        fail($sformatf("lane %0d elastic buffer overflow", lane));
        if (dropped == 0)
          dropped += 4;
      end
      if (peak_fill[lane] > 7 || refused[lane])
        fail($sformatf("lane %0d peak write-side fill %0d, refused bit %0d", lane, peak_fill[lane],
                       refused[lane]));
    end
    if (cycles > 0)
      $display("FIGURE symbols_per_lane_cycle %.4f", real'(counted) / real'(cycles));
    $display("FIGURE dropped_symbols %0d", dropped);
    if (dropped != 0)
      fail($sformatf("%0d symbols dropped", dropped));
    if (cycles == 0 || real'(counted) / real'(cycles) < 4.0)
      fail("fewer than 4 symbols per lane cycle counted");
    group_end("workload throughput");

    group_begin();
    quiesce_all();
    for (int lane = 0; lane < 4; lane++)
      check_adaptive(lane);
    group_end("adapted values");
    report_phase();
  endtask

  // Lanes at plus and minus 300 ppm
  task automatic test_ppm();
    bit finished;
    int status;
    real open_spread;
    real close_spread;
    real limit;
    int peak;
    if (seed % 2 == 0)
      setup_lanes(300.0, -300.0, 300.0, -300.0);
    else
      setup_lanes(-300.0, 300.0, -300.0, 300.0);
    for (int lane = 0; lane < 4; lane++) begin
      channels[lane].noise = 1.0;
      set_data_offset(lane, real'(random_below(41)) - 20.0);
    end
    power_on();
    group_begin();
    for (int lane = 0; lane < 4; lane++) begin
      set_cursor(lane, (lane * 3 + seed) % FFE_TAPS);
      configure_lane(lane, 1, 8'h10, 12'h60C);
    end
    set_window_length(2500);
    #1200;
    run_window(random_below(2), 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("ppm counters");

    group_begin();
    read_status(status);
    peak = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("NOTE lane %0d peak write-side fill %0d", lane, peak_fill[lane]);
      peak = (peak_fill[lane] > peak) ? peak_fill[lane] : peak;
      if (peak_fill[lane] > 7 || peak_fill[lane] == 0 || refused[lane])
        fail($sformatf("lane %0d peak write-side fill %0d, refused bit %0d", lane, peak_fill[lane],
                       refused[lane]));
    end
    if (status[15:12] != 0)
      fail($sformatf("elastic buffer overflow, STATUS 0x%08h", status));
    $display("FIGURE peak_write_fill %0d", peak);
    report_window_spread(open_spread, close_spread);
    limit = 0.0;
    for (int lane = 0; lane < 4; lane++)
      limit = (lane_period[lane] > limit) ? lane_period[lane] : limit;
    $display("FIGURE window_open_spread_ps %.1f", open_spread);
    $display("FIGURE window_close_spread_ps %.1f", close_spread);
    if (open_spread > limit * 1000.0 || close_spread > limit * 1000.0)
      fail($sformatf("window spread %.1f / %.1f ps over one lane cycle", open_spread, close_spread));
    group_end("ppm fill and window spread");

    group_begin();
    $display("CASE R5 acquisition from random phase, one step a cycle at most");
    report_phase();
    for (int lane = 0; lane < 4; lane++)
      if (phase_mismatches[lane] != 0 || phase_steps[lane] == 0)
        fail($sformatf("lane %0d: %0d phase mismatches, %0d steps", lane, phase_mismatches[lane],
                       phase_steps[lane]));
    quiesce_all();
    for (int lane = 0; lane < 4; lane++)
      check_adaptive(lane);
    group_end("R5 phase acquisition");
  endtask

  // Background register traffic
  task automatic background_reads(int count, ref bit stop);
    int data;
    int response;
    for (int i = 0; i < count && !stop; i++) begin
      case (random_below(3))
        0: axi_read(lane_address(random_below(4), REG_CTLE_GAIN), data, response);
        1: axi_read(ADDR_WINDOW_LENGTH, data, response);
        default: axi_read(counter_address(random_below(4), random_below(4), random_below(256)), data, response);
      endcase
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_each();
    bit finished;
    bit stop;
    int data;
    int response;
    int status;
    setup_lanes(0.0, 150.0, -150.0, 300.0);
    power_on();
    for (int lane = 0; lane < 4; lane++)
      configure_lane(lane, 2, 8'h10, 12'h40C);
    set_window_length(300);
    #500;
    group_begin();
    run_window(0, 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("baseline run");

    // Lane resets
    for (int lane = 0; lane < 4; lane++) begin
      group_begin();
      stop = 0;
      fork
        background_reads(40, stop);
        begin
          core_cycles(20);
          lane_rst_n[lane] = 0;
          #(30 * LANE_PERIOD_NS);
          read_status(status);
          if (status[11:8] != (4'b0001 << lane))
            fail($sformatf("STATUS.lane_in_reset 0x%0h while lane %0d is in reset", status[11:8], lane));
          traffic_on[lane] = 0;
          @(posedge cfg_clk);
          #0.3;
          lane_rst_n[lane] = 1;
          stop = 1;
        end
      join
      begin
        int write_response;
        int wait_count;
        axi_write(lane_address(lane, REG_LEVEL_OUTER), 100, write_response);
        if (write_response != RESP_OKAY && write_response != RESP_SLVERR)
          fail($sformatf("lane %0d access after its reset answered %0d", lane, write_response));
        wait_count = 0;
        do begin
          axi_read(lane_address(lane, REG_LEVEL_OUTER), data, response);
          wait_count++;
        end while (response != RESP_OKAY && wait_count < 50);
        if (response != RESP_OKAY)
          fail($sformatf("lane %0d registers not reachable after its reset", lane));
        else if (data[7:0] != ((write_response == RESP_OKAY) ? 100 : 96))
          fail($sformatf("lane %0d LEVEL_OUTER %0d after reset and write answered %0d", lane, data[7:0],
                         write_response));
        $display("NOTE lane %0d access in the first cycle after its reset answered %0d", lane, write_response);
        if (write_response == RESP_OKAY)
          models[lane].write_register(REG_LEVEL_OUTER, 100);
      end
      for (int index = 0; index <= REG_LEVEL_OUTER; index++)
        lane_check(lane, index, "after lane reset");
      expect_read(lane_address(lane, REG_LANE_STATUS), 0, 32'h1_0001, "LANE_STATUS after lane reset");
      read_status(status);
      if (status[11:8] != 0 || status[12 + lane])
        fail($sformatf("STATUS 0x%08h after lane %0d reset", status, lane));

      // Two words back to back are both written before the writer can see a read
      burst_period[lane] = 40;
      burst_length[lane] = 2;
      traffic_on[lane] = 1;
      repeat (400) @(posedge lane_clk[lane]);
      expect_read(lane_address(lane, REG_LANE_STATUS), 32'h0000_0200, 32'h1_0F00, "peak fill of two-word bursts");
      burst_period[lane] = 0;
      traffic_on[lane] = 1;
      group_end($sformatf("lane %0d reset alone", lane));
    end

    group_begin();
    for (int lane = 0; lane < 4; lane++)
      configure_lane(lane, 2, 8'h10, 12'h40C);
    run_window(1, 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("run after lane resets");

    // Core reset in an open window
    group_begin();
    $display("CASE R8 core reset alone during AXI traffic, access in the first cycle after");
    $display("CASE R9 counter read in the first cycle after core reset, then zero after the clear");
    set_window_length(3000);
    expect_write(ADDR_CONTROL, 1, RESP_OKAY, "CONTROL arm");
    core_cycles(400);
    stop = 0;
    fork
      background_reads(60, stop);
      begin
        core_cycles(30);
        #0.2;
        core_rst_n = 0;
        core_cycles(6);
        read_status(status);
        if (!status[5])
          fail($sformatf("STATUS.core_in_reset clear during core reset: 0x%08h", status));
        core_cycles(20);
        stop = 1;
      end
    join
    axi_read(lane_address(1, REG_CTLE_GAIN), data, response);
    if (response != RESP_SLVERR)
      fail($sformatf("lane register read during core reset answered %0d", response));
    axi_read(counter_address(2, 1, 7), data, response);
    if (response != RESP_SLVERR)
      fail($sformatf("counter read during core reset answered %0d", response));
    axi_write(ADDR_CONTROL, 1, response);
    if (response != RESP_SLVERR)
      fail($sformatf("CONTROL write during core reset answered %0d", response));
    expect_read(ADDR_WINDOW_LENGTH, 3000, 32'hFF_FFFF, "WINDOW_LENGTH during core reset");
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1;
    histogram.clear();
    axi_read(counter_address(0, 0, 0), data, response);
    if (response != RESP_SLVERR)
      fail($sformatf("counter read in the first cycle after core reset answered %0d", response));
    wait_idle(3000);
    if (sample_done)
      fail("done high after core reset");
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 8; i++)
        expect_read(counter_address(lane, random_below(4), random_below(256)), 0, 32'hFFFF_FFFF,
                    "counter after the clear");
    lane_check(2, REG_CTLE_GAIN, "lane register after core reset");
    read_status(status);
    if (status[15:12] != 0)
      fail($sformatf("overflow set by a core reset, STATUS 0x%08h", status));
    group_end("core reset alone");

    group_begin();
    set_window_length(300);
    run_window(0, 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("run after core reset");

    // cfg reset in a transaction
    group_begin();
    set_window_length(40);
    set_binning(3, 32'h5818_E8A8);
    fork
      begin
        axi_read(lane_address(3, REG_PHASE), data, response);
        if (response != RESP_ABORTED && response != RESP_OKAY)
          fail($sformatf("read cut by cfg reset answered %0d", response));
      end
      begin
        repeat (3) @(posedge cfg_clk);
        #0.4;
        cfg_rst_n = 0;
        #(20 * CORE_PERIOD_NS);
        @(posedge cfg_clk);
        #0.3;
        cfg_rst_n = 1;
      end
    join
    cfg_mirror_reset();
    expect_read(ADDR_WINDOW_LENGTH, 16, 32'hFF_FFFF, "WINDOW_LENGTH in the first cycle after cfg reset");
    expect_read(ADDR_BIN_SHIFT, 2, 32'h7, "BIN_SHIFT after cfg reset");
    expect_read(ADDR_BIN_CENTER, 32'h6020_E0A0, 32'hFFFF_FFFF, "BIN_CENTER after cfg reset");
    expect_read(ADDR_ID, 32'h5445_5945, 32'hFFFF_FFFF, "ID after cfg reset");
    lane_check(1, REG_LOOP_GAIN, "lane register after cfg reset");
    group_end("cfg reset alone");

    group_begin();
    set_window_length(300);
    run_window(1, 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("run after cfg reset");
    report_phase();
  endtask

  // Lane register write hit by a reset
  task automatic reset_during_write(int lane, int kind, int offset, output int cycles_taken);
    int old_value;
    int new_value;
    int response;
    int data;
    int tries;
    longint start;
    if (kind >= 0)
      lane_write(lane, REG_CTLE_GAIN, 5 + offset % 3);
    old_value = models[lane].loop_gain;
    new_value = old_value ^ 12'hA0A;
    start = core_cycle;
    fork
      begin
        axi_write(lane_address(lane, REG_LOOP_GAIN), new_value, response);
        cycles_taken = int'(core_cycle - start);
      end
      begin
        if (kind >= 0) begin
          repeat (offset) @(posedge core_clk);
          #0.2;
          if (kind == 0 || kind == 3)
            lane_rst_n[lane] = 0;
          if (kind == 1 || kind == 3)
            core_rst_n = 0;
          if (kind == 2 || kind == 3)
            cfg_rst_n = 0;
          fork
            if (kind == 0 || kind == 3) begin
              #(LANE_RESET_NS);
              lane_rst_n[lane] = 1;
            end
            if (kind == 1 || kind == 3) begin
              #(CORE_RESET_NS);
              core_rst_n = 1;
            end
            if (kind == 2 || kind == 3) begin
              #(CFG_RESET_NS);
              cfg_rst_n = 1;
            end
          join
        end
      end
    join
    if (kind < 0)
      return;

    // Access from the first cycle after the reset, to another register so that a stale
    // acknowledge of the cut write would show
    tries = 0;
    do begin
      axi_read(lane_address(lane, REG_CTLE_GAIN), data, response);
      tries++;
      if (response != RESP_OKAY)
        core_cycles(16);
    end while (response != RESP_OKAY && tries < 40);
    if (response != RESP_OKAY) begin
      fail($sformatf("reset kind %0d offset %0d: lane %0d register port does not answer", kind, offset, lane));
      return;
    end
    if (data[2:0] != models[lane].read_register(REG_CTLE_GAIN))
      fail($sformatf("reset kind %0d offset %0d: CTLE_GAIN read %0d after the reset, model %0d", kind, offset,
                     data[2:0], models[lane].read_register(REG_CTLE_GAIN)));
    axi_read(lane_address(lane, REG_LOOP_GAIN), data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("reset kind %0d offset %0d: LOOP_GAIN read answered %0d", kind, offset, response));
      return;
    end
    data &= 12'hF0F;
    if (kind == 0 || kind == 3) begin
      if (data != 12'h408 && data != (new_value & 12'hF0F))
        fail($sformatf("lane reset at offset %0d: LOOP_GAIN 0x%03h, expected 0x408 or 0x%03h", offset, data,
                       new_value));
    end else if (data != old_value && data != (new_value & 12'hF0F)) begin
      fail($sformatf("reset kind %0d at offset %0d: LOOP_GAIN 0x%03h, old 0x%03h, new 0x%03h", kind, offset,
                     data, old_value, new_value));
    end
    models[lane].loop_gain = data;
    if (kind == 2 || kind == 3)
      cfg_mirror_reset();
    if (kind == 1 || kind == 3) begin
      histogram.clear();
      wait_idle(3000);
    end
  endtask

  // Resets at minimum length
  task automatic test_reset_min();
    bit finished;
    int handshake;
    int cycles_taken;
    int lane;
    string kinds[4];
    kinds = '{"lane", "core", "cfg", "all"};
    setup_lanes(real'(random_below(601)) - 300.0, real'(random_below(601)) - 300.0,
                real'(random_below(601)) - 300.0, real'(random_below(601)) - 300.0);
    power_on();

    // Random start state
    group_begin();
    for (int n = 0; n < 4; n++) begin
      valid_percent[n] = 60 + random_below(41);
      set_cursor(n, random_below(FFE_TAPS));
      configure_lane(n, random_below(8), (random_below(4) << 4) | random_below(16), 12'h40B);
    end
    set_binning(random_below(4), 32'h6020_E0A0);
    set_window_length(100 + random_below(200));
    #300;
    run_window(random_below(2), 0, finished);
    check_run(0, 4'hF, 4'hF);
    group_end("random start");

    lane = random_below(4);
    quiesce(lane);
    reset_during_write(lane, -1, 0, handshake);
    $display("NOTE a lane register write takes %0d core cycles", handshake);
    $display("CASE R8 cfg reset at minimum length in a lane register handshake, then an access");
    group_begin();
    for (int offset = 0; offset <= handshake + 2; offset++)
      reset_during_write(lane, 0, offset, cycles_taken);
    group_end("minimum lane reset in a handshake");

    // Resets that reach every lane take the lanes in turn
    quiesce_all();
    for (int kind = 1; kind < 4; kind++) begin
      group_begin();
      for (int offset = 0; offset <= handshake + 2; offset++)
        reset_during_write((lane + offset) % 4, kind, offset, cycles_taken);
      group_end($sformatf("minimum %s reset in a handshake", kinds[kind]));
    end

    // Every reset together in mid-traffic
    group_begin();
    for (int n = 0; n < 4; n++)
      traffic_on[n] = 1;
    #0.13;
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(LANE_RESET_NS);
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 1;
    #(CORE_RESET_NS - LANE_RESET_NS);
    core_rst_n = 1;
    cfg_rst_n = 1;
    cfg_mirror_reset();
    histogram.clear();
    wait_idle(3000);
    check_reset_values_quiet();
    group_end("every reset together");

    // Normal run afterwards
    group_begin();
    for (int n = 0; n < 4; n++) begin
      valid_percent[n] = 100;
      configure_lane(n, 3, 8'h10, 12'h40C);
      traffic_on[n] = 1;
    end
    set_window_length(600);
    #400;
    run_window(0, 0, finished);
    check_run(1, 4'hF, 4'hF);
    quiesce_all();
    for (int n = 0; n < 4; n++)
      check_adaptive(n);
    group_end("short run after resets");
    report_phase();
  endtask

  // Registers after every reset
  task automatic check_reset_values_quiet();
    expect_read(ADDR_WINDOW_LENGTH, 16, 32'hFF_FFFF, "WINDOW_LENGTH");
    expect_read(ADDR_CONTROL, 0, 32'h3, "CONTROL");
    for (int n = 0; n < 4; n++) begin
      traffic_on[n] = 0;
      lane_check(n, REG_ADAPT, "after reset");
      lane_check(n, REG_LOOP_GAIN, "after reset");
      lane_check(n, REG_LEVEL_INNER, "after reset");
    end
  endtask

  // Steered labels from flat ADC words
  task automatic steer(int lane, int first_value, int second_value, bit alternate);
    flat_mode[lane] = 1;
    flat_value[lane][0] = first_value;
    flat_value[lane][1] = second_value;
    flat_alternate[lane] = alternate;
  endtask

  // Saturation and forwarding
  task automatic test_counters();
    bit finished;
    int c_low;
    int c_high;
    setup_lanes(0.0, 200.0, -200.0, 0.0);
    power_on();

    // With the equalizer at reset, value 40 lands in counter 162 and value 44 in counter 163,
    // the other half of the same memory word.
    c_low = 2 * 64 + 2 * 16 + 2;
    c_high = c_low + 1;
    steer(0, 40, 44, 1);
    steer(1, 40, 40, 0);
    steer(2, 44, 40, 1);
    group_begin();
    $display("CASE R6 alternating halves of one memory word and back-to-back updates to one counter");
    set_window_length(700);
    #300;
    run_window(0, 0, finished);
    check_run(1, 4'hF, 4'hF);
    for (int bank = 0; bank < 4; bank++) begin
      if (histogram.counter[0][bank][c_low] < 300 || histogram.counter[0][bank][c_high] < 300)
        fail($sformatf("steering missed: lane 0 bank %0d counts %0d and %0d", bank,
                       histogram.counter[0][bank][c_low], histogram.counter[0][bank][c_high]));
      if (histogram.counter[1][bank][c_low] < 600)
        fail($sformatf("steering missed: lane 1 bank %0d counts %0d", bank, histogram.counter[1][bank][c_low]));
    end
    group_end("R6 forwarding");

    // Presets, then a run that keeps them
    group_begin();
    $display("CASE R2 preset 0xFFFFFFFD with keep_counts, back-to-back updates through forwarding");
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 3; lane++) begin
        bit [31:0] low_value;
        bit [31:0] high_value;
        low_value = 32'hFFFF_FFFD;
        high_value = (lane == 0) ? 32'hFFFF_FFFE : 32'hFFFF_FFF0 + bank;
        expect_write(counter_address(lane, bank, c_low), low_value, RESP_OKAY, "counter preset");
        expect_write(counter_address(lane, bank, c_high), high_value, RESP_OKAY, "counter preset");
        histogram.preset(lane, bank, c_low, low_value);
        histogram.preset(lane, bank, c_high, high_value);
      end
      expect_write(counter_address(3, bank, 255 - bank), 32'h1234_5678 + bank, RESP_OKAY, "counter preset");
      histogram.preset(3, bank, 255 - bank, 32'h1234_5678 + bank);
    end
    expect_read(counter_address(0, 2, c_low), 32'hFFFF_FFFD, 32'hFFFF_FFFF, "preset read-back");
    set_window_length(60);
    run_window(1, 1, finished);
    check_run(0, 4'hF, 4'hF);
    for (int bank = 0; bank < 4; bank++) begin
      expect_read(counter_address(0, bank, c_low), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated counter");
      expect_read(counter_address(0, bank, c_high), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated counter");
      expect_read(counter_address(1, bank, c_low), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated counter");
    end
    group_end("R2 saturation");

    // Counter access while busy
    group_begin();
    begin
      int data;
      int response;
      set_window_length(400);
      expect_write(ADDR_CONTROL, 1, RESP_OKAY, "CONTROL arm");
      histogram.clear();
      core_cycles(200);
      axi_read(counter_address(1, 1, 1), data, response);
      if (response != RESP_SLVERR)
        fail($sformatf("counter read during a run answered %0d", response));
      axi_write(counter_address(1, 1, 1), 5, response);
      if (response != RESP_SLVERR)
        fail($sformatf("counter preset during a run answered %0d", response));
      while (!sample_done)
        @(posedge core_clk);
      check_run(0, 4'hF, 4'hF);
    end
    group_end("counter access while busy");
  endtask

  // Short and starved windows
  task automatic test_window();
    bit finished;
    int data;
    int response;
    setup_lanes(0.0, -300.0, 300.0, 0.0);
    power_on();
    for (int lane = 0; lane < 4; lane++)
      configure_lane(lane, 2, 8'h10, 12'h40C);
    #300;

    group_begin();
    $display("CASE R7 window of two cycles, length 1 refused, lane in reset, adc_valid low at close");
    set_window_length(2);
    run_window(0, 0, finished);
    check_run(0, 4'hF, 4'hF);
    for (int lane = 0; lane < 4; lane++)
      if (window_counted[lane])
        $display("NOTE lane %0d stamped %0d words in a window of 2 cycles", lane,
                 window_last[lane] - window_first[lane] + 1);
    group_end("R7 window of 2");

    group_begin();
    expect_write(ADDR_WINDOW_LENGTH, 1, RESP_SLVERR, "WINDOW_LENGTH 1");
    expect_write(ADDR_WINDOW_LENGTH, 0, RESP_SLVERR, "WINDOW_LENGTH 0");
    expect_read(ADDR_WINDOW_LENGTH, 2, 32'hFF_FFFF, "WINDOW_LENGTH kept");
    group_end("R7 length 1 refused");

    group_begin();
    set_window_length(200);
    lane_rst_n[2] = 0;
    core_cycles(10);
    run_window(1, 0, finished);
    check_run(0, 4'b1011, 4'hF);
    axi_read(lane_address(2, REG_LANE_STATUS), data, response);
    if (response != RESP_SLVERR)
      fail($sformatf("lane 2 register read while in reset answered %0d", response));
    lane_rst_n[2] = 1;
    repeat (GUARD_CYCLES + 4) @(posedge lane_clk[2]);
    core_cycles(20);
    lane_check(2, REG_LANE_STATUS, "lane status after a window in reset");
    expect_read(lane_address(2, REG_LANE_STATUS), 0, 1, "window seen bit after lane reset");
    group_end("R7 lane in reset");

    group_begin();
    set_window_length(150);
    fork
      run_window(0, 0, finished);
      begin
        int status;
        do
          read_status(status);
        while (!status[3]);
        core_cycles(60);
        for (int lane = 0; lane < 4; lane++)
          traffic_on[lane] = 0;
      end
    join
    check_run(0, 4'hF, 4'hF);
    for (int lane = 0; lane < 4; lane++)
      traffic_on[lane] = 1;
    group_end("R7 adc_valid low at close");

    group_begin();
    traffic_on[3] = 0;
    set_window_length(100);
    run_window(0, 0, finished);
    check_run(0, 4'b0111, 4'hF);
    traffic_on[3] = 1;
    group_end("lane without valid words");
  endtask

  // Listed ADC words, one a lane cycle
  task automatic drive_words(int lane, bit [31:0] word, int count);
    for (int i = 0; i < count; i++)
      pattern_words[lane].push_back(word);
  endtask

  task automatic wait_words(int lane);
    while (pattern_words[lane].size() != 0)
      @(posedge lane_clk[lane]);
    repeat (12) @(posedge lane_clk[lane]);
  endtask

  // Equalizer with a gain of almost four (taps 127, 64 and 64) and the loop free with kp 15
  task automatic setup_climb(int lane);
    quiesce(lane);
    pattern_mode[lane] = 1;
    lane_write(lane, REG_CTLE_GAIN, 0);
    lane_write(lane, REG_FFE_CURSOR, 1);
    for (int k = 0; k < FFE_TAPS; k++)
      lane_write(lane, REG_FFE_TAP0 + k, (k == 1) ? 127 : ((k == 2 || k == 3) ? 64 : 0));
    lane_write(lane, REG_DFE_H1, 0);
    lane_write(lane, REG_ADAPT, 8'h07);
    lane_write(lane, REG_LOOP_GAIN, 12'h00F);
    traffic_on[lane] = 1;
  endtask

  // The last DFE inputs of these three words are -506, -508 and -510, so the timing detector
  // gives +1, +1 and -1 and the phase code climbs.
  task automatic drive_sawtooth(int lane, int periods);
    drive_words(lane, 32'h8080_8080, 3);
    for (int i = 0; i < periods; i++) begin
      drive_words(lane, 32'h8080_8282, 1);
      drive_words(lane, 32'h8080_8181, 1);
      drive_words(lane, 32'h8080_8080, 1);
    end
  endtask

  // Each word below, repeated, settles into a decision pattern with two DFE candidates between
  // -511 and -505 after the symbols that select them, while the timing detector's sum stays at or
  // near 0. A clamp that also took values just above -512 would change that sum, and the phase
  // code would leave the model's. The ten words cover all four candidates of all four samples.
  // Only the detector sees these values, because the label saturates at -128 and the slice is the
  // lowest symbol either way.
  task automatic clamp_lane(int lane);
    bit [31:0] words[10] = '{32'hC087_3A81, 32'h3A81_C087, 32'h8387_CDF4, 32'hCDF4_8387, 32'h839D_BC0F,
                             32'h8136_9EA3, 32'h807B_8983, 32'h8380_7B89, 32'h8983_807B, 32'h7B89_8380};
    int h1[10] = '{127, 127, 127, 127, 96, 96, -8, -8, -8, -8};
    int second[10] = '{127, 127, 127, 127, 64, 64, 127, 127, 127, 127};
    int third[10] = '{1, 1, 1, 1, 64, 64, 1, 1, 1, 1};
    int steps;
    quiesce(lane);
    pattern_mode[lane] = 1;
    lane_write(lane, REG_CTLE_GAIN, 0);
    lane_write(lane, REG_FFE_CURSOR, 1);
    for (int k = 0; k < FFE_TAPS; k++)
      lane_write(lane, REG_FFE_TAP0 + k, (k == 1) ? 127 : 0);
    lane_write(lane, REG_ADAPT, 8'h07);
    lane_write(lane, REG_LOOP_GAIN, 12'h00F);
    steps = phase_steps[lane];
    for (int i = 0; i < 10; i++) begin
      lane_write(lane, REG_FFE_TAP0 + 2, second[i]);
      lane_write(lane, REG_FFE_TAP0 + 3, third[i]);
      lane_write(lane, REG_DFE_H1, h1[i] & 8'hFF);
      traffic_on[lane] = 1;
      drive_words(lane, words[i], 24);
      wait_words(lane);
      traffic_on[lane] = 0;
    end
    if (phase_steps[lane] - steps < 20)
      fail($sformatf("bench: lane %0d phase code moved only %0d steps in the clamp words", lane,
                     phase_steps[lane] - steps));
  endtask

  // Two back-to-back words at the inner level both raise it, because the second one's errors are
  // taken before the first one's update. From 125 with mu 7 that passes the 16-bit limit. Words
  // with one inner sample below the level then count it down by one a word to 0x7F00, where an
  // upper limit of 0x7FFE would leave it at 126.
  task automatic inner_lane(int lane);
    int words;
    set_cursor(lane, 1);
    quiesce(lane);
    pattern_mode[lane] = 1;
    lane_write(lane, REG_DFE_H1, 0);
    lane_write(lane, REG_ADAPT, 8'h7F);
    lane_write(lane, REG_LEVEL_OUTER, 127);
    lane_write(lane, REG_LEVEL_INNER, 125);
    traffic_on[lane] = 1;
    drive_words(lane, {4{8'd125}}, 3);
    wait_words(lane);
    traffic_on[lane] = 0;
    lane_write(lane, REG_ADAPT, 8'h7B);
    traffic_on[lane] = 1;
    drive_words(lane, {4{8'd125}}, 2);
    wait_words(lane);
    traffic_on[lane] = 0;
    if (models[lane].acc_inner != 32767)
      fail($sformatf("bench: lane %0d inner accumulator at %0d, not saturated", lane, models[lane].acc_inner));
    lane_check(lane, REG_LEVEL_INNER, "inner level at saturation");

    lane_write(lane, REG_ADAPT, 8'h0B);
    traffic_on[lane] = 1;
    words = 0;
    while ((models[lane].acc_inner & 255) != 0 && words < 300) begin
      drive_words(lane, 32'h7F7F_7F00, 1);
      wait_words(lane);
      words++;
    end
    traffic_on[lane] = 0;
    if (models[lane].acc_inner != 32512)
      fail($sformatf("bench: lane %0d inner accumulator at %0d after %0d words", lane, models[lane].acc_inner,
                     words));
    lane_check(lane, REG_LEVEL_INNER, "inner level below saturation");
    lane_check(lane, REG_LEVEL_OUTER, "outer level");
  endtask

  // Equalized values at their limits
  task automatic test_saturation();
    setup_lanes(0.0, 150.0, -150.0, 300.0);
    for (int n = 0; n < 4; n++) begin
      traffic_on[n] = 0;
      pattern_mode[n] = 1;
    end
    power_on();

    group_begin();
    $display("CASE each DFE candidate of each sample just above its lower clamp, seen by the timing detector");
    fork
      clamp_lane(0);
      clamp_lane(1);
      clamp_lane(2);
      clamp_lane(3);
    join
    quiesce_all();
    for (int lane = 0; lane < 4; lane++)
      check_adaptive(lane);
    group_end("DFE lower clamp");

    group_begin();
    $display("CASE inner level into its upper saturation, then counted down to 0x7F00");
    fork
      inner_lane(0);
      inner_lane(1);
      inner_lane(2);
      inner_lane(3);
    join
    for (int lane = 0; lane < 4; lane++)
      check_adaptive(lane);
    group_end("inner level saturation");
    report_phase();
  endtask

  // Lane reset pin a quarter cycle after a lane edge, with the phase code climbing
  task automatic lane_reset_edges(int lane, bit bypass);
    int code;
    int start_code;
    setup_climb(lane);
    drive_sawtooth(lane, 40);
    repeat (70) @(posedge lane_clk[lane]);
    start_code = models[lane].phase_code;
    if (start_code == 0)
      fail($sformatf("bench: lane %0d phase code still 0 before its reset", lane));
    reset_delay[lane] = bypass ? 0 : 2;
    #(0.25 * lane_period[lane]);
    lane_rst_n[lane] = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge lane_clk[lane]);
      #0.2;
      code = phase_code[lane];
      if (edge_number <= reset_delay[lane]) begin
        if (code != models[lane].phase_code || code == 0)
          fail($sformatf("lane %0d phase code %0d at edge %0d after its reset pin fell, model %0d (running)", lane,
                         code, edge_number, models[lane].phase_code));
      end else if (code != 0) begin
        fail($sformatf("lane %0d phase code %0d at edge %0d after its reset pin fell, expected 0%s", lane, code,
                       edge_number, bypass ? " in test mode" : ""));
      end
    end
    #(LANE_RESET_NS);
    lane_rst_n[lane] = 1;
    reset_delay[lane] = 0;
    pattern_words[lane].delete();
    traffic_on[lane] = 0;
    repeat (GUARD_CYCLES + 4) @(posedge lane_clk[lane]);
    $display("NOTE lane %0d reset from phase code %0d%s", lane, start_code, bypass ? " in test mode" : "");
  endtask

  // Core reset pin a quarter cycle after a core edge, with done high
  task automatic core_reset_edges(bit bypass);
    bit finished;
    int delay;
    set_window_length(2);
    run_window(0, 0, finished);
    delay = bypass ? 0 : 2;
    @(posedge core_clk);
    #(0.25 * CORE_PERIOD_NS);
    core_rst_n = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge core_clk);
      #0.1;
      if (done != (edge_number <= delay))
        fail($sformatf("done %0d at core edge %0d after the core reset pin fell%s", done, edge_number,
                       bypass ? " in test mode" : ""));
    end
    #(CORE_RESET_NS);
    core_rst_n = 1;
    histogram.clear();
    wait_idle(3000);
  endtask

  // A lane register write cut by a reset at the given core cycle, then accesses from the first
  // cycle after the reset until one is performed
  task automatic latency_after_reset(int lane, int kind, int offset, ref int worst);
    int old_value;
    int new_value;
    int response;
    int data;
    int tries;
    old_value = models[lane].loop_gain;
    new_value = old_value ^ 12'hA0A;
    fork
      axi_write(lane_address(lane, REG_LOOP_GAIN), new_value, response);
      begin
        repeat (offset) @(posedge core_clk);
        #0.2;
        case (kind)
          0: begin
            lane_rst_n[lane] = 0;
            #(LANE_RESET_NS);
            lane_rst_n[lane] = 1;
          end
          1: begin
            core_rst_n = 0;
            #(CORE_RESET_NS);
            core_rst_n = 1;
          end
          default: begin
            cfg_rst_n = 0;
            #(CFG_RESET_NS);
            cfg_rst_n = 1;
          end
        endcase
      end
    join
    if (kind == 2)
      cfg_mirror_reset();

    tries = 0;
    do begin
      axi_read(lane_address(lane, REG_CTLE_GAIN), data, response);
      tries++;
      if (response == RESP_OKAY && axi_latency > worst)
        worst = axi_latency;
    end while (response != RESP_OKAY && tries < 200);
    if (response != RESP_OKAY) begin
      fail($sformatf("reset kind %0d offset %0d: lane %0d register port does not answer", kind, offset, lane));
      return;
    end
    if (data[2:0] != models[lane].read_register(REG_CTLE_GAIN))
      fail($sformatf("reset kind %0d offset %0d: lane %0d CTLE_GAIN read %0d, model %0d", kind, offset, lane,
                     data[2:0], models[lane].read_register(REG_CTLE_GAIN)));
    axi_read(lane_address(lane, REG_LOOP_GAIN), data, response);
    data &= 12'hF0F;
    if (kind == 0)
      old_value = 12'h408;
    if (response != RESP_OKAY || (data != old_value && data != (new_value & 12'hF0F)))
      fail($sformatf("reset kind %0d offset %0d: lane %0d LOOP_GAIN 0x%03h (answer %0d), old 0x%03h, new 0x%03h",
                     kind, offset, lane, data, response, old_value, new_value & 12'hF0F));
    models[lane].loop_gain = data;
    if (kind == 1) begin
      histogram.clear();
      wait_idle(3000);
    end
  endtask

  // Reset edges at the ports, the register port after each reset, and the test-mode bypass
  task automatic test_reset_timing();
    int handshake;
    int worst[3];
    longint start;
    int response;
    string kinds[3];
    kinds = '{"lane", "core", "cfg"};
    setup_lanes(0.0, -300.0, 300.0, 150.0);
    for (int n = 0; n < 4; n++) begin
      traffic_on[n] = 0;
      pattern_mode[n] = 1;
    end
    power_on();

    group_begin();
    $display("CASE reset pins seen at the third edge of their domain's clock");
    for (int lane = 0; lane < 4; lane++)
      lane_reset_edges(lane, 0);
    core_reset_edges(0);
    group_end("reset assertion edges");

    group_begin();
    $display("CASE lane register access after each reset cut a write, in every cycle of the write");
    start = core_cycle;
    axi_write(lane_address(0, REG_CTLE_GAIN), 3, response);
    handshake = int'(core_cycle - start);
    models[0].write_register(REG_CTLE_GAIN, 3);
    $display("NOTE a lane register write takes %0d core cycles, %0d cfg cycles from its address", handshake,
             axi_latency);
    worst = '{0, 0, 0};
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= handshake + 2; offset++)
          latency_after_reset(lane, kind, offset, worst[kind]);
    for (int kind = 0; kind < 3; kind++)
      $display("NOTE slowest first access after a %s reset: %0d cfg cycles, limit %0d", kinds[kind], worst[kind],
               PORT_LATENCY_CYCLES);
    group_end("register port after resets");

    group_begin();
    $display("CASE test mode, reset pins reach their domains at the first edge");
    test_mode = 1;
    for (int lane = 0; lane < 4; lane++)
      lane_reset_edges(lane, 1);
    core_reset_edges(1);
    test_mode = 0;
    group_end("test-mode reset bypass");
    report_phase();
  endtask

  // Registers and run control
  task automatic test_control();
    bit finished;
    int data;
    int response;
    int write_response;
    int status;
    setup_lanes(0.0, 100.0, -100.0, 250.0);
    for (int n = 0; n < 4; n++)
      traffic_on[n] = 0;
    power_on();
    check_reset_values();

    // Global registers
    group_begin();
    expect_read('h0018, 0, 32'hFFFF_FFFF, "unnamed address");
    expect_read('h0FFC, 0, 32'hFFFF_FFFF, "unnamed address");
    expect_write('h0020, 32'hDEAD_BEEF, RESP_OKAY, "unnamed address");
    expect_write('h200C, 0, RESP_OKAY, "unmapped address");
    expect_write('h800C, 1, RESP_OKAY, "unmapped address");
    expect_read('h200C, 0, 32'hFFFF_FFFF, "unmapped address after write");
    expect_read('h0020, 0, 32'hFFFF_FFFF, "unnamed address after write");
    expect_write(ADDR_ID, 0, RESP_OKAY, "ID write ignored");
    expect_read(ADDR_ID, 32'h5445_5945, 32'hFFFF_FFFF, "ID after write");
    set_window_length(32'h0012_3456);
    expect_read(ADDR_WINDOW_LENGTH, 32'h0012_3456, 32'hFF_FFFF, "WINDOW_LENGTH");
    expect_read(ADDR_WINDOW_LENGTH | 3, 32'h0012_3456, 32'hFF_FFFF, "WINDOW_LENGTH low address bits");
    set_binning(5, 32'h7F01_80FF);
    expect_read(ADDR_BIN_SHIFT, 5, 32'h7, "BIN_SHIFT");
    expect_read(ADDR_BIN_CENTER, 32'h7F01_80FF, 32'hFFFF_FFFF, "BIN_CENTER");
    set_binning(2, 32'h6020_E0A0);
    expect_write(ADDR_CONTROL, 2, RESP_OKAY, "keep_counts");
    expect_read(ADDR_CONTROL, 2, 32'h3, "keep_counts read-back");
    expect_write(ADDR_CONTROL, 0, RESP_OKAY, "keep_counts");
    group_end("global registers");

    group_begin();
    axi_write_and_read(ADDR_WINDOW_LENGTH, 77, write_response, data, response);
    if (write_response != RESP_OKAY || response != RESP_OKAY || data[23:0] != 77)
      fail($sformatf("write and read in one cycle: responses %0d %0d, read %0d, expected 77 (write first)",
                     write_response, response, data));
    window_length = 77;
    axi_write_and_read(lane_address(1, REG_CTLE_GAIN), 5, write_response, data, response);
    if (write_response != RESP_OKAY || response != RESP_OKAY || data[2:0] != 5)
      fail($sformatf("lane register write and read in one cycle: responses %0d %0d, read %0d, expected 5",
                     write_response, response, data));
    else
      models[1].write_register(REG_CTLE_GAIN, 5);
    group_end("write and read in one cycle");

    // Lane registers, quiet lanes
    group_begin();
    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, REG_CTLE_GAIN, lane + 1);
      lane_write(lane, REG_FFE_CURSOR, FFE_TAPS - 1);
      lane_write(lane, REG_FFE_CURSOR, FFE_TAPS);
      lane_write(lane, REG_FFE_CURSOR, 1);
      lane_write(lane, REG_ADAPT, 8'h7F);
      lane_write(lane, REG_ADAPT, 8'h8F);
      lane_write(lane, REG_ADAPT, 8'h1F);
      lane_write(lane, REG_LOOP_GAIN, 1);
      lane_write(lane, REG_LOOP_GAIN, 12'h30A + lane);
      for (int k = 0; k < 7; k++)
        lane_write(lane, REG_FFE_TAP0 + k, (k == 1) ? 60 : 8'hF0 + k);
      lane_write(lane, REG_DFE_H1, 8'hF3);
      lane_write(lane, REG_LEVEL_INNER, 0);
      lane_write(lane, REG_LEVEL_INNER, 128);
      lane_write(lane, REG_LEVEL_INNER, 30 + lane);
      lane_write(lane, REG_LEVEL_OUTER, 127);
      lane_write(lane, REG_LEVEL_OUTER, 255);
      for (int index = REG_PHASE; index <= REG_LANE_STATUS; index++)
        lane_write(lane, index, 1);
      lane_write(lane, 19, 32'hFFFF_FFFF);
      lane_write(lane, 40, 32'hFFFF_FFFF);
      for (int index = 0; index <= REG_LEVEL_OUTER; index++)
        lane_check(lane, index, "lane register read-back");
      lane_check(lane, 19, "index 19 after write");
      lane_check(lane, 40, "index 40 after write");
    end
    group_end("lane registers");

    // Small values where the address bits below 12 match WINDOW_LENGTH
    group_begin();
    lane_write(0, REG_LOOP_GAIN, 1);
    lane_write(2, REG_LOOP_GAIN, 0);
    lane_check(0, REG_LOOP_GAIN, "LOOP_GAIN of 1");
    lane_check(2, REG_LOOP_GAIN, "LOOP_GAIN of 0");
    expect_write(counter_address(1, 0, 3), 1, RESP_OKAY, "counter preset of 1");
    expect_read(counter_address(1, 0, 3), 1, 32'hFFFF_FFFF, "counter preset of 1");
    expect_write(counter_address(1, 0, 3), 0, RESP_OKAY, "counter preset of 0");
    expect_read(ADDR_WINDOW_LENGTH, 77, 32'hFF_FFFF, "WINDOW_LENGTH untouched");
    lane_write(0, REG_LOOP_GAIN, 12'h30A);
    lane_write(2, REG_LOOP_GAIN, 12'h30C);
    group_end("small writes near WINDOW_LENGTH");

    // FFE_TAPS of the design against the bench
    group_begin();
    if (FFE_TAPS < 7)
      expect_write(lane_address(0, REG_FFE_TAP0 + FFE_TAPS), 3, RESP_SLVERR, "FFE_TAP[FFE_TAPS] refused");
    expect_write(lane_address(0, REG_FFE_TAP0 + FFE_TAPS - 1), 3, RESP_OKAY, "FFE_TAP[FFE_TAPS-1] accepted");
    models[0].write_register(REG_FFE_TAP0 + FFE_TAPS - 1, 3);
    expect_write(lane_address(0, REG_FFE_CURSOR), FFE_TAPS, RESP_SLVERR, "FFE_CURSOR of FFE_TAPS refused");
    group_end($sformatf("FFE_TAPS is %0d", FFE_TAPS));

    // Traffic with refused writes and live reads
    group_begin();
    for (int lane = 0; lane < 4; lane++) begin
      quiesce(lane);
      lane_write(lane, REG_ADAPT, 8'h10);
      lane_write(lane, REG_FFE_TAP0, 0);
      lane_write(lane, REG_FFE_TAP0 + 2, 0);
      lane_write(lane, REG_FFE_TAP0 + 3, 0);
      lane_write(lane, REG_FFE_TAP0 + 4, 0);
      lane_write(lane, REG_DFE_H1, 0);
      lane_write(lane, REG_LEVEL_INNER, 32);
      lane_write(lane, REG_LEVEL_OUTER, 96);
      lane_write(lane, REG_FFE_TAP0 + 1, 64);
      traffic_on[lane] = 1;
    end
    #400;
    for (int i = 0; i < 12; i++) begin
      int lane;
      lane = random_below(4);
      lane_check_live(lane, REG_PHASE);
      lane_check_live(lane, REG_WORD_INDEX);
      lane_write(lane, REG_LEVEL_INNER, 0);
      lane_write(lane, REG_PHASE, 3);
      lane_write(lane, REG_FFE_CURSOR, 7);
      lane_write(lane, 33, 1);
    end
    group_end("registers during traffic");

    // Arm while busy, by register and by pin
    group_begin();
    set_window_length(500);
    histogram.set_binning(bin_shift, bin_center);
    histogram.clear();
    expect_write(ADDR_CONTROL, 1, RESP_OKAY, "CONTROL arm");
    core_cycles(250);
    read_status(status);
    if (!status[0] || !status[3])
      fail($sformatf("STATUS 0x%08h in the window", status));
    if (sample_done)
      fail("done high during a run");
    expect_write(ADDR_CONTROL, 3, RESP_SLVERR, "arm while busy");
    expect_read(ADDR_CONTROL, 0, 32'h3, "keep_counts unchanged by refused arm");
    @(posedge core_clk);
    #0.1;
    arm = 1;
    @(posedge core_clk);
    #0.1;
    arm = 0;
    while (!sample_done)
      @(posedge core_clk);
    check_run(0, 4'hF, 4'hF);
    core_cycles(600);
    read_status(status);
    if (status[0] || !status[1] || !sample_done)
      fail($sformatf("a second run followed an arm while busy, STATUS 0x%08h", status));
    group_end("arm while busy");

    group_begin();
    set_window_length(80);
    histogram.set_binning(bin_shift, bin_center);
    histogram.clear();
    @(posedge core_clk);
    #0.1;
    arm = 1;
    core_cycles(30);
    if (sample_done)
      fail("done still high after an accepted arm");
    while (!sample_done)
      @(posedge core_clk);
    core_cycles(500);
    read_status(status);
    if (status[0] || !sample_done)
      fail($sformatf("arm pin held high started another run, STATUS 0x%08h", status));
    check_run(0, 4'hF, 4'hF);
    #0.1;
    arm = 0;
    group_end("arm pin held high");

    // Run length with keep_counts, then an arm in its drain
    group_begin();
    begin
      longint start;
      longint run_cycles;
      set_window_length(40);
      histogram.set_binning(bin_shift, bin_center);
      expect_write(ADDR_CONTROL, 2, RESP_OKAY, "keep_counts");
      keep_counts = 1;
      pulse_arm(start);
      wait_done(start, run_cycles);
      check_run(0, 4'hF, 4'hF);
      $display("NOTE a run of 40 cycles with keep_counts takes %0d core cycles from the arm pin to done",
               run_cycles);
      keep_run_cycles = run_cycles;
      pulse_arm(start);
      while (core_cycle < start + run_cycles - 6)
        @(posedge core_clk);
      pulse_arm(run_start);
      wait_done(start, run_cycles);
      if (run_cycles != keep_run_cycles)
        fail($sformatf("run with an arm in its drain took %0d cycles, the first %0d", run_cycles,
                       keep_run_cycles));
      core_cycles(400);
      read_status(status);
      if (status[0] || !sample_done)
        fail($sformatf("an arm in the drain started a run, STATUS 0x%08h", status));
      check_run(0, 4'hF, 4'hF);
    end
    group_end("arm in the drain");

    // Arm held over the clear after a core reset, with keep_counts
    group_begin();
    for (int variant = 0; variant < 2; variant++) begin
      longint released;
      longint finish;
      histogram.clear();
      core_rst_n = 0;
      core_cycles(20);
      #0.3;
      core_rst_n = 1;
      released = core_cycle;
      core_cycles(40);
      if (variant == 0)
        pulse_arm(run_start);
      else
        expect_write(ADDR_CONTROL, 3, RESP_OKAY, "CONTROL arm with keep_counts during the clear");
      while (!sample_done && core_cycle < released + 4000)
        @(posedge core_clk);
      finish = core_cycle;
      if (finish - released > 128 + keep_run_cycles + 16)
        fail($sformatf("held arm with keep_counts: done %0d cycles after the core reset, expected at most %0d",
                       finish - released, 128 + keep_run_cycles + 16));
      check_run(0, 4'hF, 4'hF);
    end
    expect_write(ADDR_CONTROL, 0, RESP_OKAY, "keep_counts");
    keep_counts = 0;
    group_end("held arm keeps counts");

    // Arms during the clear after a core reset
    group_begin();
    $display("CASE R9 counter read during the clear after core reset, then zero");
    for (int variant = 0; variant < 2; variant++) begin
      histogram.set_binning(bin_shift, bin_center);
      histogram.clear();
      core_rst_n = 0;
      core_cycles(20);
      @(posedge cfg_clk);
      #0.3;
      core_rst_n = 1;
      run_start = core_cycle;
      axi_read(counter_address(3, 3, 255), data, response);
      if (response != RESP_SLVERR)
        fail($sformatf("counter read in the first cycle after core reset answered %0d", response));
      core_cycles(30);
      read_status(status);
      if (!status[2])
        fail($sformatf("STATUS 0x%08h: no clear after core reset", status));
      if (variant == 0) begin
        @(posedge core_clk);
        #0.1;
        arm = 1;
        @(posedge core_clk);
        #0.1;
        arm = 0;
      end else begin
        expect_write(ADDR_CONTROL, 1, RESP_OKAY, "CONTROL arm during the clear after core reset");
      end
      axi_read(counter_address(0, 1, 2), data, response);
      if (response != RESP_SLVERR)
        fail($sformatf("counter read during the clear answered %0d", response));
      while (!sample_done)
        @(posedge core_clk);
      $display("NOTE arm held over the clear, window %0d cycles: done %0d core cycles after the core reset",
               window_length, core_cycle - run_start);
      check_run(0, 4'hF, 4'hF);
    end
    group_end("arm during the clear");
    report_phase();
  endtask

  // Test selection
  initial begin
    real period;
    arm = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 0;
      lane_cycle[n] = 0;
      phase_mismatches[n] = 0;
      phase_steps[n] = 0;
      window_counted[n] = 0;
      reset_delay[n] = 0;
      pattern_mode[n] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      $display("NOTE period_ns %.5f given; the bench keeps every clock at its own period", period);
    bench_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    histogram = new();
    cfg_mirror_reset();
    $display("NOTE test %s seed %0d, FFE_TAPS %0d", test_name, seed, FFE_TAPS);

    case (test_name)
      "workload": begin
        watchdog_ns = 600000.0;
        test_workload();
      end
      "ppm": begin
        watchdog_ns = 400000.0;
        test_ppm();
      end
      "reset_each": begin
        watchdog_ns = 400000.0;
        test_reset_each();
      end
      "reset_min": begin
        watchdog_ns = 400000.0;
        test_reset_min();
      end
      "counters": begin
        watchdog_ns = 400000.0;
        test_counters();
      end
      "window": begin
        watchdog_ns = 400000.0;
        test_window();
      end
      "control": begin
        watchdog_ns = 400000.0;
        test_control();
      end
      "saturation": begin
        watchdog_ns = 400000.0;
        test_saturation();
      end
      "reset_timing": begin
        watchdog_ns = 400000.0;
        test_reset_timing();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int n = 0; n < 4; n++)
      if (phase_mismatches[n] > 5)
        $display("NOTE lane %0d: %0d phase code mismatches in all", n, phase_mismatches[n]);
    $display("NOTE %0d errors, %.1f ns simulated", errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
