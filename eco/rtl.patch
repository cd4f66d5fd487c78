diff -ru a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -31,6 +31,7 @@
 
   // To the core
   output logic [7:0][10:0]   slot_limit,
+  output logic               slot_reserve,
   output logic [7:0]         rekey,
   output logic [3:0]         log_free,
   output logic [3:0]         err_clear,
@@ -56,6 +57,7 @@
 
   // Word addresses (byte offset divided by 4)
   localparam logic [9:0] ADDR_ID = 10'h000;
+  localparam logic [9:0] ADDR_CTRL = 10'h001;
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
   localparam logic [9:0] ADDR_INSECURE = 10'h004;
@@ -151,6 +153,7 @@
   // own net, as the handshake flops do. From that edge on no register loads
   // and no rekey, log_free or err_clear pulse reaches the core.
   logic       write_commit;
+  logic       write_ctrl;
   logic       write_irq_status;
   logic       write_irq_enable;
   logic       write_rekey;
@@ -160,6 +163,7 @@
 
   assign write_commit = write_pending & csr_rst_n;
 
+  assign write_ctrl = write_commit & write_strobe[0] & (write_address == ADDR_CTRL);
   assign write_irq_status = write_commit & write_strobe[0] & (write_address == ADDR_IRQ_STATUS);
   assign write_irq_enable = write_commit & write_strobe[0] & (write_address == ADDR_IRQ_ENABLE);
   assign write_rekey = write_commit & write_strobe[0] & (write_address == ADDR_REKEY);
@@ -203,6 +207,17 @@
     assign slot_limit[s] = limit;
   end
 
+  // Slot reserve
+  // This bit holds its value through a mux on the free-running clock instead
+  // of a gate of its own, so that the late change adds no clock gate.
+  always_ff @(posedge csr_clk) begin
+    if (!reset_n) begin
+      slot_reserve <= 1'b0;
+    end else if (write_ctrl) begin
+      slot_reserve <= write_data[0];
+    end
+  end
+
   // Interrupt enable
   logic       irq_enable_clk;
   logic [3:0] irq_enable;
@@ -370,10 +385,15 @@
   end
 
   // Read mux
+  // CTRL is decoded from the captured address rather than from a select flop,
+  // which saves a flop. The address holds until the read data is registered.
   logic [31:0] read_word;
+  logic        read_ctrl;
+
+  assign read_ctrl = read_address == ADDR_CTRL;
 
   always_comb begin
-    read_word = 32'h0000_0000;
+    read_word = {31'h0, read_ctrl & slot_reserve};
     for (int k = 0; k < SOURCES; k++) begin
       read_word = read_word | ({32{read_select[k]}} & read_source[k]);
     end
diff -ru a/rtl/slot_allocator.sv b/rtl/slot_allocator.sv
--- a/rtl/slot_allocator.sv
+++ b/rtl/slot_allocator.sv
@@ -10,6 +10,7 @@
   input  logic              scan_en,
 
   input  logic [7:0][10:0]  slot_limit,
+  input  logic              slot_reserve,
   output logic [7:0]        cr_slot,
   output logic [7:0]        credit_available,
   output logic [10:0]       occupancy,
@@ -200,18 +201,21 @@
   logic [7:0][4:0]  unspent_q;
   logic [7:0][10:0] held_q;
   logic [7:0]       grant;
+  logic             reserve_active;
 
   for (genvar s = 0; s < 8; s++) begin : g_stream
     logic spend;
     logic store;
     logic release_free;
+    logic reserve_stop;
     logic count_load;
     logic count_clk;
 
     assign spend = flit_spend && (flit_stream == 3'(s));
     assign store = flit_store && (flit_stream == 3'(s));
     assign release_free = free_valid_q && (free_stream_q == 3'(s));
-    assign grant[s] = !unspent_q[s][4] && (held_q[s] < slot_limit[s]) && slot_margin_ok && record_margin_ok;
+    assign reserve_stop = reserve_active && (held_q[s] > 11'd256);
+    assign grant[s] = !unspent_q[s][4] && (held_q[s] < slot_limit[s]) && slot_margin_ok && record_margin_ok && !reserve_stop;
     assign count_load = grant[s] || spend || release_free || !rst_n;
 
     clock_gate u_count_gate (
@@ -267,4 +271,7 @@
 
   assign occupancy = occupancy_q;
 
+  // slot reserve, fewer than 64 slots free
+  assign reserve_active = slot_reserve && (occupancy_q > 11'd960);
+
 endmodule
diff -ru a/rtl/wicklow_icb.sv b/rtl/wicklow_icb.sv
--- a/rtl/wicklow_icb.sv
+++ b/rtl/wicklow_icb.sv
@@ -91,6 +91,7 @@
 
   // register block
   logic [7:0][10:0]  slot_limit;
+  logic              slot_reserve;
   logic [7:0]        rekey;
   logic [3:0]        log_free;
   logic [3:0]        err_clear;
@@ -130,6 +131,7 @@
     .axil_rresp   (axil_rresp),
     .irq          (irq),
     .slot_limit   (slot_limit),
+    .slot_reserve (slot_reserve),
     .rekey        (rekey),
     .log_free     (log_free),
     .err_clear    (err_clear),
@@ -279,6 +281,7 @@
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .slot_limit        (slot_limit),
+    .slot_reserve      (slot_reserve),
     .cr_slot           (cr_slot),
     .credit_available  (credit_available),
     .occupancy         (occupancy),
