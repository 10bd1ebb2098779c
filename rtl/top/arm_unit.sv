// Run control for all sixteen banks: clear, window, drain and done.
// After every core reset the clear pass runs over the 128 words of every bank,
// and an arm that arrives meanwhile is held until it ends. An accepted arm
// clears again (unless keep_counts skips it), opens the window for the
// programmed number of cycles, drains for DRAIN_CYCLES and then raises done.
// Arms from the pin or the register are refused while a run is active.
module arm_unit #(
  parameter int DRAIN_CYCLES = 40
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        arm,
  input  logic        keep_counts,
  input  logic [23:0] window_length,

  input  logic        arm_req,
  input  logic        arm_keep,
  output logic        arm_ack,
  output logic        arm_error,

  input  logic        readout_active,

  output logic        clear_valid,
  output logic [6:0]  clear_word,
  output logic        window_open,
  output logic        done,
  output logic        run_start,

  output logic        busy,
  output logic        clearing,
  output logic        window,
  output logic        draining
);

  localparam int CLEAR_WORDS = 128;

  logic        arm_last;
  logic        clear_active;
  logic        reset_pass;
  logic        drain_active;
  logic        window_active;
  logic [23:0] remaining;
  logic        pending;
  logic        pending_keep;

  logic        pin_edge;
  logic        register_arm;
  logic        new_arm;
  logic        new_keep;
  logic        idle;
  logic        hold;
  logic        start;
  logic        start_keep;
  logic [6:0]  clear_index;
  logic        clear_last;
  logic        remaining_last;

  // Arm sources
  // arm_last has no reset, so a pin held high across a core reset starts no
  // run, while a rise in the first cycle after the reset still counts.
  always_ff @(posedge clk) begin
    arm_last <= arm;
  end

  assign pin_edge     = arm & ~arm_last;
  assign register_arm = arm_req & ~arm_ack & ~arm_error;
  assign new_arm      = pin_edge | register_arm;
  assign new_keep     = register_arm ? arm_keep : keep_counts;

  // Acceptance
  // An arm that meets the post-reset clear or a counter access in progress is
  // held and taken later, so it is answered OKAY at once.
  assign idle       = ~reset_pass & ~clear_active & ~window_active & ~drain_active;
  assign hold       = reset_pass | (idle & readout_active);
  assign start      = idle & ~readout_active & (new_arm | pending);
  assign start_keep = new_arm ? new_keep : pending_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_ack   <= 1'b0;
      arm_error <= 1'b0;
    end else if (!arm_req) begin
      arm_ack   <= 1'b0;
      arm_error <= 1'b0;
    end else if (register_arm) begin
      arm_ack   <= idle | hold;
      arm_error <= ~idle & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      pending_keep <= 1'b0;
    end else if (start) begin
      pending      <= 1'b0;
    end else if (new_arm && hold) begin
      pending      <= 1'b1;
      pending_keep <= new_keep;
    end
  end

  // Clear, window and drain sequence
  // window_open is a flop of its own that drives only the four partitions, so
  // its branches can be matched in layout. window_active is its twin for the
  // logic here and must not be merged with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pass    <= 1'b1;
      clear_active  <= 1'b0;
      window_open   <= 1'b0;
      window_active <= 1'b0;
      drain_active  <= 1'b0;
      done          <= 1'b0;
    end else if (reset_pass && !clear_active) begin
      clear_active <= 1'b1;
    end else if (clear_active) begin
      if (clear_last) begin
        clear_active  <= 1'b0;
        reset_pass    <= 1'b0;
        window_open   <= ~reset_pass;
        window_active <= ~reset_pass;
      end
    end else if (window_active) begin
      if (remaining_last) begin
        window_open   <= 1'b0;
        window_active <= 1'b0;
        drain_active  <= 1'b1;
      end
    end else if (drain_active) begin
      if (remaining_last) begin
        drain_active <= 1'b0;
        done         <= 1'b1;
      end
    end else if (start) begin
      done          <= 1'b0;
      window_open   <= start_keep;
      window_active <= start_keep;
      clear_active  <= ~start_keep;
    end
  end

  // Clear word and remaining window or drain cycles
  assign clear_last     = clear_index == 7'(CLEAR_WORDS - 1);
  assign remaining_last = remaining == 24'd1;

  always_ff @(posedge clk) begin
    if (rst || !clear_active) begin
      clear_index <= '0;
    end else begin
      clear_index <= clear_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if ((clear_active && clear_last) || start) begin
      remaining <= window_length;
    end else if (window_active && remaining_last) begin
      remaining <= 24'(DRAIN_CYCLES);
    end else if (window_active || drain_active) begin
      remaining <= remaining - 24'd1;
    end
  end

  assign run_start   = start;
  assign clear_valid = clear_active;
  assign clear_word  = clear_index;

  // Status
  assign busy     = ~idle;
  assign window   = window_active;
  assign clearing = clear_active | reset_pass;
  assign draining = drain_active;

endmodule
