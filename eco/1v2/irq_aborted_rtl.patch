--- a/rtl/es_apb_regs.sv
+++ b/rtl/es_apb_regs.sv
@@ -144,7 +144,8 @@
     if (p_reset) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_en && status_alarm;
+      // a command cut off by the data-path reset raises irq as an alarm does
+      irq <= irq_en && (status_alarm || aborted);
     end
   end
 
