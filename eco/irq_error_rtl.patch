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
diff --git a/rtl/xhc_engine.sv b/rtl/xhc_engine.sv
index 3dc7d8c..98c4de8 100644
--- a/rtl/xhc_engine.sv
+++ b/rtl/xhc_engine.sv
@@ -855,8 +855,20 @@ module xhc_engine
   // spare cells for metal-only fixes
   localparam int SPARE_GROUPS = 48;
 
+  // Release 2.1 takes these spare cells for the interrupt term of reg_file,
+  // so the groups leave them out here: oai, or, and and inv_1 of group 42,
+  // oai and inv_0 of group 43, and oai and inv_1 of group 34.
+  function automatic logic [16:0] spare_used(int group);
+    case (group)
+      34: return 17'h00402;
+      42: return 17'h004c2;
+      43: return 17'h00401;
+      default: return '0;
+    endcase
+  endfunction
+
   for (genvar g = 0; g < SPARE_GROUPS; g++) begin : spare_group
-    spare_cells u_spare ();
+    spare_cells #(.USED(spare_used(g))) u_spare ();
   end
 
 endmodule
