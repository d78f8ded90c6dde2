--- a/tb/dbf_model.sv
+++ b/tb/dbf_model.sv
@@ -6,6 +6,7 @@
   localparam int LOOP_DELAY = 15;
   localparam int PAIRS = 256;
   localparam int INDICES = 512;
+  localparam int DISCARDS_LIMIT = 'hFFFF;
 
   // Configuration set as committed through the register file
   typedef struct packed {
@@ -367,9 +368,11 @@
     segment_record cb_queue [$];
     segment_record det_queue [$];
     segment_record retired [$];
+    bit keep_retired = 1;
 
     // Counters since the last beam reset
     int discards;
+    longint discarded_segments;
     longint discarded_pairs;
     longint accepted_pairs;
     longint delivered_pairs;
@@ -405,6 +408,7 @@
       cb_queue.delete();
       det_queue.delete();
       discards = 0;
+      discarded_segments = 0;
       discarded_pairs = 0;
       accepted_pairs = 0;
       delivered_pairs = 0;
@@ -452,7 +456,9 @@
       int index = swath * 256 + beam;
       accepted_pairs++;
       if (building && (build.swath != swath || build.beam != beam || build.segment != segment)) begin
-        discards++;
+        // DISCARDS holds at its limit until a beam reset, unlike the other counters
+        discarded_segments++;
+        if (discards < DISCARDS_LIMIT) discards++;
         discarded_pairs += build_count;
         building = 0;
       end
@@ -679,7 +685,7 @@
       reseeds_high += any_reseed;
       detections_low += all_found;
       detections_high += any_found;
-      retired.push_back(record);
+      if (keep_retired) retired.push_back(record);
     endfunction
 
     function string tag_text(segment_record record);
