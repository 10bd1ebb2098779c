// PAM4 transmitter, channel and 8-bit ADC of one lane
package adc_channel_pkg;

  class adc_channel;
    real unit_interval;
    real start_time;
    real scale;
    real noise;
    int unsigned state;
    int symbols[$];
    longint first_symbol;

    // Pulse response at -1 to +4 UI from the main cursor, linear in between
    real pulse[6] = '{0.1, 1.0, 0.3, 0.1, 0.04, 0.0};

    function new(int unsigned seed, real interval, real phase);
      state = (seed == 0) ? 32'h1234_5678 : seed;
      unit_interval = interval;
      start_time = -16.0 * interval + phase;
      scale = 26.0;
      noise = 0.0;
      first_symbol = 0;
    endfunction

    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int symbol(longint k);
      int unsigned drawn;
      int position;
      while (first_symbol + symbols.size() <= k) begin
        drawn = next_random();
        symbols.push_back(int'(drawn >> 30));
      end
      while (first_symbol < k - 64) begin
        void'(symbols.pop_front());
        first_symbol++;
      end
      position = int'(k - first_symbol);
      return symbols[position];
    endfunction

    function real response(real offset);
      int index;
      real fraction;
      if (offset <= -1.0 || offset >= 4.0)
        return 0.0;
      index = $rtoi($floor(offset));
      fraction = offset - index;
      return pulse[index + 1] * (1.0 - fraction) + pulse[index + 2] * fraction;
    endfunction

    // Noise as the sum of four uniform draws, about one unit rms at noise 1
    function real draw_noise();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++)
        sum += real'(next_random() >> 8) / 16777216.0 - 0.5;
      return sum * 1.73 * noise;
    endfunction

    function int sample(real when);
      real position;
      real sum;
      longint newest;
      int code;
      position = (when - start_time) / unit_interval;
      newest = longint'($floor(position + 1.0));
      sum = 0.0;
      for (longint k = newest; k > newest - 6; k--) begin
        if (k >= 0)
          sum += response(position - real'(k)) * real'(2 * symbol(k) - 3);
      end
      sum = sum * scale;
      if (noise > 0.0)
        sum += draw_noise();
      code = $rtoi((sum >= 0.0) ? sum + 0.5 : sum - 0.5);
      if (code > 127)
        code = 127;
      if (code < -128)
        code = -128;
      return code;
    endfunction
  endclass

endpackage
