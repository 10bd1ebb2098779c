Speed grade 18G: the design descriptions' clock periods and targets at the
grade's clocks. Applied to the copy with eco/tb_18g.patch (eco/eco.mk).

--- a/design.json
+++ b/design.json
@@ -28,33 +28,33 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.88889,
-      "target_ns": 0.88889
+      "period_ns": 0.83333,
+      "target_ns": 0.83333
     },
     {
       "port": "cfg_clk",
-      "period_ns": 1.77778,
-      "target_ns": 1.77778
+      "period_ns": 1.66666,
+      "target_ns": 1.66666
     },
     {
       "port": "lane0_clk",
-      "period_ns": 0.94118,
-      "target_ns": 0.94118
+      "period_ns": 0.88889,
+      "target_ns": 0.88889
     },
     {
       "port": "lane1_clk",
-      "period_ns": 0.94118,
-      "target_ns": 0.94118
+      "period_ns": 0.88889,
+      "target_ns": 0.88889
     },
     {
       "port": "lane2_clk",
-      "period_ns": 0.94118,
-      "target_ns": 0.94118
+      "period_ns": 0.88889,
+      "target_ns": 0.88889
     },
     {
       "port": "lane3_clk",
-      "period_ns": 0.94118,
-      "target_ns": 0.94118
+      "period_ns": 0.88889,
+      "target_ns": 0.88889
     }
   ],
   "reset": {
--- a/designs/eye_lane.json
+++ b/designs/eye_lane.json
@@ -21,13 +21,13 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.88889,
-      "target_ns": 0.88889
+      "period_ns": 0.83333,
+      "target_ns": 0.83333
     },
     {
       "port": "lane_clk",
-      "period_ns": 0.94118,
-      "target_ns": 0.94118
+      "period_ns": 0.88889,
+      "target_ns": 0.88889
     }
   ],
   "reset": {
