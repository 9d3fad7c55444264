--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -153,10 +153,13 @@
   logic write_bist_cmd;
   logic write_bist_cfg;
 
+  logic write_ecc_log;
+
   assign write_ctrl = write_en & (write_word == CTRL_WORD);
   assign write_irq_status = write_en & (write_word == IRQ_STATUS_WORD);
   assign write_irq_enable = write_en & (write_word == IRQ_ENABLE_WORD);
   assign write_ecc_count = write_en & (write_word == ECC_COUNT_WORD);
+  assign write_ecc_log = write_en & (write_word == ECC_LOG_WORD);
   assign write_inj_data = write_en & (write_word == INJ_DATA_WORD);
   assign write_inj_ctrl = write_en & (write_word == INJ_CTRL_WORD);
   assign write_bist_cmd = write_en & (write_word == BIST_CMD_WORD);
@@ -337,12 +340,34 @@
     end
   end
 
+  // ECC log
+  // An uncorrectable event stays until software clears the log, so that a
+  // later corrected error can't overwrite the address that the handler needs.
+  // An event at the clearing write's edge goes into the cleared log.
   logic        log_clk;
   logic [31:0] ecc_log;
+  logic        log_held;
+  logic        log_uncorrectable;
+  logic [31:0] log_next;
+
+  assign log_held = ecc_log[31] & ecc_log[22];
+  assign log_uncorrectable = (cpu_ecc_event & cpu_ecc_uncorrectable) | (dma_ecc_event & dma_ecc_uncorrectable);
+
+  always_comb begin
+    log_next = log_entry;
+    if (write_ecc_log) begin
+      if (!log_event) begin
+        log_next = '0;
+      end
+    end else if (log_held) begin
+      log_next[23:0] = ecc_log[23:0];
+      log_next[30] = ecc_log[30] | log_uncorrectable;
+    end
+  end
 
   clock_gate u_log_gate (
     .clk         (clk),
-    .enable      (log_event),
+    .enable      (log_event | write_ecc_log),
     .test_enable (scan_en),
     .gclk        (log_clk)
   );
@@ -351,7 +376,7 @@
     if (!rst_n) begin
       ecc_log <= '0;
     end else begin
-      ecc_log <= log_entry;
+      ecc_log <= log_next;
     end
   end
 
