// Loop filter and phase accumulator of the timing recovery, stages 8 and 9.
// Stage 8 takes the sign of U, from its two sums, as pd and updates the integrator, stage 9 adds
// the proportional step and the integrator to the 24-bit phase accumulator.
// The phase code then moves at most one step a cycle towards the top eight
// bits of the accumulator, and its register drives the port directly.
module lane_loop (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic signed [13:0] forward_sum,
  input  logic signed [13:0] backward_sum,
  input  logic [3:0]         proportional_gain,
  input  logic [3:0]         integral_gain,
  input  logic               freeze,

  output logic [7:0]         phase_code
);

  // Stage 8: phase detector and integrator
  logic               early;
  logic               late;
  logic               detect_valid;
  logic               detect_up;
  logic               detect_down;
  logic signed [19:0] integrator;
  logic signed [16:0] integral_step;
  logic signed [20:0] integrator_sum;

  assign early         = forward_sum > backward_sum;
  assign late          = forward_sum < backward_sum;
  assign integral_step = $signed({1'b0, 16'(1) << integral_gain});

  always_comb begin
    integrator_sum = 21'(integrator);
    if (early) begin
      integrator_sum = integrator_sum + 21'(integral_step);
    end else if (late) begin
      integrator_sum = integrator_sum - 21'(integral_step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator <= '0;
    end else if (in_valid && !freeze) begin
      if (integrator_sum > 524287) begin
        integrator <= 20'h7FFFF;
      end else if (integrator_sum < -524288) begin
        integrator <= 20'h80000;
      end else begin
        integrator <= integrator_sum[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    detect_up   <= early;
    detect_down <= late;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= in_valid;
    end
  end

  // Stage 9: phase accumulator
  logic [23:0]        phase_accumulator;
  logic [23:0]        phase_next;
  logic signed [16:0] proportional_step;
  logic signed [23:0] phase_step;

  assign proportional_step = $signed({1'b0, 16'(1) << proportional_gain});

  always_comb begin
    phase_step = 24'(integrator >>> 6);
    if (detect_up) begin
      phase_step = phase_step + 24'(proportional_step);
    end else if (detect_down) begin
      phase_step = phase_step - 24'(proportional_step);
    end
  end

  always_comb begin
    if (detect_valid && !freeze) begin
      phase_next = phase_accumulator + phase_step;
    end else begin
      phase_next = phase_accumulator;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_accumulator <= '0;
    end else begin
      phase_accumulator <= phase_next;
    end
  end

  // Phase code, one step a cycle towards phase_next[23:16]
  logic [7:0] distance;

  assign distance = phase_next[23:16] - phase_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_code <= '0;
    end else if (distance != 8'd0) begin
      if (distance[7]) begin
        phase_code <= phase_code - 8'd1;
      end else begin
        phase_code <= phase_code + 8'd1;
      end
    end
  end

endmodule
