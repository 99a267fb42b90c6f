Deliberate test bug: PARK_PEAK follows the parking count with no maximum, so it falls with the count.
--- a/rtl/sae_regs.v
+++ b/rtl/sae_regs.v
@@ -224,7 +224,7 @@
       parked_peak <= 7'd0;
     else if (clear)
       parked_peak <= parked_count;
-    else if (parked_count > parked_peak)
+    else
       parked_peak <= parked_count;
   end
 
