--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -125,6 +125,7 @@
   localparam int WRITE_LOST = 6;
   localparam int CMD_REFUSED = 7;
   localparam int CMD_DROPPED = 8;
+  localparam int ECC_OVERRUN = 9;
 
   // Decode
   always_comb begin
@@ -347,6 +348,7 @@
   logic        log_clk;
   logic [31:0] ecc_log;
   logic        log_held;
+  logic        log_enable;
   logic        log_uncorrectable;
   logic [31:0] log_next;
 
@@ -365,9 +367,11 @@
     end
   end
 
+  assign log_enable = log_event | write_ecc_log;
+
   clock_gate u_log_gate (
     .clk         (clk),
-    .enable      (log_event | write_ecc_log),
+    .enable      (log_enable),
     .test_enable (scan_en),
     .gclk        (log_clk)
   );
@@ -401,9 +405,9 @@
   end
 
   // Interrupts
-  logic [8:0] irq_set;
-  logic [8:0] irq_status;
-  logic [8:0] irq_enable;
+  logic [9:0] irq_set;
+  logic [9:0] irq_status;
+  logic [9:0] irq_enable;
 
   always_comb begin
     irq_set = '0;
@@ -418,6 +422,8 @@
     irq_set[WRITE_LOST] = cpu_write_lost | dma_write_lost;
     irq_set[CMD_REFUSED] = refused;
     irq_set[CMD_DROPPED] = tap_cmd_dropped;
+    // Set where ECC_LOG[30] rises, which only an edge with the log clock running can do
+    irq_set[ECC_OVERRUN] = log_enable & log_next[30] & ~ecc_log[30];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -427,12 +433,12 @@
       irq <= 1'b0;
     end else begin
       if (write_irq_status) begin
-        irq_status <= (irq_status & ~write_data[8:0]) | irq_set;
+        irq_status <= (irq_status & ~write_data[9:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
       if (write_irq_enable) begin
-        irq_enable <= write_data[8:0];
+        irq_enable <= write_data[9:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -477,11 +483,11 @@
   always_comb begin
     read_data = '0;
     case (read_word)
-      ID_WORD: read_data = {16'h4D42, 8'(NUM_BANKS), 8'h01};
+      ID_WORD: read_data = {16'h4D42, 8'(NUM_BANKS), 8'h02};
       CTRL_WORD: read_data = {30'b0, steer_en, close_sw};
       STATUS_WORD: read_data = {24'b0, ports_closed, tbist_done_flag, tbist_busy, bist_done_flag, bist_busy, fuse_done, sw_open, sw_idle};
-      IRQ_STATUS_WORD: read_data = {23'b0, irq_status};
-      IRQ_ENABLE_WORD: read_data = {23'b0, irq_enable};
+      IRQ_STATUS_WORD: read_data = {22'b0, irq_status};
+      IRQ_ENABLE_WORD: read_data = {22'b0, irq_enable};
       ECC_COUNT_WORD: read_data = {dma_count, cpu_count};
       ECC_LOG_WORD: read_data = ecc_log;
       INJ_DATA_WORD: read_data = inj_data;
