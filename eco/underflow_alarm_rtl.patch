diff --git a/rtl/es_alarm_table.sv b/rtl/es_alarm_table.sv
index 3270760..75c45bd 100644
--- a/rtl/es_alarm_table.sv
+++ b/rtl/es_alarm_table.sv
@@ -10,6 +10,7 @@ module es_alarm_table
   input  logic              drop_overflow,
   input  logic              drop_queue_full,
   input  logic [TRIB_W-1:0] read_trib,
+  input  logic              read_enable,
   input  logic              underflow,
 
   // commands
@@ -44,7 +45,8 @@ module es_alarm_table
       count_event <= '0;
     end else begin
       set_overflow <= drop_overflow || drop_queue_full;
-      set_underflow <= underflow;
+      // an empty read of a tributary that is not enabled is counted but raises no alarm
+      set_underflow <= underflow && read_enable;
       // counter order as the COUNTER command numbers them
       count_event <= {underflow, drop_disabled, drop_queue_full, drop_overflow};
     end
diff --git a/rtl/eutin_es.sv b/rtl/eutin_es.sv
index 372da31..08a12ad 100644
--- a/rtl/eutin_es.sv
+++ b/rtl/eutin_es.sv
@@ -392,6 +392,7 @@ module eutin_es
     .drop_overflow(drop_overflow),
     .drop_queue_full(drop_queue_full),
     .read_trib(r_stage_trib),
+    .read_enable(r_enable),
     .underflow(underflow),
     .cmd_op(cmd_op),
     .cmd_trib(cmd_trib),
