RF64 derivative: the top reads the memory wrapper built from two 64x64
register files in place of the 128x64 one, with the 64x64 macro model, and
nothing else changes. Applied to the copy after eco/tb.patch (eco/eco.mk).

--- a/design.json
+++ b/design.json
@@ -16,7 +16,7 @@
     "rtl/lane/lane_settings.sv",
     "rtl/lane/lane_elastic_buffer.sv",
     "rtl/lane/eye_lane.sv",
-    "rtl/top/sram_1r1w_128x64.sv",
+    "rtl/top/rf64/sram_1r1w_128x64.sv",
     "rtl/top/hist_bin.sv",
     "rtl/top/hist_bank.sv",
     "rtl/top/arm_unit.sv",
@@ -119,8 +119,8 @@
   ],
   "macros": [
     {
-      "name": "fakeregfile_128x64",
-      "model": "rtl/model/fakeregfile_128x64.sv"
+      "name": "fakeregfile_64x64",
+      "model": "rtl/model/fakeregfile_64x64.sv"
     },
     {
       "name": "eye_lane",
