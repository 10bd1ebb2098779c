// Lane registers and the register port that reaches them from core_clk.
// The core side answers at once with an error while the lane is in reset or
// for a write out of range, and otherwise raises a request level towards
// lane_clk with the access held in registers that are never reset. The lane
// side performs the access, answers with an acknowledge level, and drops it
// once the request is gone. A new request waits for that drop.
module lane_settings #(
  parameter int FFE_TAPS     = 5,
  parameter int RESET_CURSOR = 1
) (
  // Core side
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     core_link_rst,
  input  logic                     lane_in_reset,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [5:0]               reg_addr,
  input  logic [11:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_error,
  output logic [31:0]              reg_rdata,

  // Lane side
  input  logic                     lane_clk,
  input  logic                     lane_rst,
  input  logic                     lane_link_rst,
  input  logic                     test_mode,

  output logic [2:0]               ctle_gain,
  output logic [2:0]               cursor,
  output logic                     freeze_ffe,
  output logic                     freeze_h1,
  output logic                     freeze_level,
  output logic                     freeze_loop,
  output logic [2:0]               step_size,
  output logic [3:0]               proportional_gain,
  output logic [3:0]               integral_gain,

  output logic [FFE_TAPS-1:0]      preset_tap,
  output logic                     preset_h1,
  output logic                     preset_inner,
  output logic                     preset_outer,
  output logic [7:0]               preset_value,

  input  logic [FFE_TAPS-1:0][7:0] tap,
  input  logic [7:0]               h1,
  input  logic [7:0]               level_inner,
  input  logic [7:0]               level_outer,
  input  logic [7:0]               phase_code,
  input  logic [31:0]              word_index,
  input  logic [31:0]              window_first,
  input  logic [31:0]              window_last,
  input  logic                     window_seen,
  input  logic [3:0]               buffer_fill,
  input  logic                     buffer_overflow
);

  // Register indices
  localparam logic [5:0] CTLE_GAIN    = 6'd0;
  localparam logic [5:0] FFE_CURSOR   = 6'd1;
  localparam logic [5:0] ADAPT        = 6'd2;
  localparam logic [5:0] LOOP_GAIN    = 6'd3;
  localparam logic [5:0] FFE_TAP      = 6'd4;
  localparam logic [5:0] DFE_H1       = 6'd11;
  localparam logic [5:0] LEVEL_INNER  = 6'd12;
  localparam logic [5:0] LEVEL_OUTER  = 6'd13;
  localparam logic [5:0] PHASE        = 6'd14;
  localparam logic [5:0] WORD_INDEX   = 6'd15;
  localparam logic [5:0] WINDOW_FIRST = 6'd16;
  localparam logic [5:0] WINDOW_LAST  = 6'd17;
  localparam logic [5:0] LANE_STATUS  = 6'd18;

  // Range check of a write
  logic level_out_of_range;
  logic write_refused;

  assign level_out_of_range = reg_wdata[7:0] == 8'd0 || reg_wdata[7];

  always_comb begin
    write_refused = 1'b0;
    if (reg_write) begin
      if (reg_addr == FFE_CURSOR) begin
        write_refused = 32'(reg_wdata[2:0]) > FFE_TAPS - 1;
      end else if (reg_addr == ADAPT) begin
        write_refused = reg_wdata[7];
      end else if (reg_addr >= FFE_TAP + 6'(FFE_TAPS) && reg_addr < DFE_H1) begin
        write_refused = 1'b1;
      end else if (reg_addr == LEVEL_INNER || reg_addr == LEVEL_OUTER) begin
        write_refused = level_out_of_range;
      end else if (reg_addr >= PHASE && reg_addr <= LANE_STATUS) begin
        write_refused = 1'b1;
      end
    end
  end

  // Core side of the handshake
  logic        request;
  logic        acknowledge_synced;
  logic        held_write;
  logic [5:0]  held_address;
  logic [11:0] held_data;
  logic [31:0] read_data;
  logic        answered;
  logic        start;
  logic        finish;
  logic        request_synced;
  logic        acknowledge;
  logic        perform;

  assign answered = reg_ack || reg_error;
  assign start    = reg_req && !answered && !lane_in_reset && !write_refused && !request && !acknowledge_synced;
  assign finish   = request && acknowledge_synced;

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(core_clk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // The held access is not reset, so a reset of either side can never
  // change it while the lane side may still be performing it.
  always_ff @(posedge core_clk) begin
    if (start) begin
      held_write   <= reg_write;
      held_address <= reg_addr;
      held_data    <= reg_wdata;
    end
  end

  // An access whose requester withdrew (a reset on the requester's side) is
  // finished without an answer, so a later request never takes its acknowledge.
  logic owned;

  always_ff @(posedge core_clk) begin
    if (core_link_rst) begin
      owned <= 1'b0;
    end else if (start) begin
      owned <= 1'b1;
    end else if (finish || !reg_req) begin
      owned <= 1'b0;
    end
  end

  // Answer to the requester
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
    end else if (answered) begin
      if (!reg_req) begin
        reg_ack   <= 1'b0;
        reg_error <= 1'b0;
      end
    end else if (reg_req) begin
      if (lane_in_reset || write_refused) begin
        reg_error <= 1'b1;
      end else if (finish && owned) begin
        reg_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_rdata <= '0;
    end else if (finish && owned && !held_write) begin
      reg_rdata <= read_data;
    end
  end

  // Lane side of the handshake
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(lane_clk),
    .d  (request),
    .q  (request_synced)
  );

  assign perform = request_synced && !acknowledge && !lane_link_rst;

  always_ff @(posedge lane_clk) begin
    if (lane_link_rst) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Writes
  logic write_now;
  logic write_gain;
  logic write_cursor;
  logic write_adapt;
  logic write_loop;
  logic bank_enable;
  logic bank_clk;

  assign write_now    = perform && held_write;
  assign write_gain   = write_now && held_address == CTLE_GAIN;
  assign write_cursor = write_now && held_address == FFE_CURSOR;
  assign write_adapt  = write_now && held_address == ADAPT;
  assign write_loop   = write_now && held_address == LOOP_GAIN;

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      preset_tap[k] = write_now && held_address == FFE_TAP + 6'(k);
    end
  end

  assign preset_h1    = write_now && held_address == DFE_H1;
  assign preset_inner = write_now && held_address == LEVEL_INNER;
  assign preset_outer = write_now && held_address == LEVEL_OUTER;
  assign preset_value = held_data[7:0];

  // The bank's clock runs during reset too, because its reset is synchronous.
  assign bank_enable = lane_rst || write_gain || write_cursor || write_adapt || write_loop;

  clock_gate u_bank_gate (
    .clk    (lane_clk),
    .enable (bank_enable),
    .test_en(test_mode),
    .gclk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (lane_rst) begin
      ctle_gain         <= 3'd0;
      cursor            <= 3'(RESET_CURSOR);
      freeze_ffe        <= 1'b1;
      freeze_h1         <= 1'b1;
      freeze_level      <= 1'b1;
      freeze_loop       <= 1'b1;
      step_size         <= 3'd1;
      proportional_gain <= 4'd8;
      integral_gain     <= 4'd4;
    end else begin
      if (write_gain) begin
        ctle_gain <= held_data[2:0];
      end
      if (write_cursor) begin
        cursor <= held_data[2:0];
      end
      if (write_adapt) begin
        freeze_ffe   <= held_data[0];
        freeze_h1    <= held_data[1];
        freeze_level <= held_data[2];
        freeze_loop  <= held_data[3];
        step_size    <= held_data[6:4];
      end
      if (write_loop) begin
        proportional_gain <= held_data[3:0];
        integral_gain     <= held_data[11:8];
      end
    end
  end

  // Peak fill of the elastic buffer
  // The fill wraps while the buffer's write side is held in reset with the
  // core, because the synchronized read pointer keeps its old value, so it
  // is taken only while that side runs.
  logic [3:0] peak_fill;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      peak_fill <= '0;
    end else if (!lane_link_rst && buffer_fill > peak_fill) begin
      peak_fill <= buffer_fill;
    end
  end

  // Reads, taken at the edge that performs them
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (held_address)
      CTLE_GAIN:    read_value[2:0] = ctle_gain;
      FFE_CURSOR:   read_value[2:0] = cursor;
      ADAPT:        read_value[7:0] = {1'b0, step_size, freeze_loop, freeze_level, freeze_h1, freeze_ffe};
      LOOP_GAIN:    read_value[11:0] = {integral_gain, 4'd0, proportional_gain};
      DFE_H1:       read_value[7:0] = h1;
      LEVEL_INNER:  read_value[7:0] = level_inner;
      LEVEL_OUTER:  read_value[7:0] = level_outer;
      PHASE:        read_value[7:0] = phase_code;
      WORD_INDEX:   read_value = word_index;
      WINDOW_FIRST: read_value = window_first;
      WINDOW_LAST:  read_value = window_last;
      LANE_STATUS:  read_value[16:0] = {buffer_overflow, 4'd0, peak_fill, 7'd0, window_seen};
      default: begin
        for (int k = 0; k < FFE_TAPS; k++) begin
          if (held_address == FFE_TAP + 6'(k)) begin
            read_value[7:0] = tap[k];
          end
        end
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (perform && !held_write) begin
      read_data <= read_value;
    end
  end

endmodule
