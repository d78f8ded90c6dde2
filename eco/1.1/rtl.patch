--- a/rtl/dbf_cdc.sv
+++ b/rtl/dbf_cdc.sv
@@ -175,7 +175,9 @@
       beam_detections <= 16'd0;
     end else begin
       beam_segments <= beam_segments + {15'd0, det_push};
-      beam_discards <= beam_discards + {15'd0, discard_pulse};
+      // release 1.1: the discard count stops at its maximum until a beam reset
+      if (discard_pulse && beam_discards != 16'hFFFF)
+        beam_discards <= beam_discards + 16'd1;
       beam_reseeds <= beam_reseeds + {15'd0, reseed_pulse};
       beam_detections <= beam_detections + {15'd0, det_push & det_found};
     end
