// Peak elastic buffer fill in LANE_STATUS across a core reset with the lanes running

`timescale 1ns / 1ps

module peak_fill_core_reset_tb;

  localparam string TEST_NAME = "peak_fill_core_reset";

  // The specification's elastic buffer budget: the writer sees at most 7
  // earlier words, and a core reset of minimum length with every clock
  // running is legal use.
  localparam int FILL_LIMIT = 7;
  localparam int RESETS = 8;

  `include "directed_top.svh"

  logic [3:0] peak_before [4];

  task automatic read_peaks(string when, output logic [3:0] peak [4]);
    logic [31:0] lane_status;

    for (int lane = 0; lane < 4; lane++) begin
      read_okay(lane_register(lane, LANE_STATUS), lane_status);
      peak[lane] = lane_status[11:8];
      $display("%s: lane %0d LANE_STATUS 0x%08h, peak fill %0d", when, lane, lane_status, peak[lane]);
      if (lane_status[16] !== 1'b0) begin
        fail($sformatf("%s, lane %0d LANE_STATUS shows a refused word (0x%08h)", when, lane, lane_status));
      end
      if (peak[lane] > FILL_LIMIT) begin
        fail($sformatf("%s, lane %0d peak fill read %0d (LANE_STATUS 0x%08h), at most %0d allowed",
                       when, lane, peak[lane], lane_status, FILL_LIMIT));
      end
    end
  endtask

  initial begin
    logic [3:0] peak_after [4];

    adc_data = '{default: 32'h2020_2020};
    adc_valid = '1;
    start_up();
    core_cycles(200);
    read_peaks("before the core reset", peak_before);

    // Core resets at their minimum length while the lanes run. Each starts
    // two lane cycles later after the previous release than the one before,
    // so the buffers' pointers meet the resets at eight different values.
    for (int pass = 0; pass < RESETS; pass++) begin
      lane_cycles(0, 200 + 2 * pass);
      pulse_core_reset();
    end
    wait_idle();
    core_cycles(50);
    read_peaks("after the core resets and the clear", peak_after);

    // The peak is kept since the lane reset, so core resets cannot lower it
    for (int lane = 0; lane < 4; lane++) begin
      if (peak_after[lane] < peak_before[lane]) begin
        fail($sformatf("lane %0d peak fill fell from %0d to %0d across the core resets",
                       lane, peak_before[lane], peak_after[lane]));
      end
    end

    finish_test();
  end

endmodule
