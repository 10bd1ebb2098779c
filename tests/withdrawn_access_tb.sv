// The next lane register access after one withdrawn by a cfg reset while the lane clock stands

`timescale 1ns / 1ps

module withdrawn_access_tb;

  localparam string TEST_NAME = "withdrawn_access";
  localparam int LANE = 2;

  // Each register holds a value that no other one reads back
  localparam logic [31:0] LOOP_GAIN_VALUE = 32'h0000_0A05;
  localparam logic [31:0] ADAPT_VALUE = 32'h0000_003F;
  localparam logic [31:0] GAIN_FIRST = 32'd5;
  localparam logic [31:0] GAIN_SECOND = 32'd3;
  localparam logic [31:0] GAIN_WITHDRAWN = 32'd6;
  localparam int LOOP_GAIN = 3;

  // cfg_clk cycles
  localparam int ACCEPT_WAIT = 6;
  localparam int STANDING_WAIT = 40;
  localparam int ANSWER_LIMIT = 100;

  `include "directed_top.svh"

  // Split AXI4-Lite transfers
  // The address handshake and the response are taken apart so that the
  // lane clock can stop and restart between them.
  task automatic present(input bit is_write, input int address, input logic [31:0] value);
    @(posedge cfg_clk);
    if (is_write) begin
      s_axi_awaddr <= 16'(address);
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= value;
      s_axi_wvalid <= 1'b1;
      do @(posedge cfg_clk); while (!s_axi_awready);
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end else begin
      s_axi_araddr <= 16'(address);
      s_axi_arvalid <= 1'b1;
      do @(posedge cfg_clk); while (!s_axi_arready);
      s_axi_arvalid <= 1'b0;
    end
  endtask

  task automatic await_answer(input bit is_write, input int limit, output bit answered,
                              output logic [31:0] value, output logic [1:0] response);
    answered = 1'b0;
    value = '0;
    response = OKAY;
    for (int cycle = 0; cycle < limit && !answered; cycle++) begin
      @(posedge cfg_clk);
      if (is_write && s_axi_bvalid) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end else if (!is_write && s_axi_rvalid) begin
        answered = 1'b1;
        value = s_axi_rdata;
        response = s_axi_rresp;
      end
    end
  endtask

  // A cfg reset of its minimum length, with the master's valids low
  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    #(CFG_RESET);
    cfg_rst_n = 1'b1;
  endtask

  function automatic string register_name(int index);
    case (index)
      CTLE_GAIN: return "CTLE_GAIN";
      ADAPT:     return "ADAPT";
      LOOP_GAIN: return "LOOP_GAIN";
      default:   return $sformatf("register %0d", index);
    endcase
  endfunction

  function automatic string access_name(bit is_write, int index, logic [31:0] value);
    if (is_write) begin
      return $sformatf("write of 0x%0h to %s", value, register_name(index));
    end
    return $sformatf("read of %s", register_name(index));
  endfunction

  // One case
  // The lane clock stops, and the first access reaches the partition and
  // is withdrawn by a cfg reset. The second access is presented as the
  // reset ends and must wait while the clock stands. Once the clock runs,
  // the withdrawn access completes with its held values and the second one
  // must get its own answer, a read its own register's value.
  task automatic withdraw_case(string name, bit withdrawn_write, int withdrawn_index, logic [31:0] withdrawn_value,
                               bit next_write, int next_index, logic [31:0] next_value,
                               logic [31:0] expected_read);
    bit answered;
    logic [31:0] value;
    logic [1:0] response;
    string withdrawn = access_name(withdrawn_write, withdrawn_index, withdrawn_value);
    string next = access_name(next_write, next_index, next_value);

    // Withdrawn access
    lane_running[LANE] = 1'b0;
    core_cycles(4);
    present(withdrawn_write, lane_register(LANE, withdrawn_index), withdrawn_value);
    await_answer(withdrawn_write, ACCEPT_WAIT, answered, value, response);
    if (answered) begin
      fail($sformatf("%s: the %s was answered while lane %0d's clock stood", name, withdrawn, LANE));
    end
    pulse_cfg_reset();

    // Next access, from the first cycle after the reset
    present(next_write, lane_register(LANE, next_index), next_value);
    await_answer(next_write, STANDING_WAIT, answered, value, response);
    if (answered) begin
      fail($sformatf("%s: the %s after the cfg reset was answered while lane %0d's clock stood",
                     name, next, LANE));
    end

    lane_running[LANE] = 1'b1;
    await_answer(next_write, ANSWER_LIMIT, answered, value, response);
    $display("%s: %s withdrawn, %s answered %b, response %0d, data 0x%08h", name, withdrawn, next, answered,
             response, value);
    if (!answered) begin
      fail($sformatf("%s: the %s got no answer within %0d cfg_clk cycles of the lane clock's restart",
                     name, next, ANSWER_LIMIT));
    end else if (response !== OKAY) begin
      fail($sformatf("%s: the %s answered %0d", name, next, response));
    end else if (!next_write && value !== expected_read) begin
      fail($sformatf("%s: the %s returned 0x%08h, expected 0x%08h", name, next, value, expected_read));
    end
  endtask

  task automatic check_register(string when, int index, logic [31:0] expected);
    logic [31:0] value;

    read_okay(lane_register(LANE, index), value);
    $display("%s: %s reads 0x%08h, expected 0x%08h", when, register_name(index), value, expected);
    if (value !== expected) begin
      fail($sformatf("%s, %s read 0x%08h, expected 0x%08h", when, register_name(index), value, expected));
    end
  endtask

  initial begin
    start_up();

    // Distinct values, adaptation and loop kept frozen
    write_okay(lane_register(LANE, LOOP_GAIN), LOOP_GAIN_VALUE);
    write_okay(lane_register(LANE, ADAPT), ADAPT_VALUE);
    write_okay(lane_register(LANE, CTLE_GAIN), GAIN_FIRST);
    check_register("before the cases", LOOP_GAIN, LOOP_GAIN_VALUE);
    check_register("before the cases", ADAPT, ADAPT_VALUE);
    check_register("before the cases", CTLE_GAIN, GAIN_FIRST);

    // A read after a withdrawn read must return its own register
    withdraw_case("read after read", 1'b0, LOOP_GAIN, '0, 1'b0, ADAPT, '0, ADAPT_VALUE);
    check_register("after the read case", LOOP_GAIN, LOOP_GAIN_VALUE);

    // A write after a withdrawn read must be performed
    withdraw_case("write after read", 1'b0, LOOP_GAIN, '0, 1'b1, CTLE_GAIN, GAIN_SECOND, '0);
    check_register("after the write case", CTLE_GAIN, GAIN_SECOND);

    // A read after a withdrawn write, which completes with its held values
    withdraw_case("read after write", 1'b1, CTLE_GAIN, GAIN_WITHDRAWN, 1'b0, LOOP_GAIN, '0, LOOP_GAIN_VALUE);
    check_register("after the withdrawn write", CTLE_GAIN, GAIN_WITHDRAWN);
    check_register("after the withdrawn write", ADAPT, ADAPT_VALUE);

    finish_test();
  end

endmodule
