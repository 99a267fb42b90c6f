diff -ruN a/tb/sae_link_sender.sv b/tb/sae_link_sender.sv
--- a/tb/sae_link_sender.sv
+++ b/tb/sae_link_sender.sv
@@ -43,6 +43,10 @@
   bit record_returns = 0;
   longint unsigned return_cycles[$];
 
+  // Line updates sent that may park, the bound of the model's PARK_PEAK. A flit built by hand
+  // counts on every line it touches, and a flit that the engine drops counts nowhere.
+  longint unsigned ahead_updates = 0;
+
   // An overrun halts the ingress until rst_n. Edge 0 samples the first flit sent without a
   // credit, and a credit may still be sampled at edge 1 but at no later edge.
   bit halted = 0;
@@ -91,6 +95,7 @@
 
   always @(posedge clk) begin
     sae_flit flit;
+    int touched[$];
 
     // Counter reset, which the integration rule ties to rst_n
     if (rst_n !== 1'b1) begin
@@ -140,9 +145,11 @@
     end
 
     if (flit != null) begin
-      if (!flit.overrun)
+      if (!flit.overrun) begin
         credits--;
-      else if (!halted) begin
+        flit.touched_lines(touched);
+        ahead_updates += flit.owner == null ? touched.size() : flit.owner.lines_sent_ahead(flit);
+      end else if (!halted) begin
         halted = 1;
         halt_cycle = cycle;
       end
diff -ruN a/tb/sae_model.sv b/tb/sae_model.sv
--- a/tb/sae_model.sv
+++ b/tb/sae_model.sv
@@ -132,6 +132,8 @@
     return {value, 16'h0000};
   endfunction
 
+  typedef class sae_epoch;
+
   // One flit as the sender puts it on the link
   class sae_flit;
     logic [511:0] data;
@@ -149,6 +151,8 @@
     bit overrun;
     // updates the engine discards after a flush
     bit discarded;
+    // epoch that numbered the flit, null for a flit built by hand
+    sae_epoch owner;
 
     function new();
       data = '0;
@@ -162,6 +166,7 @@
       idle_before = 0;
       overrun = 0;
       discarded = 0;
+      owner = null;
     endfunction
 
     function int elements();
@@ -220,6 +225,8 @@
     logic [31:0] value[LINES][LANES];
     int next_seq[LINES];
     sae_flit sent[$];
+    // updates of each line that went out on the link in sequence order from number 0
+    int sent_in_order[LINES];
 
     function new(bit bank, int number);
       this.bank = bank;
@@ -232,6 +239,7 @@
       for (int line = 0; line < LINES; line++) begin
         undefined[line] = 0;
         next_seq[line] = 0;
+        sent_in_order[line] = 0;
         for (int lane = 0; lane < LANES; lane++)
           value[line][lane] = 32'h0000_0000;
       end
@@ -252,6 +260,7 @@
       int lines[$];
       flit.touched_lines(lines);
       flit.bank = bank;
+      flit.owner = this;
       flit.seq = 6'(next_seq[lines[0]]);
       flit.number = next_seq[lines[0]];
       foreach (lines[index])
@@ -261,6 +270,23 @@
       sent.push_back(flit);
     endfunction
 
+    // Called as the flit goes out on the link. Returns the lines on which it may park, which are
+    // those where some lower number of the line had not gone out in order before it. Once a line
+    // has sent an update early, the rest of its updates in the epoch are counted too, because
+    // they may meet the early one still parked.
+    function int lines_sent_ahead(sae_flit flit);
+      int lines[$];
+      int ahead = 0;
+      flit.touched_lines(lines);
+      foreach (lines[index]) begin
+        if (sent_in_order[lines[index]] == flit.number)
+          sent_in_order[lines[index]]++;
+        else
+          ahead++;
+      end
+      return ahead;
+    endfunction
+
     // Apply the flit's line updates to the staging values, leaving out one line if asked
     function void apply(sae_flit flit, int skipped_line = -1);
       int position;
@@ -325,8 +351,11 @@
   localparam logic [7:0] REG_STATUS = 8'h14;
   localparam logic [7:0] REG_DROPPED = 8'h18;
   localparam logic [7:0] REG_EPOCHS = 8'h1C;
+  localparam logic [7:0] REG_PARK_PEAK = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h5AE1_0010;
+  // Revision 1 of the interface, at 16 lanes
+  localparam logic [31:0] ID_VALUE = 32'h5AE1_0110;
+  localparam int PARKING_ENTRIES = 64;
   localparam logic [31:0] CTRL_FLUSH = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
 
@@ -381,12 +410,22 @@
     bit range_error;
     bit flushed;
 
+    // PARK_PEAK depends on cycle timing, so the model bounds it. It is at least the largest parked
+    // count or peak read since the last CLEAR or core reset. It is at most the updates sent ahead
+    // of a lower number (the sender's count, in ahead) since the buffer was last known to be
+    // empty before that CLEAR or reset, and never more than the buffer holds.
+    int peak_floor;
+    longint unsigned peak_base;
+    longint unsigned empty_mark;
+    longint unsigned ahead;
+
     function new();
       id = ID_VALUE;
-      reset();
+      reset(0);
     endfunction
 
-    function void reset();
+    // Core reset, with the sender's count of early updates at that time
+    function void reset(longint unsigned ahead_now);
       flits = 16'd128;
       drain_base = '0;
       dropped = 0;
@@ -394,6 +433,40 @@
       overrun = 0;
       range_error = 0;
       flushed = 0;
+      peak_floor = 0;
+      peak_base = ahead_now;
+      empty_mark = ahead_now;
+      ahead = ahead_now;
+    endfunction
+
+    function int peak_ceiling();
+      longint unsigned sent = ahead - peak_base;
+      return sent > PARKING_ENTRIES ? PARKING_ENTRIES : int'(sent);
+    endfunction
+
+    // A STATUS read, with the sender's count when the read began. A count of 0 with every flit
+    // out of the FIFO marks the buffer empty from then on.
+    function void parking_seen(int parked, bit link_idle, longint unsigned ahead_at_start);
+      if (parked > peak_floor)
+        peak_floor = parked;
+      if (parked == 0 && link_idle)
+        empty_mark = ahead_at_start;
+    endfunction
+
+    // A PARK_PEAK read: the reason it breaks the bounds, or "" when it keeps them
+    function string peak_fault(logic [31:0] value);
+      if (value[31:7] !== '0)
+        return "bits above 6 are set";
+      if (int'(value[6:0]) < peak_floor)
+        return $sformatf("below %0d, the largest count or peak already read", peak_floor);
+      if (int'(value[6:0]) > peak_ceiling())
+        return $sformatf("above %0d, the updates that can have parked", peak_ceiling());
+      return "";
+    endfunction
+
+    function void peak_seen(logic [31:0] value);
+      if (int'(value[6:0]) > peak_floor)
+        peak_floor = int'(value[6:0]);
     endfunction
 
     function logic [31:0] dropped_word();
@@ -411,6 +484,12 @@
         REG_STATUS: return status_word(BANK_ACCUM, BANK_ACCUM, 0, 0, overrun, range_error, flushed);
         REG_DROPPED: return dropped_word();
         REG_EPOCHS: return epochs;
+        REG_PARK_PEAK: begin
+          if (peak_floor != peak_ceiling())
+            bench_fail($sformatf("bench plan: PARK_PEAK taken as known, but only bounded by %0d and %0d",
+                                 peak_floor, peak_ceiling()));
+          return peak_floor;
+        end
         default: return 32'h0;
       endcase
     endfunction
@@ -422,6 +501,8 @@
           if (data[1]) begin
             range_error = 0;
             flushed = 0;
+            peak_floor = 0;
+            peak_base = empty_mark;
           end
           if (data[0])
             flushed = 1;
diff -ruN a/tb/sae_tb.sv b/tb/sae_tb.sv
--- a/tb/sae_tb.sv
+++ b/tb/sae_tb.sv
@@ -267,11 +267,34 @@
   // ------------------------------------------------------------------
   // Register access
 
+  // Every read of STATUS or PARK_PEAK also feeds the model's bounds on PARK_PEAK. A read that a
+  // core reset cut across returns a value from either side, so it is left out.
+  int core_resets = 0;
+
   task automatic reg_read(logic [7:0] address, output logic [31:0] data);
     bit completed;
+    bit link_idle;
+    int resets_before;
+    longint unsigned ahead_before;
+    string fault;
+
+    link_idle = link.idle();
+    resets_before = core_resets;
+    ahead_before = link.ahead_updates;
     regs.access(0, address, 32'h0, data, completed);
     if (!completed)
       bench_fail($sformatf("read of %h abandoned outside a register-port reset", address));
+    if (core_resets != resets_before)
+      return;
+    model_regs.ahead = link.ahead_updates;
+    if ({address[7:2], 2'b00} == REG_STATUS)
+      model_regs.parking_seen(int'(data[10:4]), link_idle, ahead_before);
+    if ({address[7:2], 2'b00} == REG_PARK_PEAK) begin
+      fault = model_regs.peak_fault(data);
+      if (fault != "")
+        bench_fail($sformatf("PARK_PEAK reads %h, %s", data, fault));
+      model_regs.peak_seen(data);
+    end
   endtask
 
   task automatic reg_write(logic [7:0] address, logic [31:0] data);
@@ -315,7 +338,8 @@
     logic [31:0] id;
     reg_read(REG_ID, id);
     if (id[31:8] !== ID_VALUE[31:8] || id[7:0] !== 8'(lanes))
-      bench_fail($sformatf("ID reads %h with %0d lanes", id, lanes));
+      bench_fail($sformatf("ID reads %h with %0d lanes, expected %h", id, lanes,
+                           {ID_VALUE[31:8], 8'(lanes)}));
     model_regs.id = id;
   endtask
 
@@ -332,15 +356,29 @@
   // Value of a register at rest, as the model knows it
   function automatic logic [31:0] idle_value(logic [7:0] address);
     model_regs.epochs = int'(sink.records - records_at_reset);
+    model_regs.ahead = link.ahead_updates;
     return model_regs.idle_read(address);
   endfunction
 
+  // PARK_PEAK within the model's bounds, which reg_read checks
+  task automatic check_peak(string what);
+    logic [31:0] seen;
+    reg_read(REG_PARK_PEAK, seen);
+    $display("%s: PARK_PEAK %0d, bounds %0d to %0d", what, seen, model_regs.peak_floor,
+             model_regs.peak_ceiling());
+  endtask
+
+  task automatic peak_expect(int want, string what);
+    reg_expect(REG_PARK_PEAK, 32'(want), {what, ", PARK_PEAK"});
+  endtask
+
   // Registers whose value at rest the model knows
   task automatic check_idle_registers(string what);
     reg_expect(REG_STATUS, idle_value(REG_STATUS), {what, ", STATUS"});
     reg_expect(REG_DROPPED, idle_value(REG_DROPPED), {what, ", DROPPED"});
     reg_expect(REG_EPOCHS, idle_value(REG_EPOCHS), {what, ", EPOCHS"});
     reg_expect(REG_FLITS, idle_value(REG_FLITS), {what, ", FLITS"});
+    check_peak(what);
   endtask
 
   // Each bank's epoch that a flush marks, from the bank states read just before it
@@ -364,7 +402,8 @@
   function automatic void forget_core_state();
     sink.clear();
     link.clear();
-    model_regs.reset();
+    core_resets++;
+    model_regs.reset(link.ahead_updates);
     sink.base_allowed.delete();
     sink.base_allowed.push_back('0);
     records_at_reset = sink.records;
@@ -1225,16 +1264,17 @@
     logic [7:0] unmapped[6];
     logic [7:0] read_only[7];
 
-    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'hFF};
-    read_only = '{REG_ID, REG_CTRL, REG_STATUS, REG_DROPPED, REG_EPOCHS, 8'h20, 8'hFC};
+    unmapped = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC, 8'hFF};
+    read_only = '{REG_ID, REG_CTRL, REG_STATUS, REG_DROPPED, REG_EPOCHS, REG_PARK_PEAK, 8'hFC};
     regs.idle_max = 4;
 
     // Reset values, byte lanes and unmapped addresses
     reg_expect(REG_ID, model_regs.id, "ID");
     reg_expect(8'h01, model_regs.id, "ID at byte 1");
     reg_expect(8'h03, model_regs.id, "ID at byte 3");
-    for (int address = 8'h04; address <= 8'h1C; address += 4)
+    for (int address = 8'h04; address <= REG_PARK_PEAK; address += 4)
       reg_expect(8'(address), idle_value(8'(address)), "reset value");
+    reg_expect(8'h22, idle_value(REG_PARK_PEAK), "PARK_PEAK at byte 2");
     foreach (unmapped[index])
       reg_expect(unmapped[index], 32'h0, "unmapped address");
 
@@ -1388,6 +1428,7 @@
     if (!completed)
       bench_fail("a register read across the core reset did not complete");
     reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset during parking");
+    peak_expect(0, "after a core reset during parking");
     link.release_delay = 0;
 
     // A write that the core reset cuts across holds its value once acknowledged
@@ -1504,7 +1545,7 @@
 
     commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
     wait_until_idle(4000, "in the first epoch");
-    for (int address = 0; address <= 8'h1C; address += 4)
+    for (int address = 0; address <= REG_PARK_PEAK; address += 4)
       reg_expect(8'(address), idle_value(8'(address)), "after both resets");
 
     // Together, in mid-traffic and mid-access
@@ -1744,7 +1785,7 @@
     bit completed;
 
     // The power-up start, where the core left reset first, left the reset values
-    for (int index = 0; index <= 8'h1C; index += 4)
+    for (int index = 0; index <= REG_PARK_PEAK; index += 4)
       reg_expect(8'(index), idle_value(8'(index)), "after the core left reset first at power-up");
 
     for (int round = 0; round < 8; round++) begin
@@ -1928,6 +1969,213 @@
     reg_expect(REG_STATUS, 32'h0, "after the core reset that follows an overrun");
   endtask
 
+  // PARK_PEAK through a park run up to the full buffer, CLEAR against a falling count and swept
+  // across a new peak, FLUSH, and the core reset
+  task automatic test_parkpeak();
+    localparam int SWEEP = 40;
+    localparam int HELD = 30;
+    sae_epoch epoch;
+    sae_flit first[64];
+    sae_flit early[64];
+    sae_flit triple[SWEEP + 1][4];
+    sae_flit single[SWEEP][2];
+    logic [31:0] seen;
+    int steps[4];
+    int parked;
+    int cleared_on_or_before = 0;
+    int cleared_after = 0;
+    bit sending;
+    bit completed;
+    bit acknowledged_first;
+
+    // A CLEAR with nothing parked restarts the peak at 0
+    wait_parked_empty("before the parking peak run");
+    reg_write(REG_CTRL, CTRL_CLEAR);
+    peak_expect(0, "after a CLEAR with nothing parked");
+
+    // One epoch holds the whole run. Lines 0 to 63 take an early update each, line 64 onwards
+    // the short peaks. The flush at the end leaves the epoch's data undefined.
+    reg_write(REG_FLITS, 2 * 64 + 4 * (SWEEP + 1) + 2 * SWEEP);
+    epoch = traffic.new_epoch();
+    for (int line = 0; line < 64; line++) begin
+      first[line] = traffic.fp32_line(line);
+      early[line] = traffic.fp32_line(line, line % 3 == 1 ? OP_FP32_STORE : OP_FP32_ADD);
+      early[line].discarded = line >= 64 - HELD;
+      epoch.add_flit(first[line]);
+      epoch.add_flit(early[line]);
+    end
+    for (int round = 0; round <= SWEEP; round++)
+      for (int number = 0; number < 4; number++) begin
+        triple[round][number] = traffic.fp32_line(64 + round % 32);
+        epoch.add_flit(triple[round][number]);
+      end
+    for (int round = 0; round < SWEEP; round++)
+      for (int number = 0; number < 2; number++) begin
+        single[round][number] = traffic.fp32_line(96 + round % 32);
+        epoch.add_flit(single[round][number]);
+      end
+    for (int line = 0; line < LINES; line++)
+      epoch.undefined[line] = 1;
+    check_epoch_size(epoch);
+    commit_epoch(epoch);
+
+    // The buffer fills in four steps up to all 64 entries, read while the updates arrive
+    steps = '{8, 24, 48, 64};
+    parked = 0;
+    foreach (steps[step]) begin
+      for (int line = parked; line < steps[step]; line++) begin
+        early[line].idle_before = 6;
+        link.push(early[line]);
+      end
+      sending = 1;
+      fork
+        begin
+          wait_link_drained(2000, "parking early updates");
+          sending = 0;
+        end
+        while (sending) begin
+          reg_read(REG_STATUS, seen);
+          reg_read(REG_PARK_PEAK, seen);
+        end
+      join
+      parked = steps[step];
+      clocks(30);
+      reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, parked, 0, model_regs.overrun,
+                                         model_regs.range_error, model_regs.flushed),
+                 $sformatf("with %0d updates parked", parked));
+      peak_expect(parked, $sformatf("with %0d updates parked", parked));
+    end
+
+    // 24 due updates wake their early ones, and the peak stays at 64 as the count falls
+    for (int line = 0; line < 24; line++)
+      link.push(first[line]);
+    wait_link_drained(2000, "waking 24 entries");
+    clocks(40);
+    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 40, 0, model_regs.overrun,
+                                       model_regs.range_error, model_regs.flushed),
+               "after 24 entries woke");
+    peak_expect(64, "after the count fell to 40");
+
+    // CLEAR restarts the peak from the count, and the peak holds as the count falls behind it
+    reg_write(REG_CTRL, CTRL_CLEAR);
+    peak_expect(40, "after a CLEAR with 40 entries parked");
+    for (int line = 24; line < 64 - HELD; line++)
+      link.push(first[line]);
+    wait_link_drained(2000, "waking 10 entries");
+    clocks(40);
+    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, HELD, 0, model_regs.overrun,
+                                       model_regs.range_error, model_regs.flushed),
+               "after 10 more entries woke");
+    peak_expect(40, "after the count fell behind the CLEAR");
+
+    // A peak of three entries over the held ones, then a CLEAR whose request starts 0 to 39
+    // cycles before a peak of one entry that lasts a few cycles. Where the CLEAR takes effect
+    // before the end of that peak it must read HELD + 1, and where it comes later HELD.
+    for (int round = 0; round < SWEEP; round++) begin
+      for (int number = 1; number < 4; number++)
+        link.push(triple[round][number]);
+      link.push(triple[round][0]);
+      wait_link_drained(2000, "sending a peak of three");
+      clocks(30);
+      peak_expect(round == 0 ? 40 : HELD + 3, $sformatf("after a peak of three in round %0d", round));
+      fork
+        reg_write(REG_CTRL, CTRL_CLEAR);
+        begin
+          wait (cfg_req === 1'b1);
+          clocks(round);
+          link.push(single[round][1]);
+          link.push(single[round][0]);
+        end
+      join
+      wait_link_drained(2000, "sending a peak of one");
+      clocks(30);
+      reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, HELD, 0, model_regs.overrun,
+                                         model_regs.range_error, model_regs.flushed),
+                 $sformatf("after a peak of one in round %0d", round));
+      reg_read(REG_PARK_PEAK, seen);
+      if (seen == HELD)
+        cleared_after++;
+      else if (seen == HELD + 1)
+        cleared_on_or_before++;
+      else
+        bench_fail($sformatf("PARK_PEAK reads %0d after a CLEAR across a peak of %0d over %0d, round %0d",
+                             seen, HELD + 1, HELD, round));
+    end
+    $display("CLEAR across a peak of one: %0d rounds kept the peak, %0d cleared after it",
+             cleared_on_or_before, cleared_after);
+    if (cleared_on_or_before == 0 || cleared_after == 0)
+      bench_fail("bench plan: the CLEAR sweep did not cross the peak");
+
+    // FLUSH discards the held entries and leaves the peak
+    for (int number = 1; number < 4; number++)
+      link.push(triple[SWEEP][number]);
+    link.push(triple[SWEEP][0]);
+    wait_link_drained(2000, "sending the last peak of three");
+    clocks(30);
+    peak_expect(HELD + 3, "before FLUSH");
+    reg_write(REG_CTRL, CTRL_FLUSH);
+    peak_expect(HELD + 3, "right after FLUSH");
+    wait_parked_empty("after FLUSH");
+    peak_expect(HELD + 3, "after the flush walk");
+    for (int line = 64 - HELD; line < 64; line++)
+      link.push(first[line]);
+    wait_until_idle(4000, "after the flushed peak epoch");
+    peak_expect(HELD + 3, "after the flushed epoch drained");
+
+    // CLEAR with nothing parked gives 0, and updates in sequence order leave it there. The
+    // flush marked the other bank's open epoch, which this one takes.
+    reg_write(REG_CTRL, CTRL_CLEAR);
+    peak_expect(0, "after a CLEAR with the buffer empty");
+    reg_write(REG_FLITS, 128);
+    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
+    wait_until_idle(4000, "after the flushed peak epoch");
+    check_idle_registers("after an epoch in sequence order");
+    peak_expect(0, "after an epoch in sequence order");
+
+    // The core reset sets the peak to 0, seen in the first access after it
+    epoch = traffic.new_epoch();
+    for (int line = 0; line < 20; line++) begin
+      epoch.add_flit(traffic.fp32_line(line));
+      epoch.add_flit(traffic.fp32_line(line));
+      link.push(epoch.sent[2 * line + 1]);
+    end
+    wait_link_drained(2000, "parking 20 early updates");
+    clocks(30);
+    peak_expect(20, "with 20 updates parked before a core reset");
+    core_reset(0, 0);
+    peak_expect(0, "in the first access after a core reset");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset with 20 entries parked");
+    wait_credits(100);
+
+    // A read that the core reset cuts across is performed after the release
+    epoch = traffic.new_epoch();
+    for (int line = 0; line < 10; line++) begin
+      epoch.add_flit(traffic.fp32_line(line));
+      epoch.add_flit(traffic.fp32_line(line));
+      link.push(epoch.sent[2 * line + 1]);
+    end
+    wait_link_drained(2000, "parking 10 early updates");
+    clocks(30);
+    peak_expect(10, "with 10 updates parked before a core reset");
+    fork
+      regs.access(0, REG_PARK_PEAK, 32'h0, seen, completed);
+      begin
+        wait (cfg_req === 1'b1);
+        reg_clocks(1);
+        core_reset(0, 0);
+      end
+    join
+    if (!completed)
+      bench_fail("a read of PARK_PEAK across a core reset did not complete");
+    acknowledged_first = ack_rise_time > request_rise_time && ack_rise_time < core_fall_time;
+    if (!acknowledged_first && seen !== 32'h0)
+      bench_fail($sformatf("PARK_PEAK read across a core reset gave %h, expected 0", seen));
+    wait_credits(100);
+    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
+    wait_until_idle(4000, "after the core resets with entries parked");
+    check_idle_registers("after the core resets with entries parked");
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection
 
@@ -1997,6 +2245,7 @@
         "reset_regack": test_reset_regack();
         "overrun": test_overrun();
         "reset_portalive": test_reset_portalive();
+        "parkpeak": test_parkpeak();
         default: bench_fail({"unknown test ", tests[index]});
       endcase
     end
diff -ruN a/tests/regs/regs_tb.sv b/tests/regs/regs_tb.sv
--- a/tests/regs/regs_tb.sv
+++ b/tests/regs/regs_tb.sv
@@ -1,7 +1,11 @@
 // Register block testbench: the map, sticky bits, counters and both resets during an access
 `timescale 1ps / 1ps
 
-module regs_tb;
+module regs_tb #(
+  parameter int LANES = 16
+);
+
+  localparam logic [31:0] ID_VALUE = {16'h5AE1, 8'h01, 8'(LANES)};
 
   logic reg_clk = 1'b0;
   logic clk = 1'b0;
@@ -32,14 +36,15 @@
   logic [1:0]  flit_done = '0;
   logic [4:0]  flit_dropped = '0;
   logic        record_done = 1'b0;
+  logic [6:0]  parked = 7'd64;
 
-  sae_regs #(.LANES(16)) u_regs (
+  sae_regs #(.LANES(LANES)) u_regs (
     .reg_clk(reg_clk), .reg_reset_n(reg_reset_n), .reg_core_reset_n(reg_core_reset_n),
     .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
     .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
     .clk(clk), .reset_n(reset_n),
     .flits(flits), .drain_base(drain_base), .flush(flush),
-    .bank_state0(2'd1), .bank_state1(2'd2), .parked_count(7'd64), .stuck(1'b1),
+    .bank_state0(2'd1), .bank_state1(2'd2), .parked_count(parked), .stuck(1'b1),
     .overrun(overrun), .flit_done(flit_done), .flit_dropped(flit_dropped), .record_done(record_done)
   );
 
@@ -129,19 +134,54 @@
     expect_read(8'h0C, expected);
   endtask
 
+  localparam int COUNTS[5] = '{5, 3, 9, 2, 0};
   localparam logic [31:0] STATUS_FIXED = {12'd0, 4'b0001, 5'd0, 7'd64, 2'd2, 2'd1};
 
+  // PARK_PEAK at every clk edge. A CLEAR takes effect at the edge that samples the FLUSH of the
+  // same write, so the cycle-exact cases write both bits and set clear_with_flush.
+  int peak_reference = 0;
+  bit clear_with_flush = 0;
+  int clear_on_new_peak = 0;
+  int new_peak = -1;
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      peak_reference = 0;
+    end else if (flush && clear_with_flush) begin
+      if (int'(parked) == new_peak)
+        clear_on_new_peak++;
+      peak_reference = int'(parked);
+      clear_with_flush = 1'b0;
+    end else if (int'(parked) > peak_reference) begin
+      peak_reference = int'(parked);
+    end
+  end
+
+  // The count changes just after a clk edge, as the other core inputs do
+  task automatic set_parked(int value);
+    @(posedge clk);
+    #100 parked = 7'(value);
+  endtask
+
+  task automatic expect_peak(string what);
+    logic [31:0] result;
+    access(1'b0, 8'h20, '0, result);
+    check(result == 32'(peak_reference),
+          $sformatf("PARK_PEAK %0d %s, expected %0d", result, what, peak_reference));
+  endtask
+
   initial begin
     #20000;
     reg_rst_n = 1'b1;
     rst_n = 1'b1;
 
     // Map and reset values
-    expect_read(8'h00, 32'h5AE1_0010);
+    expect_read(8'h00, ID_VALUE);
     expect_read(8'h08, 32'd128);
     expect_read(8'h14, STATUS_FIXED);
     expect_read(8'h04, 32'd0);
-    expect_read(8'h20, 32'd0);
+    expect_read(8'h20, 32'd64);
+    expect_read(8'h24, 32'd0);
     expect_read(8'hFC, 32'd0);
     write(8'h08, 32'd0);
     expect_read(8'h08, 32'd1);
@@ -154,7 +194,7 @@
     expect_read(8'h10, 32'h0000_00AB);
     check(drain_base == {8'hAB, 18'h3FFFF}, "drain base output");
     write(8'h00, 32'h0);
-    expect_read(8'h00, 32'h5AE1_0010);
+    expect_read(8'h00, ID_VALUE);
 
     // Sticky bits, counters, FLUSH and CLEAR. The ingress holds overrun until the core reset, and
     // CLEAR leaves it set.
@@ -209,9 +249,98 @@
     @(posedge reg_clk);
     #100 check(!cfg_ack, "cfg_ack low in register port reset");
     #45000 reg_rst_n = 1'b1;
-    expect_read(8'h00, 32'h5AE1_0010);
+    expect_read(8'h00, ID_VALUE);
+
+    // Parking peak: a core reset with the buffer empty, then 0 in the first access
+    set_parked(0);
+    expect_read(8'h20, 32'd64);
+    rst_n = 1'b0;
+    #20000 rst_n = 1'b1;
+    expect_peak("in the first access after a core reset");
+    check(peak_reference == 0, "reference peak after a core reset");
+
+    // The largest count, also one held for a single cycle
+    foreach (COUNTS[index])
+      set_parked(COUNTS[index]);
+    expect_peak("after counts of 5, 3, 9, 2 and 0");
+    set_parked(12);
+    set_parked(1);
+    expect_peak("after a count of 12 for one cycle");
+    check(peak_reference == 12, "reference peak after a one-cycle count");
+
+    // CLEAR alone with the count steady loads the count
+    set_parked(57);
+    set_parked(40);
+    expect_peak("after a peak of 57 over 40");
+    write(8'h04, 32'd2);
+    check(peak_reference == 57, "reference peak before a CLEAR");
+    peak_reference = 40;
+    expect_peak("after a CLEAR with 40 parked");
+    set_parked(0);
+    write(8'h04, 32'd2);
+    peak_reference = 0;
+    expect_peak("after a CLEAR with nothing parked");
+
+    // CLEAR while the count falls by one every cycle loads the count of its own edge
+    set_parked(60);
+    fork
+      begin
+        clear_with_flush = 1'b1;
+        write(8'h04, 32'd3);
+      end
+      for (int count = 59; count >= 0; count--)
+        set_parked(count);
+    join
+    check(!clear_with_flush, "no FLUSH pulse for a write of CLEAR and FLUSH");
+    expect_peak("after a CLEAR while the count fell");
+
+    // CLEAR swept across a count of 41 that lasts one cycle, over 40 after a peak of 57. The
+    // CLEAR edge before, on and after the 41.
+    new_peak = 41;
+    for (int offset = 0; offset < 48; offset++) begin
+      set_parked(57);
+      set_parked(40);
+      fork
+        begin
+          clear_with_flush = 1'b1;
+          write(8'h04, 32'd3);
+        end
+        begin
+          wait (cfg_req);
+          repeat (offset) @(posedge clk);
+          #100 parked = 7'd41;
+          @(posedge clk);
+          #100 parked = 7'd30;
+        end
+      join
+      repeat (2) @(posedge clk);
+      check(peak_reference == 30 || peak_reference == 41,
+            $sformatf("reference peak %0d after the CLEAR of offset %0d", peak_reference, offset));
+      expect_peak($sformatf("after a CLEAR %0d cycles before a count of 41", offset));
+    end
+    check(clear_on_new_peak > 0, "the CLEAR never fell on the edge of the new peak");
+    $display("CLEAR on the edge of a new peak in %0d of 48 offsets", clear_on_new_peak);
+
+    // FLUSH leaves the peak while the count falls to 0
+    set_parked(50);
+    fork
+      write(8'h04, 32'd1);
+      for (int count = 49; count >= 0; count -= 2)
+        set_parked(count);
+    join
+    expect_peak("after a FLUSH while the count fell");
+    check(peak_reference == 50, "reference peak after a FLUSH");
+
+    // A core reset with entries counted, held through it, starts again from 0
+    rst_n = 1'b0;
+    set_parked(33);
+    #20000 rst_n = 1'b1;
+    set_parked(0);
+    expect_peak("after a core reset with 33 counted");
 
     $display("%0d passed, %0d failed", passed, failed);
+    if (failed > 0 || passed == 0)
+      $fatal(1, "register block test failed");
     $finish;
   end
 
diff -ruN a/tests/regs/run.sh b/tests/regs/run.sh
--- a/tests/regs/run.sh
+++ b/tests/regs/run.sh
@@ -9,7 +9,7 @@
 verilator --binary --timing -j 4 --timescale 1ps/1ps \
   -Wno-fatal -Wno-lint -Wno-style \
   --x-assign unique --x-initial unique \
-  --Mdir "$build" --top-module regs_tb \
+  --Mdir "$build" --top-module regs_tb -GLANES=${REGS_LANES:-16} \
   "$root/rtl/sae_regs.v" \
   "$root/rtl/sae_sync.v" \
   "$root/rtl/sae_reset_sync.v" \
