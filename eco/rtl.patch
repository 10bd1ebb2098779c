diff -u a/rtl/top/arm_unit.sv b/rtl/top/arm_unit.sv
--- a/rtl/top/arm_unit.sv
+++ b/rtl/top/arm_unit.sv
@@ -25,6 +25,7 @@
   output logic [6:0]  clear_word,
   output logic        window_open,
   output logic        done,
+  output logic        run_start,
 
   output logic        busy,
   output logic        clearing,
@@ -164,6 +165,7 @@
     end
   end
 
+  assign run_start   = start;
   assign clear_valid = clear_active;
   assign clear_word  = clear_index;
 
diff -u a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -45,6 +45,7 @@
   input  logic              run_draining,
   input  logic [3:0]        lane_in_reset,
   input  logic [3:0]        lane_overflow,
+  input  logic [15:0]       saturated,
 
   output logic [3:0]        lane_req,
   output logic              lane_write,
@@ -140,10 +141,14 @@
     status_value[5]     = core_in_reset;
     status_value[11:8]  = lane_in_reset;
     status_value[15:12] = lane_overflow;
+    status_value[31:16] = saturated;
 
-    // The run flags mean nothing while the arm unit is held in reset
+    // The run flags mean nothing while the arm unit is held in reset. The
+    // banks clear their saturation flags only at the core_clk edge after the
+    // reset rises, so those are masked too.
     if (core_in_reset) begin
-      status_value[4:0] = '0;
+      status_value[4:0]   = '0;
+      status_value[31:16] = '0;
     end
   end
 
diff -u a/rtl/top/hist_bank.sv b/rtl/top/hist_bank.sv
--- a/rtl/top/hist_bank.sv
+++ b/rtl/top/hist_bank.sv
@@ -34,7 +34,11 @@
   // next preset may follow 3 cycles later at the earliest
   input  logic        preset_valid,
   input  logic [7:0]  preset_addr,
-  input  logic [31:0] preset_data
+  input  logic [31:0] preset_data,
+
+  // Saturation flag, cleared when a run starts
+  input  logic        run_start,
+  output logic        saturated
 );
 
   typedef enum logic [1:0] {
@@ -248,6 +252,22 @@
     s6_word      <= s5_word;
   end
 
+  // Saturation flag
+  // The refusal is registered first to keep the flag's logic off the increment
+  // loop. A run start also drops a refusal made in its own cycle, because that
+  // count belongs to the run that has ended.
+  logic count_refused;
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      count_refused <= 1'b0;
+      saturated     <= 1'b0;
+    end else begin
+      count_refused <= s3_valid && s3_op == OP_UPDATE && &current_count;
+      saturated     <= saturated || count_refused;
+    end
+  end
+
   // Counter read result, from the write register that a read passes unwritten
   always_ff @(posedge clk) begin
     if (rst) begin
diff -u a/rtl/top/travertine_eye.sv b/rtl/top/travertine_eye.sv
--- a/rtl/top/travertine_eye.sv
+++ b/rtl/top/travertine_eye.sv
@@ -245,6 +245,8 @@
   logic        run_window;
   logic        run_draining;
   logic        readout_active;
+  logic        run_start;
+  logic [15:0] bank_saturated;
   logic        clear_valid;
   logic [6:0]  clear_word;
   logic        counter_req;
@@ -291,6 +293,7 @@
     .run_draining  (run_draining),
     .lane_in_reset (lane_in_reset),
     .lane_overflow (lane_overflow),
+    .saturated     (bank_saturated),
     .lane_req      (lane_req),
     .lane_write    (lane_write),
     .lane_addr     (lane_addr),
@@ -322,6 +325,7 @@
     .clear_word     (clear_word),
     .window_open    (window_open),
     .done           (done),
+    .run_start      (run_start),
     .busy           (run_busy),
     .clearing       (run_clearing),
     .window         (run_window),
@@ -387,7 +391,9 @@
     .rd_data      (bank_rd_data[0]),
     .preset_valid (bank_preset_valid[0]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[0])
   );
 
   hist_bin u_bin_lane0_pos1 (
@@ -414,7 +420,9 @@
     .rd_data      (bank_rd_data[1]),
     .preset_valid (bank_preset_valid[1]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[1])
   );
 
   hist_bin u_bin_lane0_pos2 (
@@ -441,7 +449,9 @@
     .rd_data      (bank_rd_data[2]),
     .preset_valid (bank_preset_valid[2]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[2])
   );
 
   hist_bin u_bin_lane0_pos3 (
@@ -468,7 +478,9 @@
     .rd_data      (bank_rd_data[3]),
     .preset_valid (bank_preset_valid[3]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[3])
   );
 
   hist_bin u_bin_lane1_pos0 (
@@ -495,7 +507,9 @@
     .rd_data      (bank_rd_data[4]),
     .preset_valid (bank_preset_valid[4]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[4])
   );
 
   hist_bin u_bin_lane1_pos1 (
@@ -522,7 +536,9 @@
     .rd_data      (bank_rd_data[5]),
     .preset_valid (bank_preset_valid[5]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[5])
   );
 
   hist_bin u_bin_lane1_pos2 (
@@ -549,7 +565,9 @@
     .rd_data      (bank_rd_data[6]),
     .preset_valid (bank_preset_valid[6]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[6])
   );
 
   hist_bin u_bin_lane1_pos3 (
@@ -576,7 +594,9 @@
     .rd_data      (bank_rd_data[7]),
     .preset_valid (bank_preset_valid[7]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[7])
   );
 
   hist_bin u_bin_lane2_pos0 (
@@ -603,7 +623,9 @@
     .rd_data      (bank_rd_data[8]),
     .preset_valid (bank_preset_valid[8]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[8])
   );
 
   hist_bin u_bin_lane2_pos1 (
@@ -630,7 +652,9 @@
     .rd_data      (bank_rd_data[9]),
     .preset_valid (bank_preset_valid[9]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[9])
   );
 
   hist_bin u_bin_lane2_pos2 (
@@ -657,7 +681,9 @@
     .rd_data      (bank_rd_data[10]),
     .preset_valid (bank_preset_valid[10]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[10])
   );
 
   hist_bin u_bin_lane2_pos3 (
@@ -684,7 +710,9 @@
     .rd_data      (bank_rd_data[11]),
     .preset_valid (bank_preset_valid[11]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[11])
   );
 
   hist_bin u_bin_lane3_pos0 (
@@ -711,7 +739,9 @@
     .rd_data      (bank_rd_data[12]),
     .preset_valid (bank_preset_valid[12]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[12])
   );
 
   hist_bin u_bin_lane3_pos1 (
@@ -738,7 +768,9 @@
     .rd_data      (bank_rd_data[13]),
     .preset_valid (bank_preset_valid[13]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[13])
   );
 
   hist_bin u_bin_lane3_pos2 (
@@ -765,7 +797,9 @@
     .rd_data      (bank_rd_data[14]),
     .preset_valid (bank_preset_valid[14]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[14])
   );
 
   hist_bin u_bin_lane3_pos3 (
@@ -792,7 +826,9 @@
     .rd_data      (bank_rd_data[15]),
     .preset_valid (bank_preset_valid[15]),
     .preset_addr  (bank_preset_addr),
-    .preset_data  (bank_preset_data)
+    .preset_data  (bank_preset_data),
+    .run_start    (run_start),
+    .saturated    (bank_saturated[15])
   );
 
 endmodule
