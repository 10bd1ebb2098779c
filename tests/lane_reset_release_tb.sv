// ADC words at the first lane edges after a lane reset's release, seen in WORD_INDEX

`timescale 1ns / 1ps

module lane_reset_release_tb;

  localparam string TEST_NAME = "lane_reset_release";
  localparam int LANE = 0;
  localparam int LAST_EDGE = 8;

  `include "directed_top.svh"

  // One case a lane reset. The lane's flops take their reset values at the
  // first and second lane edges after the pin rises (E1 and E2), so a word
  // there meets the lane in reset and is dropped. The word at E3 is the
  // first taken, and the word at E8 always follows as the next one.
  // WORD_INDEX counts the valid words taken since the reset.
  task automatic release_case(int word_edge, int expected_index);
    logic [31:0] index;

    pulse_lane_reset(LANE);
    adc_valid[LANE] <= word_edge == 1;
    for (int lane_edge = 1; lane_edge <= LAST_EDGE; lane_edge++) begin
      @(posedge lane_clk[LANE]);
      adc_data[LANE] <= {4{8'(lane_edge + 1)}};
      adc_valid[LANE] <= lane_edge + 1 == word_edge || lane_edge + 1 == LAST_EDGE;
    end

    lane_cycles(LANE, 30);
    read_okay(lane_register(LANE, WORD_INDEX), index);
    $display("word at E%0d and E%0d: WORD_INDEX %0d, expected %0d", word_edge, LAST_EDGE, index, expected_index);
    if (index != expected_index) begin
      fail($sformatf("words at E%0d and E%0d after the lane reset gave WORD_INDEX %0d, expected %0d",
                     word_edge, LAST_EDGE, index, expected_index));
    end
  endtask

  initial begin
    start_up();

    release_case(2, 1);
    release_case(1, 1);
    release_case(3, 2);

    finish_test();
  end

endmodule
