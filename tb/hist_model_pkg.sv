// Reference model of the sixteen histogram banks
package hist_model_pkg;

  class hist_model;
    bit [31:0] counter[4][4][256];
    int width_shift;
    int center[4];

    function new();
      clear();
      set_binning(2, 32'h6020_E0A0);
    endfunction

    function void clear();
      foreach (counter[lane, bank, c])
        counter[lane][bank][c] = 0;
    endfunction

    function void set_binning(int shift, bit [31:0] centers);
      width_shift = shift & 7;
      for (int s = 0; s < 4; s++)
        center[s] = int'($signed(centers[8 * s +: 8]));
    endfunction

    function int address(bit [11:0] sample);
      int value;
      int symbol;
      int previous;
      int distance;
      int bin;
      value = int'($signed(sample[7:0]));
      symbol = sample[9:8];
      previous = sample[11:10];
      distance = (value - center[symbol]) >>> width_shift;
      bin = (distance < -8) ? -8 : ((distance > 7) ? 7 : distance);
      return previous * 64 + symbol * 16 + (bin & 15);
    endfunction

    function void count_word(int lane, bit [47:0] word);
      for (int bank = 0; bank < 4; bank++) begin
        int c;
        c = address(word[12 * bank +: 12]);
        if (counter[lane][bank][c] != 32'hFFFF_FFFF)
          counter[lane][bank][c]++;
      end
    endfunction

    function void preset(int lane, int bank, int c, bit [31:0] value);
      counter[lane][bank][c] = value;
    endfunction
  endclass

endpackage
