// Reference model of one lane receiver, stepped once per lane clock edge
package lane_model_pkg;

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sign_of(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic int symbol_value(int code);
    return 2 * code - 3;
  endfunction

  function automatic int byte_signed(int value);
    int low_byte;
    low_byte = value & 8'hFF;
    return (low_byte >= 128) ? low_byte - 256 : low_byte;
  endfunction

  // Register indices
  localparam int REG_CTLE_GAIN = 0;
  localparam int REG_FFE_CURSOR = 1;
  localparam int REG_ADAPT = 2;
  localparam int REG_LOOP_GAIN = 3;
  localparam int REG_FFE_TAP0 = 4;
  localparam int REG_DFE_H1 = 11;
  localparam int REG_LEVEL_INNER = 12;
  localparam int REG_LEVEL_OUTER = 13;
  localparam int REG_PHASE = 14;
  localparam int REG_WORD_INDEX = 15;
  localparam int REG_WINDOW_FIRST = 16;
  localparam int REG_WINDOW_LAST = 17;
  localparam int REG_LANE_STATUS = 18;

  class lane_model;
    int taps_count;

    // Setting registers
    int ctle_gain;
    int cursor;
    int adapt;
    int loop_gain;

    // Adaptive values, 16-bit accumulators
    int acc_tap[8];
    int acc_h1;
    int acc_inner;
    int acc_outer;

    // Receiver state
    int ctle_last;
    int ffe_history[8];
    int dfe_last;
    int ted_z;
    int ted_a;
    int integ;
    int phase_acc;
    int phase_code;
    int word_index;
    longint cycle;

    // Pipeline registers S0 to S8
    bit stage_valid[9];
    longint stage_cycle[9];
    int s0_x[4];
    int s1_y[4];
    int stage_f[9][4];
    int stage_window[9][12];
    int s5_z[4][4];
    int s5_a[4][4];
    int s6_z[4];
    int s6_a[4];
    int s6_prev[4];
    bit [47:0] s7_label;
    int s7_timing_error;
    int s7_tap_sum[8];
    int s7_h1_sum;
    int s7_inner_sum;
    int s7_outer_sum;
    int s8_pd;

    // Record of stamped words, by word index
    bit [47:0] labels[$];
    longint capture_cycle[$];
    longint stamp_cycle[$];
    real capture_time[$];
    real stamp_time[$];
    real stage_time[9];

    function new(int taps);
      taps_count = taps;
      cycle = 0;
      reset();
    endfunction

    function void reset();
      ctle_gain = 0;
      cursor = 1;
      adapt = 8'h1F;
      loop_gain = 12'h408;
      foreach (acc_tap[k])
        acc_tap[k] = 0;
      acc_tap[1] = 64 * 256;
      acc_h1 = 0;
      acc_inner = 32 * 256;
      acc_outer = 96 * 256;
      ctle_last = 0;
      foreach (ffe_history[k])
        ffe_history[k] = 0;
      dfe_last = 1;
      ted_z = 0;
      ted_a = 1;
      integ = 0;
      phase_acc = 0;
      phase_code = 0;
      word_index = 0;
      foreach (stage_valid[s])
        stage_valid[s] = 0;
      labels.delete();
      capture_cycle.delete();
      stamp_cycle.delete();
      capture_time.delete();
      stamp_time.delete();
    endfunction

    function int tap_value(int k);
      return acc_tap[k] >>> 8;
    endfunction

    function int level_of(int code, int inner, int outer);
      case (code)
        0: return -outer;
        1: return -inner;
        2: return inner;
        default: return outer;
      endcase
    endfunction

    function int slice(int z, int threshold);
      if (z >= threshold)
        return 3;
      if (z >= 0)
        return 2;
      if (z >= -threshold)
        return 1;
      return 0;
    endfunction

    // One lane_clk edge
    function void step(bit [31:0] adc_data, bit adc_valid, real now);
      int tap[8];
      int h1;
      int inner;
      int outer;
      int threshold;
      int mu;
      int kp;
      int ki;
      bit ffe_frozen;
      bit h1_frozen;
      bit level_frozen;
      bit loop_frozen;
      int target;
      int distance;
      int window_base;

      // Values as they stand in this cycle
      foreach (tap[k])
        tap[k] = (k < taps_count) ? (acc_tap[k] >>> 8) : 0;
      h1 = acc_h1 >>> 8;
      inner = acc_inner >>> 8;
      outer = acc_outer >>> 8;
      threshold = (inner + outer) >>> 1;
      mu = (adapt >> 4) & 7;
      kp = loop_gain & 15;
      ki = (loop_gain >> 8) & 15;
      ffe_frozen = adapt[0];
      h1_frozen = adapt[1];
      level_frozen = adapt[2];
      loop_frozen = adapt[3];
      window_base = taps_count - 1;
      cycle++;

      // Edge 9, phase accumulator and phase code
      if (stage_valid[8] && !loop_frozen)
        phase_acc = (phase_acc + s8_pd * (1 << kp) + (integ >>> 6)) & 24'hFF_FFFF;
      target = phase_acc >> 16;
      distance = (target - phase_code) & 255;
      if (distance >= 1 && distance <= 127)
        phase_code = (phase_code + 1) & 255;
      else if (distance >= 128)
        phase_code = (phase_code - 1) & 255;

      // Edge 8, loop filter, adaptation and window stamp
      stage_valid[8] = stage_valid[7];
      stage_cycle[8] = stage_cycle[7];
      stage_time[8] = stage_time[7];
      s8_pd = (s7_timing_error > 0) ? 1 : ((s7_timing_error < 0) ? -1 : 0);
      if (stage_valid[7]) begin
        if (!loop_frozen)
          integ = saturate(integ + s8_pd * (1 << ki), 20);
        if (!ffe_frozen) begin
          for (int k = 0; k < taps_count; k++) begin
            if (k != cursor && k != cursor - 1)
              acc_tap[k] = saturate(acc_tap[k] - (s7_tap_sum[k] << mu), 16);
          end
        end
        if (!h1_frozen)
          acc_h1 = saturate(acc_h1 + (s7_h1_sum << mu), 16);
        if (!level_frozen) begin
          acc_inner = saturate(acc_inner + (s7_inner_sum << mu), 16);
          acc_outer = saturate(acc_outer + (s7_outer_sum << mu), 16);
          // A level under 1 is held at exactly 1, with the accumulator's low bits cleared
          if (acc_inner < 256)
            acc_inner = 256;
          if (acc_outer < 256)
            acc_outer = 256;
        end
        labels.push_back(s7_label);
        capture_cycle.push_back(stage_cycle[7]);
        capture_time.push_back(stage_time[7]);
        stamp_cycle.push_back(cycle);
        stamp_time.push_back(now);
        word_index++;
      end

      // Edge 7, timing error, errors, sign sums and the labeled word
      stage_valid[7] = stage_valid[6];
      stage_cycle[7] = stage_cycle[6];
      stage_time[7] = stage_time[6];
      s7_timing_error = 0;
      s7_h1_sum = 0;
      s7_inner_sum = 0;
      s7_outer_sum = 0;
      foreach (s7_tap_sum[k])
        s7_tap_sum[k] = 0;
      for (int i = 0; i < 4; i++) begin
        int z;
        int a;
        int z_before;
        int a_before;
        int error_sign;
        z = s6_z[i];
        a = s6_a[i];
        z_before = (i == 0) ? ted_z : s6_z[i - 1];
        a_before = (i == 0) ? ted_a : s6_a[i - 1];
        s7_timing_error += z * symbol_value(a_before) - z_before * symbol_value(a);
        error_sign = sign_of(z - level_of(a, inner, outer));
        for (int k = 0; k < taps_count; k++)
          s7_tap_sum[k] += error_sign * sign_of(stage_window[6][window_base + i - k]);
        s7_h1_sum += error_sign * sign_of(symbol_value(s6_prev[i]));
        if (a == 1 || a == 2)
          s7_inner_sum += error_sign * sign_of(symbol_value(a));
        else
          s7_outer_sum += error_sign * sign_of(symbol_value(a));
      end
      for (int q = 0; q < 4; q++) begin
        int i;
        i = (q + cursor) % 4;
        s7_label[12 * q +: 12] = {s6_prev[i][1:0], s6_a[i][1:0], 8'(saturate(s6_z[i], 8))};
      end
      if (stage_valid[6]) begin
        ted_z = s6_z[3];
        ted_a = s6_a[3];
      end

      // Edge 6, decision chain
      stage_valid[6] = stage_valid[5];
      stage_cycle[6] = stage_cycle[5];
      stage_time[6] = stage_time[5];
      stage_window[6] = stage_window[5];
      for (int i = 0; i < 4; i++) begin
        int earlier;
        earlier = (i == 0) ? dfe_last : s6_a[i - 1];
        s6_prev[i] = earlier;
        s6_z[i] = s5_z[i][earlier];
        s6_a[i] = s5_a[i][earlier];
      end
      if (stage_valid[5])
        dfe_last = s6_a[3];

      // Edge 5, DFE candidates and their slices
      stage_valid[5] = stage_valid[4];
      stage_cycle[5] = stage_cycle[4];
      stage_time[5] = stage_time[4];
      stage_window[5] = stage_window[4];
      for (int i = 0; i < 4; i++) begin
        for (int code = 0; code < 4; code++) begin
          s5_z[i][code] = saturate(stage_f[4][i] - h1 * symbol_value(code), 10);
          s5_a[i][code] = slice(s5_z[i][code], threshold);
        end
      end

      // Edges 3 and 4, FFE sums and rounding
      for (int s = 4; s >= 3; s--) begin
        stage_valid[s] = stage_valid[s - 1];
        stage_cycle[s] = stage_cycle[s - 1];
        stage_time[s] = stage_time[s - 1];
        stage_f[s] = stage_f[s - 1];
        stage_window[s] = stage_window[s - 1];
      end

      // Edge 2, FFE products with the taps of this cycle
      stage_valid[2] = stage_valid[1];
      stage_cycle[2] = stage_cycle[1];
      stage_time[2] = stage_time[1];
      for (int t = 0; t < window_base; t++)
        stage_window[2][t] = ffe_history[window_base - 1 - t];
      for (int i = 0; i < 4; i++)
        stage_window[2][window_base + i] = s1_y[i];
      for (int i = 0; i < 4; i++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < taps_count; k++)
          sum += tap[k] * stage_window[2][window_base + i - k];
        stage_f[2][i] = saturate((sum + 32) >>> 6, 10);
      end
      if (stage_valid[1]) begin
        for (int t = 7; t >= 4; t--)
          ffe_history[t] = ffe_history[t - 4];
        for (int i = 0; i < 4; i++)
          ffe_history[i] = s1_y[3 - i];
      end

      // Edge 1, CTLE
      stage_valid[1] = stage_valid[0];
      stage_cycle[1] = stage_cycle[0];
      stage_time[1] = stage_time[0];
      for (int i = 0; i < 4; i++) begin
        int earlier;
        earlier = (i == 0) ? ctle_last : s0_x[i - 1];
        s1_y[i] = saturate(s0_x[i] + ((ctle_gain * (s0_x[i] - earlier)) >>> 3), 10);
      end
      if (stage_valid[0])
        ctle_last = s0_x[3];

      // Edge 0, capture
      stage_valid[0] = adc_valid;
      stage_cycle[0] = cycle;
      stage_time[0] = now;
      for (int i = 0; i < 4; i++)
        s0_x[i] = byte_signed(int'(adc_data[8 * i +: 8]));
    endfunction

    // Register view
    function int read_register(int index);
      case (index)
        REG_CTLE_GAIN: return ctle_gain;
        REG_FFE_CURSOR: return cursor;
        REG_ADAPT: return adapt;
        REG_LOOP_GAIN: return loop_gain;
        REG_DFE_H1: return (acc_h1 >>> 8) & 8'hFF;
        REG_LEVEL_INNER: return (acc_inner >>> 8) & 8'hFF;
        REG_LEVEL_OUTER: return (acc_outer >>> 8) & 8'hFF;
        REG_PHASE: return phase_code;
        REG_WORD_INDEX: return word_index;
        default: begin
          if (index >= REG_FFE_TAP0 && index < REG_FFE_TAP0 + taps_count)
            return (acc_tap[index - REG_FFE_TAP0] >>> 8) & 8'hFF;
          return 0;
        end
      endcase
    endfunction

    // Register bits the model defines
    function int register_mask(int index);
      case (index)
        REG_CTLE_GAIN: return 32'h7;
        REG_FFE_CURSOR: return 32'h7;
        REG_ADAPT: return 32'hFF;
        REG_LOOP_GAIN: return 32'hF0F;
        REG_DFE_H1: return 32'hFF;
        REG_LEVEL_INNER: return 32'hFF;
        REG_LEVEL_OUTER: return 32'hFF;
        REG_PHASE: return 32'hFF;
        REG_WORD_INDEX: return 32'hFFFF_FFFF;
        REG_WINDOW_FIRST: return 0;
        REG_WINDOW_LAST: return 0;
        REG_LANE_STATUS: return 0;
        default: begin
          if (index >= REG_FFE_TAP0 && index < REG_FFE_TAP0 + taps_count)
            return 32'hFF;
          if (index > REG_LANE_STATUS)
            return 32'hFFFF_FFFF;
          return 0;
        end
      endcase
    endfunction

    // Write range checks
    function bit write_accepted(int index, int value);
      case (index)
        REG_CTLE_GAIN: return 1;
        REG_FFE_CURSOR: return (value & 7) <= taps_count - 1;
        REG_ADAPT: return ((value >> 4) & 15) <= 7;
        REG_LOOP_GAIN: return 1;
        REG_DFE_H1: return 1;
        REG_LEVEL_INNER, REG_LEVEL_OUTER: return (value & 8'hFF) >= 1 && (value & 8'hFF) <= 127;
        REG_PHASE, REG_WORD_INDEX, REG_WINDOW_FIRST, REG_WINDOW_LAST, REG_LANE_STATUS: return 0;
        default: begin
          if (index >= REG_FFE_TAP0 && index < REG_FFE_TAP0 + 7)
            return index - REG_FFE_TAP0 < taps_count;
          return 1;
        end
      endcase
    endfunction

    // Accepted writes
    function void write_register(int index, int value);
      if (!write_accepted(index, value))
        return;
      case (index)
        REG_CTLE_GAIN: ctle_gain = value & 7;
        REG_FFE_CURSOR: cursor = value & 7;
        REG_ADAPT: adapt = value & 8'hFF;
        REG_LOOP_GAIN: loop_gain = value & 12'hF0F;
        REG_DFE_H1: acc_h1 = byte_signed(value) * 256;
        REG_LEVEL_INNER: acc_inner = (value & 8'hFF) * 256;
        REG_LEVEL_OUTER: acc_outer = (value & 8'hFF) * 256;
        default: begin
          if (index >= REG_FFE_TAP0 && index < REG_FFE_TAP0 + taps_count)
            acc_tap[index - REG_FFE_TAP0] = byte_signed(value) * 256;
        end
      endcase
    endfunction
  endclass

endpackage
