--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -144,6 +144,13 @@
   end
 
   // Write decode
+  // A write takes effect at the edge where write_pending is high only if
+  // csr_rst_n is high at the pin then. The CSR logic enters reset two edges
+  // after the first edge at which the pin is sampled low, and a sampled copy
+  // of the pin would come one edge too late, so the decode takes the pin's
+  // own net, as the handshake flops do. From that edge on no register loads
+  // and no rekey, log_free or err_clear pulse reaches the core.
+  logic       write_commit;
   logic       write_irq_status;
   logic       write_irq_enable;
   logic       write_rekey;
@@ -151,17 +158,19 @@
   logic [3:0] write_error;
   logic [7:0] write_slot_limit;
 
-  assign write_irq_status = write_pending & write_strobe[0] & (write_address == ADDR_IRQ_STATUS);
-  assign write_irq_enable = write_pending & write_strobe[0] & (write_address == ADDR_IRQ_ENABLE);
-  assign write_rekey = write_pending & write_strobe[0] & (write_address == ADDR_REKEY);
-  assign write_log_free = write_pending & write_strobe[0] & (write_address == ADDR_LOG_FREE);
+  assign write_commit = write_pending & csr_rst_n;
+
+  assign write_irq_status = write_commit & write_strobe[0] & (write_address == ADDR_IRQ_STATUS);
+  assign write_irq_enable = write_commit & write_strobe[0] & (write_address == ADDR_IRQ_ENABLE);
+  assign write_rekey = write_commit & write_strobe[0] & (write_address == ADDR_REKEY);
+  assign write_log_free = write_commit & write_strobe[0] & (write_address == ADDR_LOG_FREE);
 
   for (genvar e = 0; e < 4; e++) begin : g_write_error
-    assign write_error[e] = write_pending & (|write_strobe) & (write_address == ADDR_ERR + 10'(e));
+    assign write_error[e] = write_commit & (|write_strobe) & (write_address == ADDR_ERR + 10'(e));
   end
 
   for (genvar s = 0; s < 8; s++) begin : g_write_slot_limit
-    assign write_slot_limit[s] = write_pending & (write_strobe[0] | write_strobe[1]) & (write_address == ADDR_SLOT_LIMIT + 10'(s));
+    assign write_slot_limit[s] = write_commit & (write_strobe[0] | write_strobe[1]) & (write_address == ADDR_SLOT_LIMIT + 10'(s));
   end
 
   // Slot limits
