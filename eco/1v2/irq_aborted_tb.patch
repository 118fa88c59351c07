--- a/tb/eutin_es_tb.sv
+++ b/tb/eutin_es_tb.sv
@@ -813,7 +813,9 @@
     end
   endtask
 
+  // irq follows IRQ_EN and (ALARM or ABORTED) one pclk cycle behind, and all three are steady here
   task automatic check_alarm_summary();
+    logic [31:0] ctrl;
     logic [31:0] status;
     bit known;
     bit any;
@@ -821,9 +823,13 @@
     any = model.alarm_any(known);
     if (!known)
       return;
+    reg_read(ADDR_CTRL, ctrl);
     reg_read(ADDR_STATUS, status);
     if (status[BIT_ALARM] !== any)
       fail($sformatf("STATUS.ALARM %0b, model %0b", status[BIT_ALARM], any));
+    if (irq !== (ctrl[1] && (status[BIT_ALARM] || status[BIT_ABORTED])))
+      fail($sformatf("irq %b with IRQ_EN %0b, ALARM %0b and ABORTED %0b", irq, ctrl[1], status[BIT_ALARM],
+                     status[BIT_ABORTED]));
   endtask
 
   task automatic wait_ready();
@@ -2316,6 +2322,153 @@
     trib_used[unused] = 0;
   endtask
 
+  // irq edges in the abort case, sampled at the falling edge of pclk
+  bit irq_track = 0;
+  logic irq_before = 0;
+  int irq_rises = 0;
+  int irq_falls = 0;
+  realtime irq_rose_time = 0;
+  realtime irq_fell_time = 0;
+
+  initial forever begin
+    @(negedge pclk);
+    if (irq_track) begin
+      if (irq !== 1'b0 && irq !== 1'b1)
+        fail("irq unknown in the abort case");
+      if (irq === 1'b1 && irq_before !== 1'b1) begin
+        irq_rises++;
+        irq_rose_time = $realtime;
+      end
+      if (irq === 1'b0 && irq_before === 1'b1) begin
+        irq_falls++;
+        irq_fell_time = $realtime;
+      end
+    end
+    irq_before = irq;
+  end
+
+  // The STATUS command is cut off one clk_es edge after its CMD write. Its acknowledge needs
+  // several pclk cycles to come back, so ABORTED is always set.
+  task automatic cut_command(int trib, output realtime fell_time);
+    bit err;
+    command_start(OP_STATUS, trib, 0, err, 0);
+    if (err)
+      fail("STATUS refused before the cut");
+    @(edge_done);
+    es_reset_assert();
+    fell_time = $realtime;
+    #(RESET_NS);
+    if (mode_b)
+      @(edge_done);
+    es_reset_release();
+    wait_ready();
+  endtask
+
+  // commands cut off by es_rst_n with IRQ_EN clear and set, then an underflow alarm
+  task automatic irq_abort_case();
+    int trib;
+    realtime fell_time;
+    realtime written_time;
+
+    stop_traffic();
+    clear_all_alarms();
+    trib = pick_trib();
+    reg_write(ADDR_CTRL, {31'd0, mode_b});
+    command(OP_STATUS, trib);
+    reg_expect(ADDR_STATUS, 0, 32'h30);
+    irq_rises = 0;
+    irq_falls = 0;
+    irq_track = 1;
+
+    // IRQ_EN clear, then set and cleared again while ABORTED holds
+    cut_command(trib, fell_time);
+    reg_expect(ADDR_STATUS, 32'h20, 32'h30);
+    repeat (4) @(posedge pclk);
+    if (irq_rises != 0)
+      fail("irq rose after a command cut off by es_rst_n with IRQ_EN clear");
+    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
+    repeat (3) @(posedge pclk);
+    if (irq !== 1'b1)
+      fail($sformatf("irq %b with IRQ_EN set while ABORTED is set", irq));
+    reg_write(ADDR_CTRL, {31'd0, mode_b});
+    repeat (3) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b after IRQ_EN was cleared with ABORTED set", irq));
+    command(OP_STATUS, trib);
+    reg_expect(ADDR_STATUS, 0, 32'h30);
+
+    // IRQ_EN set: irq rises within the reset and holds until the next CMD write
+    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
+    repeat (3) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b with IRQ_EN set before the cut, no alarm and ABORTED clear", irq));
+    irq_rises = 0;
+    irq_falls = 0;
+    cut_command(trib, fell_time);
+    if (irq_rises != 1)
+      fail($sformatf("irq rose %0d times after the cut with IRQ_EN set, expected once", irq_rises));
+    else if (irq_rose_time > fell_time + 3.0 * PCLK_NS)
+      fail($sformatf("irq rose %0.1f ns after es_rst_n cut the command", irq_rose_time - fell_time));
+    reg_expect(ADDR_STATUS, 32'h20, 32'h30);
+    repeat (20) @(posedge pclk);
+    if (irq !== 1'b1 || irq_falls != 0)
+      fail($sformatf("irq %b and %0d falls before the next command, ABORTED still set", irq, irq_falls));
+    check_alarm_summary();
+    command(OP_STATUS, trib);
+    written_time = command_written_at;
+    repeat (3) @(posedge pclk);
+    if (irq_falls != 1)
+      fail($sformatf("irq fell %0d times at the next command, expected once", irq_falls));
+    else if (irq_fell_time < written_time || irq_fell_time > written_time + 2.0 * PCLK_NS)
+      fail($sformatf("irq fell %0.1f ns after the next CMD write", irq_fell_time - written_time));
+    else
+      $display("irq rose %0.1f ns after es_rst_n cut a command and fell %0.1f ns after the next CMD write",
+               irq_rose_time - fell_time, irq_fell_time - written_time);
+    reg_expect(ADDR_STATUS, 0, 32'h30);
+
+    // an underflow alarm raises irq with IRQ_EN set, and it holds through a command until the CLEAR
+    command(OP_ENABLE, trib, 2);
+    irq_rises = 0;
+    irq_falls = 0;
+    put(-1, trib);
+    settle();
+    expect_status(trib, 0, 0, 1, 0, 1);
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b1 || irq_rises != 1)
+      fail($sformatf("irq %b after an underflow alarm with IRQ_EN set", irq));
+    check_alarm_summary();
+    command(OP_CLEAR, trib);
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b0 || irq_falls != 1)
+      fail($sformatf("irq %b after the CLEAR of the only alarm", irq));
+
+    // and none with IRQ_EN clear
+    reg_write(ADDR_CTRL, {31'd0, mode_b});
+    put(-1, trib);
+    settle();
+    repeat (6) @(posedge pclk);
+    if (irq_rises != 1)
+      fail("irq rose for an underflow alarm with IRQ_EN clear");
+    check_alarm_summary();
+    irq_track = 0;
+    clear_all_alarms();
+    command(OP_DISABLE, trib);
+    trib_used[trib] = 0;
+  endtask
+
+  task automatic test_irq_abort();
+    background_setup(8, 32, 64);
+    calendar_on = 1;
+    cycles(300);
+    irq_abort_case();
+    provision_background(32, 64);
+    calendar_on = 1;
+    cycles(200);
+    drain_background();
+    check_counters();
+    check_alarm_summary();
+  endtask
+
   task automatic test_reset_es();
     int held;
     background_setup(8, 32, 64);
@@ -2330,6 +2483,7 @@
     calendar_on = 1;
     cycles(200);
     es_reset_with_accesses();
+    irq_abort_case();
 
     provision_background(32, 64);
     command(OP_ENABLE, held, 8);
@@ -3031,6 +3185,7 @@
       "provision": test_provision();
       "restart": test_restart();
       "reset_es": test_reset_es();
+      "irq_abort": test_irq_abort();
       "reset_p": test_reset_p();
       "reset_both": test_reset_both();
       "clock_switch": test_clock_switch();
