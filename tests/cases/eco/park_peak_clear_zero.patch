Deliberate test bug: CLEAR loads PARK_PEAK with 0 instead of the parking count of its edge.
--- a/rtl/sae_regs.v
+++ b/rtl/sae_regs.v
@@ -223,7 +223,7 @@
     if (!reset_n)
       parked_peak <= 7'd0;
     else if (clear)
-      parked_peak <= parked_count;
+      parked_peak <= 7'd0;
     else if (parked_count > parked_peak)
       parked_peak <= parked_count;
   end
