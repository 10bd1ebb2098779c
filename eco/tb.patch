--- a/design.json
+++ b/design.json
@@ -109,7 +109,9 @@
       "+test=window",
       "+test=control",
       "+test=saturation",
-      "+test=reset_timing"
+      "+test=reset_timing",
+      "+test=saturation_flags",
+      "+test=late_words"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/hist_model_pkg.sv
+++ b/tb/hist_model_pkg.sv
@@ -3,6 +3,7 @@
 
   class hist_model;
     bit [31:0] counter[4][4][256];
+    bit [15:0] saturated;
     int width_shift;
     int center[4];
 
@@ -14,6 +15,11 @@
     function void clear();
       foreach (counter[lane, bank, c])
         counter[lane][bank][c] = 0;
+      saturated = 0;
+    endfunction
+
+    function void clear_flags();
+      saturated = 0;
     endfunction
 
     function void set_binning(int shift, bit [31:0] centers);
@@ -42,6 +48,8 @@
         c = address(word[12 * bank +: 12]);
         if (counter[lane][bank][c] != 32'hFFFF_FFFF)
           counter[lane][bank][c]++;
+        else
+          saturated[4 * lane + bank] = 1;
       end
     endfunction
 
--- a/tb/travertine_eye_tb.sv
+++ b/tb/travertine_eye_tb.sv
@@ -165,6 +165,7 @@
   int          reset_delay[4];
   bit          pattern_mode[4];
   bit [31:0]   pattern_words[4][$];
+  bit          clock_held[4];
 
   // Register mirror of the cfg_clk side
   int          window_length;
@@ -294,6 +295,12 @@
       // The edge times are kept exact here and only rounded by each delay, so that the
       // 1 ps time step never changes a lane's frequency.
       forever begin
+        // A held clock stays low and rises again as soon as it is let go
+        if (clock_held[n]) begin
+          wait (!clock_held[n]);
+          if (next_rise < $realtime)
+            next_rise = $realtime;
+        end
         #(next_rise - $realtime);
         rise = next_rise;
         lane_clk[n] = 1;
@@ -612,6 +619,23 @@
       fail($sformatf("STATUS read answered %0d", response));
   endtask
 
+  // Saturation flags, bit 4N + q of STATUS[31:16] for lane N, bank q
+  function automatic bit [15:0] flag_of(int lane, int bank);
+    return 16'(1) << (4 * lane + bank);
+  endfunction
+
+  function automatic void check_flags(int status, string what);
+    if (status[31:16] != histogram.saturated)
+      fail($sformatf("%s: STATUS 0x%08h, model flags 0x%04h", what, status, histogram.saturated));
+  endfunction
+
+  task automatic expect_flags(bit [15:0] expected, string what);
+    int status;
+    read_status(status);
+    if (status[31:16] != expected)
+      fail($sformatf("%s: STATUS 0x%08h, flags 0x%04h expected", what, status, expected));
+  endtask
+
   // Global register writes
   task automatic set_window_length(int length);
     expect_write(ADDR_WINDOW_LENGTH, length, RESP_OKAY, "WINDOW_LENGTH");
@@ -795,6 +819,8 @@
     histogram.set_binning(bin_shift, bin_center);
     if (!keep)
       histogram.clear();
+    else
+      histogram.clear_flags();
     keep_counts = keep;
     if (use_pin) begin
       expect_write(ADDR_CONTROL, keep ? 2 : 0, RESP_OKAY, "CONTROL keep_counts");
@@ -974,6 +1000,7 @@
 
   // Checks after a run
   task automatic check_run(bit all_counters, bit [3:0] expect_window, bit [3:0] lanes_checked);
+    int status;
     for (int lane = 0; lane < 4; lane++) begin
       if (lane_rst_n[lane])
         account_lane(lane, expect_window[lane]);
@@ -983,6 +1010,8 @@
     for (int lane = 0; lane < 4; lane++)
       check_window_span(lane);
     check_counters(all_counters, lanes_checked);
+    read_status(status);
+    check_flags(status, "after the run");
   endtask
 
   // Lane rates, models and channels
@@ -1031,7 +1060,7 @@
     expect_read(ADDR_BIN_SHIFT, 2, 32'h7, "BIN_SHIFT");
     expect_read(ADDR_BIN_CENTER, 32'h6020_E0A0, 32'hFFFF_FFFF, "BIN_CENTER");
     read_status(status);
-    if ((status & 32'hFF3F) != 0)
+    if ((status & 32'hFFFF_FF3F) != 0)
       fail($sformatf("STATUS 0x%08h after reset", status));
     for (int lane = 0; lane < 4; lane++) begin
       for (int index = 0; index <= REG_LANE_STATUS; index++)
@@ -1081,6 +1110,7 @@
 
     group_begin();
     read_status(status);
+    check_flags(status, "workload");
     counted = 0;
     driven = 0;
     cycles = 0;
@@ -1149,6 +1179,7 @@
 
     group_begin();
     read_status(status);
+    check_flags(status, "ppm");
     peak = 0;
     for (int lane = 0; lane < 4; lane++) begin
       $display("NOTE lane %0d peak write-side fill %0d", lane, peak_fill[lane]);
@@ -1297,6 +1328,8 @@
         read_status(status);
         if (!status[5])
           fail($sformatf("STATUS.core_in_reset clear during core reset: 0x%08h", status));
+        if (status[31:16] != 0)
+          fail($sformatf("saturation flags during core reset: 0x%08h", status));
         core_cycles(20);
         stop = 1;
       end
@@ -2324,6 +2357,419 @@
     report_phase();
   endtask
 
+  // Two sample values of symbol 2, whose counters share one memory word
+  localparam int HIT_VALUE = 40;
+  localparam int MISS_VALUE = 44;
+
+  function automatic bit [31:0] steered_word(bit [3:0] hits);
+    bit [31:0] word;
+    for (int q = 0; q < 4; q++)
+      word[8 * q +: 8] = hits[q] ? 8'(HIT_VALUE) : 8'(MISS_VALUE);
+    return word;
+  endfunction
+
+  function automatic int steered_counter(int value);
+    return histogram.address({2'd2, 2'd2, 8'(value)});
+  endfunction
+
+  // Cursor 0 with a plain equalizer, so that bank q counts ADC position q as sampled. One word
+  // outside any window leaves symbol 2 before every later sample.
+  task automatic setup_steered(int lane);
+    set_cursor(lane, 0);
+    pattern_mode[lane] = 1;
+    traffic_on[lane] = 1;
+    drive_words(lane, steered_word(4'h0), 1);
+    wait_words(lane);
+  endtask
+
+  // Injected words counted, with the drain's margin
+  task automatic settle();
+    for (int lane = 0; lane < 4; lane++)
+      wait_words(lane);
+    core_cycles(40);
+  endtask
+
+  task automatic preset_banks(bit [15:0] banks, int c, bit [31:0] value);
+    for (int bank = 0; bank < 16; bank++) begin
+      if (!banks[bank])
+        continue;
+      expect_write(counter_address(bank / 4, bank % 4, c), value, RESP_OKAY, "counter preset");
+      histogram.preset(bank / 4, bank % 4, c, value);
+    end
+  endtask
+
+  task automatic wait_status_bit(int index, output int status);
+    int tries;
+    tries = 0;
+    do begin
+      read_status(status);
+      tries++;
+    end while (!status[index] && tries < 400);
+    if (!status[index])
+      fail($sformatf("STATUS bit %0d never seen, STATUS 0x%08h", index, status));
+  endtask
+
+  // Saturation flags from presets, refused counts, arms and a core reset
+  task automatic test_saturation_flags();
+    bit finished;
+    bit [15:0] pushed;
+    bit [15:0] full;
+    bit [15:0] untouched;
+    bit [15:0] hits;
+    int c_hit;
+    int status;
+    setup_lanes(0.0, 120.0, -120.0, 250.0);
+    for (int n = 0; n < 4; n++) begin
+      traffic_on[n] = 0;
+      pattern_mode[n] = 1;
+    end
+    power_on();
+    for (int lane = 0; lane < 4; lane++)
+      setup_steered(lane);
+    c_hit = steered_counter(HIT_VALUE);
+
+    // Pushed banks start at 0xFFFFFFFE, full and untouched ones at 0xFFFFFFFF. Lane 0 bank 2 and
+    // lane 2 bank 1 count from 0.
+    pushed = flag_of(0, 1) | flag_of(1, 3) | flag_of(3, 0);
+    full = flag_of(2, 2) | flag_of(3, 3);
+    untouched = flag_of(0, 0) | flag_of(1, 1) | flag_of(2, 0);
+    hits = pushed | full | flag_of(0, 2) | flag_of(2, 1);
+
+    group_begin();
+    $display("CASE presets to 0xFFFFFFFE and 0xFFFFFFFF and counter reads set no flag");
+    preset_banks(pushed, c_hit, 32'hFFFF_FFFE);
+    preset_banks(full | untouched, c_hit, 32'hFFFF_FFFF);
+    expect_flags(0, "after presets");
+    for (int bank = 0; bank < 16; bank++)
+      expect_read(counter_address(bank / 4, bank % 4, c_hit), histogram.counter[bank / 4][bank % 4][c_hit],
+                  32'hFFFF_FFFF, "preset read-back");
+    expect_flags(0, "after counter reads");
+    group_end("presets set no flag");
+
+    group_begin();
+    $display("CASE counts past 0xFFFFFFFF, STATUS read in the window and after done");
+    set_window_length(4000);
+    fork
+      run_window(0, 1, finished);
+      begin
+        wait_status_bit(3, status);
+        if (status[31:16] != 0)
+          fail($sformatf("flags at the start of the run: STATUS 0x%08h", status));
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word(hits[4 * lane +: 4]), 1);
+        settle();
+        expect_flags(full, "one count each, pushed counters at 0xFFFFFFFF");
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word(hits[4 * lane +: 4]), 1);
+        settle();
+        expect_flags(pushed | full, "two counts each");
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word(hits[4 * lane +: 4]), 3);
+        settle();
+        expect_flags(pushed | full, "five counts each");
+        expect_write(ADDR_STATUS, 32'h0000_FFFF, RESP_OKAY, "STATUS write");
+        expect_flags(pushed | full, "after a STATUS write");
+      end
+    join
+    check_run(0, 4'hF, 4'hF);
+    expect_flags(pushed | full, "after done");
+    for (int bank = 0; bank < 16; bank++)
+      if (pushed[bank] || full[bank] || untouched[bank])
+        expect_read(counter_address(bank / 4, bank % 4, c_hit), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated counter");
+    expect_read(counter_address(0, 2, c_hit), 5, 32'hFFFF_FFFF, "counter of five");
+    expect_flags(pushed | full, "after counter reads");
+    preset_banks(pushed, c_hit, 0);
+    preset_banks(flag_of(2, 2), c_hit, 32'hFFFF_FFFF);
+    expect_flags(pushed | full, "after presets");
+    group_end("flags from refused counts");
+
+    group_begin();
+    $display("CASE an arm with keep_counts clears the flags as its run starts");
+    preset_banks(16'hFFFF, c_hit, 32'hFFFF_FFFF);
+    set_window_length(3000);
+    fork
+      run_window(1, 1, finished);
+      begin
+        wait_status_bit(3, status);
+        if (status[31:16] != 0)
+          fail($sformatf("flags early in a run with keep_counts: STATUS 0x%08h", status));
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word(4'hF), 2);
+        settle();
+        expect_flags(16'hFFFF, "every bank refused a count");
+      end
+    join
+    check_run(0, 4'hF, 4'hF);
+    expect_flags(16'hFFFF, "after done");
+    group_end("arm with keep_counts clears flags");
+
+    group_begin();
+    $display("CASE an arm without keep_counts clears the flags as its clear pass starts");
+    set_window_length(200);
+    fork
+      run_window(0, 0, finished);
+      begin
+        wait_status_bit(2, status);
+        if (status[31:16] != 0)
+          fail($sformatf("flags in the clear pass: STATUS 0x%08h", status));
+        wait_status_bit(3, status);
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word(4'h0), 1);
+        settle();
+        expect_flags(0, "counts below saturation after the clear");
+      end
+    join
+    check_run(0, 4'hF, 4'hF);
+    group_end("arm without keep_counts clears flags");
+
+    group_begin();
+    $display("CASE a core reset in a run clears the flags, which stay clear while it lasts");
+    preset_banks(16'hFFFF, c_hit, 32'hFFFF_FFFF);
+    set_window_length(6000);
+    histogram.clear_flags();
+    expect_write(ADDR_CONTROL, 3, RESP_OKAY, "CONTROL arm with keep_counts");
+    keep_counts = 1;
+    wait_status_bit(3, status);
+    for (int lane = 0; lane < 4; lane++)
+      drive_words(lane, steered_word(4'hF), 2);
+    settle();
+    read_status(status);
+    if (status[31:16] != 16'hFFFF || !status[3])
+      fail($sformatf("STATUS 0x%08h before the core reset, expected every flag in an open window", status));
+    for (int lane = 0; lane < 4; lane++)
+      drive_words(lane, steered_word(4'hF), 24);
+    core_cycles(14);
+    #0.2;
+    core_rst_n = 0;
+    core_cycles(6);
+    for (int i = 0; i < 4; i++) begin
+      read_status(status);
+      if (!status[5] || status[31:16] != 0)
+        fail($sformatf("STATUS 0x%08h during the core reset", status));
+      core_cycles(4);
+    end
+    @(posedge cfg_clk);
+    #0.3;
+    core_rst_n = 1;
+    histogram.clear();
+    expect_flags(0, "in the first cycle after the core reset");
+    wait_idle(3000);
+    expect_flags(0, "after the clear that follows the core reset");
+    for (int bank = 0; bank < 16; bank++)
+      expect_read(counter_address(bank / 4, bank % 4, c_hit), 0, 32'hFFFF_FFFF, "counter after the core reset");
+    group_end("core reset clears flags");
+
+    group_begin();
+    $display("CASE one preset of 0xFFFFFFFF sets its flag at the first count of the next run");
+    for (int lane = 0; lane < 4; lane++)
+      wait_words(lane);
+    preset_banks(flag_of(1, 2), c_hit, 32'hFFFF_FFFF);
+    set_window_length(400);
+    fork
+      run_window(0, 1, finished);
+      begin
+        wait_status_bit(3, status);
+        for (int lane = 0; lane < 4; lane++)
+          drive_words(lane, steered_word((lane == 1) ? 4'b0100 : 4'b0000), 1);
+        settle();
+        expect_flags(flag_of(1, 2), "one refused count in lane 1 bank 2");
+      end
+    join
+    check_run(0, 4'hF, 4'hF);
+    group_end("flag after the core reset");
+  endtask
+
+  // Lane edges after the clock is let go at which the first and the last late word are written into
+  // the buffer, one entry for each lane and count of late words
+  int          late_edge_first[4][3];
+  int          late_edge_last[4][3];
+
+  // First run of a late-word case. The lane's clock stops once its last word is stamped (late 1) or
+  // one edge sooner, and stays stopped after done.
+  task automatic stop_late_words(int lane, int late);
+    int waited;
+    expect_write(ADDR_CONTROL, 3, RESP_OKAY, "CONTROL arm with keep_counts");
+    core_cycles(12);
+    drive_words(lane, steered_word(4'hF), 3 + late);
+    while (pattern_words[lane].size() != 0)
+      @(posedge lane_clk[lane]);
+    repeat (9 - late) @(posedge lane_clk[lane]);
+    clock_held[lane] = 1;
+    waited = 0;
+    while (sample_done && waited < 64) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    while (!sample_done && waited < window_length + 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!sample_done)
+      fail("first run did not end");
+  endtask
+
+  // Counters of the stopped lane are preset to 0 while idle and the clock is let go one edge at a
+  // time. The count read back after each edge gives the edge that writes each late word into the
+  // buffer, because a word in the buffer reaches the banks without another lane edge.
+  task automatic find_late_edges(int lane, int late);
+    int c_hit;
+    int data;
+    int response;
+    int edges;
+    int counted;
+    c_hit = steered_counter(HIT_VALUE);
+    $display("CASE lane %0d, %0d late word%s: lane edges that write them into the buffer", lane, late,
+             (late > 1) ? "s" : "");
+    for (int bank = 0; bank < 4; bank++)
+      expect_write(counter_address(lane, bank, c_hit), 32'hFFFF_FFFF, RESP_OKAY, "counter preset");
+    stop_late_words(lane, late);
+    for (int bank = 0; bank < 4; bank++)
+      expect_write(counter_address(lane, bank, c_hit), 0, RESP_OKAY, "counter preset");
+    late_edge_first[lane][late] = 0;
+    late_edge_last[lane][late] = 0;
+    edges = 0;
+    counted = 0;
+    while (counted < late && edges < 24) begin
+      @(posedge core_clk);
+      #0.3;
+      clock_held[lane] = 0;
+      @(posedge lane_clk[lane]);
+      clock_held[lane] = 1;
+      edges++;
+      core_cycles(24);
+      axi_read(counter_address(lane, 0, c_hit), data, response);
+      if (response != RESP_OKAY)
+        fail($sformatf("lane %0d: counter read answered %0d", lane, response));
+      for (int word = counted; word < data && word < late; word++) begin
+        if (word == 0)
+          late_edge_first[lane][late] = edges;
+        late_edge_last[lane][late] = edges;
+      end
+      counted = data;
+    end
+    if (counted != late)
+      fail($sformatf("lane %0d: %0d of %0d late words counted after %0d lane edges", lane, counted, late, edges));
+    if (late_edge_last[lane][late] - late_edge_first[lane][late] != late - 1)
+      fail($sformatf("lane %0d: late words written at lane edges %0d to %0d, %0d back to back expected", lane,
+                     late_edge_first[lane][late], late_edge_last[lane][late], late));
+    for (int bank = 1; bank < 4; bank++)
+      expect_read(counter_address(lane, bank, c_hit), late, 32'hFFFF_FFFF, "late words counted while idle");
+    $display("NOTE lane %0d: late words written into the buffer at lane edges %0d to %0d after the release",
+             lane, late_edge_first[lane][late], late_edge_last[lane][late]);
+    clock_held[lane] = 0;
+    wait_words(lane);
+  endtask
+
+  // Late words of a lane whose clock stopped in the window meet the next run's start. The clock is
+  // let go 0.3 ns after a core edge and rises at once, so the bench knows the core edge E before the
+  // lane edge that writes the first late word. Two synchronizer flops take the write pointer at E+1
+  // and E+2, the word is read out of the buffer at K = E+3 and refused into the bank's write register
+  // at K+5 (K+6 for lane 3, behind its band register), so the arm pin is timed from E.
+  task automatic late_word_case(int lane, int late, int offset, bit keep, bit expect_set);
+    bit [15:0] lane_flags;
+    int c_hit;
+    int status;
+    longint before_write;
+    longint refused;
+    longint start;
+    int waited;
+    c_hit = steered_counter(HIT_VALUE);
+    lane_flags = 16'hF << (4 * lane);
+    $display("CASE lane %0d, %0d late word%s, run start %s%0d from the first refusal, keep_counts %0d: flags %s", lane,
+             late, (late > 1) ? "s" : "", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, keep,
+             expect_set ? "set" : "clear");
+    if (late_edge_first[lane][late] == 0) begin
+      fail($sformatf("bench: lane %0d has no buffer edge for %0d late words", lane, late));
+      return;
+    end
+    for (int bank = 0; bank < 4; bank++)
+      expect_write(counter_address(lane, bank, c_hit), 32'hFFFF_FFFF, RESP_OKAY, "counter preset");
+    stop_late_words(lane, late);
+    expect_flags(lane_flags, "first run, counts before the clock stopped");
+
+    // Second run, armed by the pin at the cycle that the case names
+    expect_write(ADDR_CONTROL, keep ? 2 : 0, RESP_OKAY, "keep_counts");
+    @(posedge core_clk);
+    #0.3;
+    clock_held[lane] = 0;
+    repeat (late_edge_first[lane][late]) @(posedge lane_clk[lane]);
+    before_write = core_cycle;
+    refused = before_write + 3 + ((lane == 3) ? 6 : 5);
+    start = refused + offset;
+    if (core_cycle >= start - 1)
+      fail("bench: the arm cannot be timed");
+    while (core_cycle < start - 1)
+      @(posedge core_clk);
+    #0.1;
+    if (!done)
+      fail("done low before the arm");
+    arm = 1;
+    @(posedge core_clk);
+    #0.1;
+    arm = 0;
+    if (done || core_cycle != start)
+      fail($sformatf("run did not start at edge %0d", start));
+    $display("NOTE lane %0d: first late word written after edge %0d, refused at edge %0d, run started at edge %0d",
+             lane, before_write, refused, start);
+
+    core_cycles(8);
+    read_status(status);
+    if (status[31:16] != (expect_set ? lane_flags : 16'h0) || !status[keep ? 3 : 2])
+      fail($sformatf("early in the second run: STATUS 0x%08h, flags 0x%04h expected", status,
+                     expect_set ? lane_flags : 16'h0));
+    waited = 0;
+    while (!sample_done && waited < window_length + 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!sample_done)
+      fail("second run did not end");
+    expect_flags(expect_set ? lane_flags : 16'h0, "after the second run");
+    for (int bank = 0; bank < 4; bank++)
+      expect_read(counter_address(lane, bank, c_hit), keep ? 32'hFFFF_FFFF : 0, 32'hFFFF_FFFF,
+                  "counter after the second run");
+  endtask
+
+  // Refused counts that meet the start of a run
+  task automatic test_late_words();
+    setup_lanes(0.0, 0.0, 0.0, 0.0);
+    for (int n = 0; n < 4; n++) begin
+      traffic_on[n] = 0;
+      pattern_mode[n] = 1;
+    end
+    power_on();
+    setup_steered(1);
+    setup_steered(3);
+    set_window_length(300);
+
+    group_begin();
+    find_late_edges(1, 1);
+    find_late_edges(1, 2);
+    find_late_edges(3, 1);
+    find_late_edges(3, 2);
+    group_end("late words, buffer write edges");
+
+    group_begin();
+    late_word_case(1, 1, 1, 1, 0);
+    late_word_case(1, 1, 0, 1, 0);
+    late_word_case(1, 1, -1, 1, 1);
+    late_word_case(1, 2, 0, 1, 1);
+    late_word_case(1, 2, 1, 1, 0);
+    group_end("late words, arm with keep_counts");
+
+    group_begin();
+    late_word_case(1, 1, 0, 0, 0);
+    late_word_case(1, 1, -1, 0, 1);
+    late_word_case(1, 2, 0, 0, 1);
+    group_end("late words, arm without keep_counts");
+
+    group_begin();
+    late_word_case(3, 1, 0, 1, 0);
+    late_word_case(3, 1, -1, 1, 1);
+    late_word_case(3, 2, 0, 0, 1);
+    group_end("late words of lane 3");
+  endtask
+
   // Test selection
   initial begin
     real period;
@@ -2352,6 +2798,7 @@
       window_counted[n] = 0;
       reset_delay[n] = 0;
       pattern_mode[n] = 0;
+      clock_held[n] = 0;
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2401,6 +2848,14 @@
         watchdog_ns = 400000.0;
         test_reset_timing();
       end
+      "saturation_flags": begin
+        watchdog_ns = 400000.0;
+        test_saturation_flags();
+      end
+      "late_words": begin
+        watchdog_ns = 400000.0;
+        test_late_words();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
