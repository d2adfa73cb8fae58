diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index dbd98d5..ae46986 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -434,7 +434,7 @@ module reg_file
       for (int i = 0; i < NUM_INTERRUPTERS; i++) begin
         interrupt_pending[i] <= interrupt_set[i] || (interrupt_pending[i] && !(write_iman[i] && request_wdata[0]));
         interrupter_error[i] <= ring_error[i] || (interrupter_error[i] && !(write_iman[i] && request_wdata[2]));
-        irq[i] <= interrupt_pending[i] && interrupt_enable[i];
+        irq[i] <= interrupt_enable[i] && (interrupt_pending[i] || interrupter_error[i]);
         erst_start[i] <= write_erstba_high[i];
 
         if (write_iman[i]) begin
