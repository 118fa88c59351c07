diff --git a/tb/es_ref_model.sv b/tb/es_ref_model.sv
index fc4e08f..2446f38 100644
--- a/tb/es_ref_model.sv
+++ b/tb/es_ref_model.sv
@@ -450,19 +450,29 @@ package es_ref_pkg;
         return response;
       settle_returns(trib, clock_edge);
       if (beat_seq[trib].size() == 0) begin
+        bit on = enabled[trib];
+        bit either = 0;
         response.kind = RESP_UNDERFLOW;
         count(COUNT_UNDERFLOW);
-        set_alarm(trib, 0);
+        if (setting_pending(trib)) begin
+          bit after_on;
+          int after_limit;
+          setting_after(trib, after_on, after_limit);
+          either = after_on != on;
+        end
+
+        // the alarm is raised for an enabled tributary only, and left open while its ENABLE or DISABLE is in flight
+        if (either) begin
+          if (!underflow[trib])
+            underflow_open[trib] = 1;
+        end else if (on) begin
+          set_alarm(trib, 0);
+        end
+
         if (page_fill[trib].size() != 0) begin
-          bit on = enabled[trib];
-          if (setting_pending(trib)) begin
-            bit after_on;
-            int after_limit;
-            setting_after(trib, after_on, after_limit);
-            if (after_on != on) begin
-              response.ambiguous = 1;
-              last_note = $sformatf("empty read of tributary %0d during its command, page return depends on the order", trib);
-            end
+          if (either) begin
+            response.ambiguous = 1;
+            last_note = $sformatf("empty read of tributary %0d during its command, page return depends on the order", trib);
           end
           if (!on) begin
             page_fill[trib] = {};
diff --git a/tb/eutin_es_tb.sv b/tb/eutin_es_tb.sv
index 646acd3..96e6df4 100644
--- a/tb/eutin_es_tb.sv
+++ b/tb/eutin_es_tb.sv
@@ -256,6 +256,7 @@ module eutin_es_tb;
   bit cut_seen = 0;
   int max_latency = 0;
   longint responses = 0;
+  int underflows_seen[TRIBS];
 
   longint window_first[$];
   longint window_last[$];
@@ -353,6 +354,8 @@ module eutin_es_tb;
       head = expected.pop_front();
       latency = int'(edge_count - head.clock_edge);
       responses++;
+      if (rd_underflow === 1'b1)
+        underflows_seen[rd_trib]++;
       if (latency > max_latency)
         max_latency = latency;
       if (latency != READ_LATENCY)
@@ -1064,7 +1067,7 @@ module eutin_es_tb;
     command(OP_DISABLE, trib);
     put(-1, trib);
     settle();
-    expect_status(trib, 0, 0, 0, 1, 1);
+    expect_status(trib, 0, 0, 0, 1, 0);
     command(OP_CLEAR, trib);
     trib_used[trib] = 0;
   endtask
@@ -1615,7 +1618,7 @@ module eutin_es_tb;
     expect_status(leaving, 0, 1, 0, 0, 0);
     put(leaving, leaving);
     quiet();
-    expect_status(leaving, 0, 0, 0, 0, 1);
+    expect_status(leaving, 0, 0, 0, 0, 0);
     put(-1, leaving);
     quiet();
     command(OP_ENABLE, leaving, 4);
@@ -1623,7 +1626,7 @@ module eutin_es_tb;
     repeat (3) put(-1, leaving);
     put(leaving, leaving);
     quiet();
-    expect_status(leaving, 0, 1, 1, 0, 1);
+    expect_status(leaving, 0, 1, 1, 0, 0);
 
     // read empty at a page's second beat while the next beat arrives, at three alignments
     for (int offset = -1; offset <= 1; offset++) begin
@@ -1666,7 +1669,7 @@ module eutin_es_tb;
     expect_status(twice, 0, 1, 0, 0, 0);
     put(-1, twice);
     quiet();
-    expect_status(twice, 0, 0, 0, 0, 1);
+    expect_status(twice, 0, 0, 0, 0, 0);
     command(OP_ENABLE, twice, 2);
     put(twice, -1);
     put(-1, twice);
@@ -1706,10 +1709,176 @@ module eutin_es_tb;
     check_counters();
     clear_all_alarms();
     check_alarm_summary();
+
+    deprovision_case(48, 96);
+  endtask
+
+  // irq is watched in every pclk cycle of the deprovisioning case, and may rise only once the
+  // case has read an enabled tributary empty
+  bit irq_watch = 0;
+  bit irq_allowed = 0;
+  longint irq_rose_at = -1;
+
+  initial forever begin
+    @(negedge pclk);
+    if (irq_watch && irq !== 1'b0 && irq_rose_at < 0) begin
+      irq_rose_at = edge_count;
+      if (!irq_allowed)
+        fail("irq rose during the deprovisioning, with no alarm to raise it");
+    end
+  end
+
+  // Tributaries are deprovisioned with the background calendar running. Each is disabled and
+  // read until it underflows, which returns its last page and counts the response but raises no
+  // alarm. The background tributaries must still be enabled.
+  task automatic deprovision_case(int length, int lag);
+    int leaving[3];
+    int never;
+    int alarmed;
+    int seen[3];
+    int left;
+    int first_count;
+    int count;
+    longint model_first;
+    bit known;
+    bit in_flight;
+
+    clear_all_alarms();
+    if (model.alarm_any(known) || !known)
+      fail("bench: an alarm is left before the deprovisioning case");
+    reg_expect(ADDR_STATUS, 0, 32'h10);
+    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
+    irq_allowed = 0;
+    irq_rose_at = -1;
+    irq_watch = 1;
+
+    foreach (leaving[i])
+      leaving[i] = pick_trib();
+    never = pick_trib();
+    alarmed = pick_trib();
+    foreach (leaving[i])
+      command(OP_ENABLE, leaving[i], 4);
+    command(OP_ENABLE, alarmed, 2);
+    build_calendar(length, background, background_shares, 0);
+    build_calendar(length, background, background_shares, 1);
+    write_slot = 0;
+    read_slot = 0;
+    read_lag = lag;
+    calendar_on = 1;
+    cycles(lag + length);
+
+    // three pages, two full pages, and a half page with every beat read
+    repeat (5) put(leaving[0], -1);
+    repeat (4) put(leaving[1], -1);
+    repeat (3) put(leaving[2], -1);
+    put(-1, leaving[0]);
+    repeat (3) put(-1, leaving[2]);
+    quiet();
+    counter_value(COUNT_UNDERFLOW, first_count);
+    model_first = model.events[COUNT_UNDERFLOW];
+
+    // DISABLE, then reads to the underflow, which gives the last page back; beats written after
+    // the DISABLE are dropped, one of them in the cycle of the empty read
+    foreach (leaving[i]) begin
+      seen[i] = underflows_seen[leaving[i]];
+      command(OP_DISABLE, leaving[i]);
+      put(leaving[i], -1);
+      left = model.occupancy(leaving[i]);
+      repeat (left) put(-1, leaving[i]);
+      quiet();
+      expect_status(leaving[i], 0, 1, 0, 0, 0);
+      if (i == 1)
+        put(leaving[i], leaving[i]);
+      else
+        put(-1, leaving[i]);
+      quiet();
+      expect_status(leaving[i], 0, 0, 0, 0, 0);
+      if (underflows_seen[leaving[i]] != seen[i] + 1)
+        fail($sformatf("tributary %0d answered %0d underflows to its deprovisioning, expected 1",
+                       leaving[i], underflows_seen[leaving[i]] - seen[i]));
+    end
+
+    // a deprovisioned tributary read again, and one that was never enabled
+    put(-1, leaving[2]);
+    put(-1, never);
+    idle(3);
+    put(-1, never);
+    quiet();
+    expect_status(leaving[2], 0, 0, 0, 0, 0);
+    expect_status(never, 0, 0, 0, 0, 0);
+    if (underflows_seen[leaving[2]] != seen[2] + 2 || underflows_seen[never] != 2)
+      fail($sformatf("%0d and %0d underflows for a deprovisioned tributary read twice and a new one read twice",
+                     underflows_seen[leaving[2]] - seen[2], underflows_seen[never]));
+    if (model.events[COUNT_UNDERFLOW] != model_first + 6)
+      fail("bench: the background traffic underflowed in the deprovisioning case");
+    counter_value(COUNT_UNDERFLOW, count);
+    if (count != first_count + 6)
+      fail($sformatf("COUNTER 3 went from %0d to %0d over 6 underflow responses", first_count, count));
+    reg_expect(ADDR_STATUS, 0, 32'h10);
+
+    // an enabled tributary read empty still raises its alarm and irq
+    repeat (2) put(alarmed, -1);
+    repeat (2) put(-1, alarmed);
+    quiet();
+    irq_allowed = 1;
+    put(-1, alarmed);
+    quiet();
+    expect_status(alarmed, 0, 1, 1, 0, 1);
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b1 || irq_rose_at < 0)
+      fail($sformatf("irq %b after an enabled tributary was read empty", irq));
+    reg_expect(ADDR_STATUS, 32'h10, 32'h10);
+    counter_value(COUNT_UNDERFLOW, count);
+    if (count != first_count + 7)
+      fail($sformatf("COUNTER 3 went from %0d to %0d over 7 underflow responses", first_count, count));
+    $display("deprovisioning: COUNTER 3 from %0d to %0d, irq rose at edge %0d after the enabled tributary's underflow",
+             first_count, count, irq_rose_at);
+
+    // reads while an ENABLE and then a DISABLE of a tributary with no page are in flight, each free
+    // to raise the alarm or not
+    for (int pass = 0; pass < 2; pass++) begin
+      command(OP_CLEAR, leaving[2]);
+      in_flight = 1;
+      fork
+        begin
+          if (pass == 0)
+            command(OP_ENABLE, leaving[2], 2);
+          else
+            command(OP_DISABLE, leaving[2]);
+          in_flight = 0;
+        end
+        begin
+          while (in_flight) begin
+            put(-1, leaving[2]);
+            idle(4);
+            flush();
+          end
+        end
+      join
+      quiet();
+      command(OP_STATUS, leaving[2]);
+    end
+
+    clear_all_alarms();
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail("irq still set after every alarm was cleared");
+    irq_watch = 0;
+    reg_write(ADDR_CTRL, {31'd0, mode_b});
+    drain_background();
+    census();
+    check_counters();
+    check_alarm_summary();
+  endtask
+
+  task automatic test_deprovision();
+    background_setup(12, 48, 96);
+    deprovision_case(48, 96);
   endtask
 
   // delay counts edges from the access phase of the CMD write to an underflow request. The
   // smallest delay at which the CLEAR no longer sees the alarm puts the set and the clear in one cycle.
+  // The tributary must be enabled, since an empty read of any other raises no alarm.
   task automatic clear_meets_set(int trib, int delay, output bit cleared_set, output bit kept_set);
     bit [1:0] over;
     bit [1:0] under;
@@ -1859,10 +2028,15 @@ module eutin_es_tb;
     drain(order);
     check_counters();
 
-    // interrupt
-    put(-1, spare[0]);
-    settle();
+    // interrupt, raised by an enabled tributary read empty and not by one that was never enabled
     reg_write(ADDR_CTRL, 32'h2);
+    put(-1, spare[1]);
+    settle();
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail("irq set by a read of a tributary that was never enabled");
+    put(-1, order[0]);
+    settle();
     repeat (6) @(posedge pclk);
     if (irq !== 1'b1)
       fail("irq not set with IRQ_EN and an alarm");
@@ -1877,15 +2051,15 @@ module eutin_es_tb;
     // an alarm set in the cycle of its CLEAR
     low = 0;
     high = 160;
-    clear_meets_set(spare[1], low, cleared_set, kept_set);
+    clear_meets_set(order[0], low, cleared_set, kept_set);
     if (!cleared_set)
       fail("bench: the underflow right after the CLEAR write came before the clear");
-    clear_meets_set(spare[1], high, cleared_set, kept_set);
+    clear_meets_set(order[0], high, cleared_set, kept_set);
     if (cleared_set)
       fail("bench: the underflow long after the CLEAR write came before the clear");
     while (high - low > 1) begin
       middle = (low + high) / 2;
-      clear_meets_set(spare[1], middle, cleared_set, kept_set);
+      clear_meets_set(order[0], middle, cleared_set, kept_set);
       if (cleared_set)
         low = middle;
       else
@@ -1975,8 +2149,7 @@ module eutin_es_tb;
     drain(one(trib));
     put(-1, trib);
     settle();
-    expect_status(trib, 0, 0, 0, 0, 1);
-    command(OP_CLEAR, trib);
+    expect_status(trib, 0, 0, 0, 0, 0);
   endtask
 
   task automatic test_restart();
@@ -2019,7 +2192,7 @@ module eutin_es_tb;
       foreach (lists[i])
         put(-1, lists[i]);
       settle();
-      expect_status(lists[0], 0, 0, 0, 0, 1);
+      expect_status(lists[0], 0, 0, 0, 0, 0);
       foreach (lists[i])
         command(OP_ENABLE, lists[i], 2);
     end
@@ -2332,7 +2505,7 @@ module eutin_es_tb;
       settle();
       wait_ready();
       reg_read(ADDR_STATUS, status);
-      if (status[5:0] !== 6'b010110)
+      if (status[5:0] !== 6'b000110)
         fail($sformatf("STATUS %h after power-on", status));
       reg_expect(ADDR_CMD_ARG, 0);
       reg_expect(ADDR_CMD, 0);
@@ -2822,6 +2995,7 @@ module eutin_es_tb;
       returned[t] = 0;
       last_outcome[t] = OUT_IGNORED;
       trib_used[t] = 0;
+      underflows_seen[t] = 0;
     end
     foreach (outcome_count[i])
       outcome_count[i] = 0;
@@ -2853,6 +3027,7 @@ module eutin_es_tb;
       "odu4": test_odu4();
       "overflow": test_overflow();
       "underflow_deprov": test_underflow_deprov();
+      "deprovision": test_deprovision();
       "provision": test_provision();
       "restart": test_restart();
       "reset_es": test_reset_es();
