// Sticky overflow flags through a core reset, and cleared by each lane's own reset

`timescale 1ns / 1ps

module overflow_core_reset_tb;

  localparam string TEST_NAME = "overflow_core_reset";
  localparam int STOPPED_LANE_CYCLES = 40;

  `include "directed_top.svh"

  // Overflow as STATUS bits 15:12 and as LANE_STATUS bit 16 of each lane
  task automatic check_overflow(string when, logic [3:0] expected);
    logic [31:0] status;
    logic [31:0] lane_status;

    read_okay(STATUS, status);
    $display("%s: STATUS 0x%08h, overflow 0x%h, expected 0x%h", when, status, status[15:12], expected);
    if (status[15:12] !== expected) begin
      fail($sformatf("%s, STATUS.overflow read 0x%h, expected 0x%h", when, status[15:12], expected));
    end

    for (int lane = 0; lane < 4; lane++) begin
      read_okay(lane_register(lane, LANE_STATUS), lane_status);
      $display("%s: lane %0d LANE_STATUS 0x%08h", when, lane, lane_status);
      if (lane_status[16] !== expected[lane]) begin
        fail($sformatf("%s, lane %0d LANE_STATUS bit 16 read %b, expected %b",
                       when, lane, lane_status[16], expected[lane]));
      end
    end
  endtask

  initial begin
    adc_data = '{default: 32'h2020_2020};
    adc_valid = '1;
    start_up();
    core_cycles(100);
    check_overflow("before the stop", 4'h0);

    // Every buffer fills while the core side is stopped
    @(posedge cfg_clk);
    core_running = 1'b0;
    #(STOPPED_LANE_CYCLES * LANE_PERIOD);
    core_running = 1'b1;
    core_cycles(20);
    check_overflow("after the stop", 4'hF);

    // A core reset at its minimum length leaves every flag set
    pulse_core_reset();
    wait_idle();
    check_overflow("after the core reset and its clear", 4'hF);

    // Each lane's own reset clears its flag alone
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lane_reset(lane);
      lane_cycles(lane, 20);
      check_overflow($sformatf("after lane %0d's reset", lane), 4'hF << (lane + 1));
    end

    finish_test();
  end

endmodule
