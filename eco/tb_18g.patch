Speed grade 18G: the testbench with the grade's clock periods and the reset
lengths that the specification derives from them, and no other change.
Applied to the copy after eco/tb.patch (eco/eco.mk).

--- a/tb/travertine_eye_tb.sv
+++ b/tb/travertine_eye_tb.sv
@@ -9,15 +9,15 @@
   // Must equal the default of eye_lane. The register checks fail loudly if it does not.
   localparam int FFE_TAPS = 7;
 
-  localparam real LANE_PERIOD_NS = 0.94118;
-  localparam real CORE_PERIOD_NS = 0.88889;
+  localparam real LANE_PERIOD_NS = 0.88889;
+  localparam real CORE_PERIOD_NS = 0.83333;
   localparam real CFG_PERIOD_NS = 2.0 * CORE_PERIOD_NS;
   localparam real STEP_NS = LANE_PERIOD_NS / 256.0;
 
   // Minimum reset lengths, 8 cycles of the slowest clock that each reset reaches
-  parameter real LANE_RESET_NS = 8 * 0.94146;
-  parameter real CORE_RESET_NS = 8 * 1.77778;
-  parameter real CFG_RESET_NS = 8 * 1.77778;
+  parameter real LANE_RESET_NS = 8 * 0.88916;
+  parameter real CORE_RESET_NS = 8 * 1.66667;
+  parameter real CFG_RESET_NS = 8 * 1.66667;
 
   // Valid words wait this many lane cycles after a lane reset, because the model cannot know the
   // edge at which the lane's reset synchronizer lets go.
