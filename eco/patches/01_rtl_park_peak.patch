--- a/rtl/sae_regs.v
+++ b/rtl/sae_regs.v
@@ -33,6 +33,7 @@
 );
 
   localparam [7:0] LANE_COUNT = LANES;
+  localparam [7:0] REVISION = 8'd1;
 
   localparam [5:0] ID = 6'd0;
   localparam [5:0] CTRL = 6'd1;
@@ -42,6 +43,7 @@
   localparam [5:0] STATUS = 6'd5;
   localparam [5:0] DROPPED = 6'd6;
   localparam [5:0] EPOCHS = 6'd7;
+  localparam [5:0] PARK_PEAK = 6'd8;
 
   // Port input registers
   reg        request_in;
@@ -212,10 +214,24 @@
     end
   end
 
+  // Parking peak
+  // CLEAR loads the count of its own edge rather than 0, so a peak that arrives at that edge
+  // is kept, as a sticky event is.
+  reg [6:0] parked_peak;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      parked_peak <= 7'd0;
+    else if (clear)
+      parked_peak <= parked_count;
+    else if (parked_count > parked_peak)
+      parked_peak <= parked_count;
+  end
+
   // Read map
   always @(*) begin
     case (command_index)
-      ID: read_value = {24'h5AE100, LANE_COUNT};
+      ID: read_value = {16'h5AE1, REVISION, LANE_COUNT};
       FLITS: read_value = {16'd0, flits};
       DRAIN_BASE_LO: read_value = {base_low, 14'd0};
       DRAIN_BASE_HI: read_value = {24'd0, base_high};
@@ -223,6 +239,7 @@
                             parked_count, bank_state1, bank_state0};
       DROPPED: read_value = dropped_total;
       EPOCHS: read_value = epoch_total;
+      PARK_PEAK: read_value = {25'd0, parked_peak};
       default: read_value = 32'd0;
     endcase
   end
