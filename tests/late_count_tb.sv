// Late words of a stopped lane meeting a counter read or preset after done

`timescale 1ns / 1ps

module late_count_tb;

  localparam string TEST_NAME = "late_count";

  // Lane 1 sees one constant word: every sample is 32, symbol 2 at its bin
  // center, with previous symbol 2, so each bank counts only counter 160.
  localparam int LANE = 1;
  localparam int BANK = 0;
  localparam logic [31:0] ADC_WORD = {4{8'd32}};
  localparam int COUNTER = 2 * 64 + 2 * 16;
  localparam int NEIGHBOUR = COUNTER ^ 1;
  localparam logic [31:0] PRESET_VALUE = 32'd5000;

  // The lane clock stops halfway through the window, after the 128-cycle
  // clear and 40 of its 80 cycles.
  localparam int WINDOW = 80;
  localparam int STOP_CYCLES = 128 + WINDOW / 2;

  // The access is presented LEAD core cycles after a cfg_clk edge, and the
  // lane clock restarts OFFSET core cycles after that, plus a fraction of a
  // cycle so that lane and core edges stay apart.
  localparam int LEAD = 16;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 8;
  localparam real RESTART_PHASE = 0.2;

  `include "directed_top.svh"

  typedef enum int {
    NO_ACCESS,
    READ,
    READ_NEIGHBOUR,
    PRESET
  } access_t;

  typedef struct {
    logic [31:0] at_done;
    logic [31:0] windowed;
    logic [31:0] returned;
    logic [1:0]  response;
    logic [31:0] counter;
    logic [31:0] neighbour;
  } outcome_t;

  function automatic string access_name(access_t access);
    case (access)
      READ:           return $sformatf("read of counter %0d", COUNTER);
      READ_NEIGHBOUR: return $sformatf("read of counter %0d", NEIGHBOUR);
      PRESET:         return $sformatf("preset of counter %0d to %0d", COUNTER, PRESET_VALUE);
      default:        return "no access";
    endcase
  endfunction

  // One run
  // The run is armed and lane 1 stops in the window with stamped words in
  // its pipeline. The run ends with done. Counter 160 is read while the lane
  // is still stopped, which gives its count at done. The access under test
  // is then presented, the lane clock restarts, and the late words reach
  // the bank. WINDOW_FIRST and WINDOW_LAST give the number of words stamped
  // inside the window, each of which must be counted.
  task automatic run(access_t access, int offset, output outcome_t outcome);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] last;

    write_okay(CONTROL, 32'd1);
    core_cycles(STOP_CYCLES);
    lane_running[LANE] = 1'b0;
    read_okay(STATUS, status);
    if (!status[3]) begin
      fail($sformatf("offset %0d: the window was not open when lane %0d stopped (STATUS 0x%08h)",
                     offset, LANE, status));
    end

    wait (done);
    read_okay(counter_register(LANE, BANK, COUNTER), outcome.at_done);

    outcome.returned = '0;
    outcome.response = OKAY;
    @(posedge cfg_clk);
    fork
      begin
        #((LEAD + offset) * CORE_PERIOD + RESTART_PHASE);
        lane_running[LANE] = 1'b1;
      end
      begin
        repeat (LEAD / 2) @(posedge cfg_clk);
        case (access)
          READ:           axi_read_now(counter_register(LANE, BANK, COUNTER), outcome.returned, outcome.response);
          READ_NEIGHBOUR: axi_read_now(counter_register(LANE, BANK, NEIGHBOUR), outcome.returned, outcome.response);
          PRESET:         axi_write_now(counter_register(LANE, BANK, COUNTER), PRESET_VALUE, outcome.response);
          default:        ;
        endcase
      end
    join

    core_cycles(60);
    read_okay(lane_register(LANE, WINDOW_FIRST), first);
    read_okay(lane_register(LANE, WINDOW_LAST), last);
    outcome.windowed = last - first + 1;
    read_okay(counter_register(LANE, BANK, COUNTER), outcome.counter);
    read_okay(counter_register(LANE, BANK, NEIGHBOUR), outcome.neighbour);

    $display("offset %0d, %s: at done %0d, windowed words %0d, returned %0d (response %0d), counter %0d ends at %0d, counter %0d at %0d",
             offset, access_name(access), outcome.at_done, outcome.windowed, outcome.returned, outcome.response,
             COUNTER, outcome.counter, NEIGHBOUR, outcome.neighbour);

    if (outcome.response !== OKAY) begin
      fail($sformatf("offset %0d: %s after done answered %0d", offset, access_name(access), outcome.response));
    end
    if (outcome.windowed <= outcome.at_done) begin
      fail($sformatf("offset %0d: no late word (%0d words stamped in the window, %0d counted at done)",
                     offset, outcome.windowed, outcome.at_done));
    end
    if (outcome.neighbour != 0) begin
      fail($sformatf("offset %0d, %s: counter %0d ends at %0d, expected 0",
                     offset, access_name(access), NEIGHBOUR, outcome.neighbour));
    end
  endtask

  // Expected counts
  // Without a preset every word stamped in the window is counted, late or
  // not, whatever read meets it. A read returns a count between the one at
  // done and the final one. A preset replaces the counter, so the words
  // counted before it are lost to the preset value and every word after it
  // is added on top. Reads and presets reach the bank by the same path, so
  // the read at the same offset tells how many late words came before it:
  // the preset must end at PRESET_VALUE plus the run's late words less
  // those that the read had already seen.
  task automatic check_count(string what, int offset, logic [31:0] seen, logic [31:0] expected);
    if (seen != expected) begin
      fail($sformatf("offset %0d, %s: counter %0d ends at %0d, expected %0d", offset, what, COUNTER, seen, expected));
    end
  endtask

  initial begin
    outcome_t outcome;
    outcome_t read_outcome;
    bit read_before_late;
    bit read_after_late;

    adc_data[LANE] = ADC_WORD;
    adc_valid[LANE] = 1'b1;
    start_up();

    // Lane 1: no CTLE, main cursor 1 alone, adaptation and loop frozen
    write_okay(lane_register(LANE, CTLE_GAIN), 32'd0);
    write_okay(lane_register(LANE, FFE_CURSOR), 32'd1);
    for (int tap = 0; tap < 7; tap++) begin
      write_okay(lane_register(LANE, FFE_TAP + tap), tap == 1 ? 32'd64 : 32'd0);
    end
    write_okay(lane_register(LANE, ADAPT), 32'h0F);
    write_okay(WINDOW_LENGTH, WINDOW);

    run(NO_ACCESS, 0, outcome);
    check_count("no access", 0, outcome.counter, outcome.windowed);

    read_before_late = 1'b0;
    read_after_late = 1'b0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      run(READ, offset, read_outcome);
      check_count(access_name(READ), offset, read_outcome.counter, read_outcome.windowed);
      if (read_outcome.returned < read_outcome.at_done || read_outcome.returned > read_outcome.windowed) begin
        fail($sformatf("offset %0d: read returned %0d, outside %0d to %0d",
                       offset, read_outcome.returned, read_outcome.at_done, read_outcome.windowed));
      end
      read_before_late |= read_outcome.returned == read_outcome.at_done;
      read_after_late |= read_outcome.returned == read_outcome.windowed;

      run(READ_NEIGHBOUR, offset, outcome);
      check_count(access_name(READ_NEIGHBOUR), offset, outcome.counter, outcome.windowed);
      if (outcome.returned != 0) begin
        fail($sformatf("offset %0d: read of counter %0d returned %0d, expected 0", offset, NEIGHBOUR, outcome.returned));
      end

      run(PRESET, offset, outcome);
      check_count(access_name(PRESET), offset, outcome.counter,
                  PRESET_VALUE + (outcome.windowed - outcome.at_done) - (read_outcome.returned - read_outcome.at_done));
    end

    // The read must have swept from before the first late word to after the
    // last, one core cycle a step, so some offset put it in the cycle of each.
    if (!read_before_late || !read_after_late) begin
      fail($sformatf("offsets %0d to %0d did not carry the read across the late words", FIRST_OFFSET, LAST_OFFSET));
    end

    finish_test();
  end

endmodule
