diff -ru a/rtl/oitc_lane.sv b/rtl/oitc_lane.sv
--- a/rtl/oitc_lane.sv
+++ b/rtl/oitc_lane.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]                          beat_quad,
   input  logic [NODE_W-1:0]                   beat_node,
   input  logic                                direction,
+  input  logic                                decal,
   output logic [DEPTH_W-1:0]                  insert_depth,
   output logic [7:0]                          insert_coverage,
   output logic [NODE_SLOTS-1:0][NODE_W-1:0]   copy_list,
@@ -239,7 +240,10 @@
         less = read_less_q[k];
         greater = read_greater_q[k];
       end
-      old_first = direction ? !less : !greater;
+      if (decal)
+        old_first = direction ? greater : less;
+      else
+        old_first = direction ? !less : !greater;
       keep[k] = !active4 || (old_first && insert_count > COUNT_W'(k));
     end
 
diff -ru a/rtl/oitc_slice.sv b/rtl/oitc_slice.sv
--- a/rtl/oitc_slice.sv
+++ b/rtl/oitc_slice.sv
@@ -39,11 +39,12 @@
   logic [6:3][1:0] stage_slot;
   logic [4:3]      stage_open;
 
-  // the whole mode byte is held, though only the direction is read
+  // the whole mode byte is held, though only the direction and decal bits are read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0] mode;
   /* verilator lint_on UNUSEDSIGNAL */
   logic       direction;
+  logic       decal;
 
   logic [LANES-1:0][DEPTH_W-1:0]                 insert_depth;
   logic [LANES-1:0][7:0]                         insert_coverage;
@@ -105,6 +106,7 @@
       .beat_quad       (lane_quad),
       .beat_node       (beat[NODE_W*l +: NODE_W]),
       .direction       (direction),
+      .decal           (decal),
       .insert_depth    (insert_depth[l]),
       .insert_coverage (insert_coverage[l]),
       .copy_list       (lane_list[l]),
@@ -138,6 +140,7 @@
   end
 
   assign direction = mode[0];
+  assign decal = mode[1];
 
   // per-slot tile index and replace flag
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
