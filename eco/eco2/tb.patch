--- a/tb/sram_subsystem_tb.sv
+++ b/tb/sram_subsystem_tb.sv
@@ -45,6 +45,7 @@
   localparam int IRQ_WRITE_LOST    = 6;
   localparam int IRQ_CMD_REFUSED   = 7;
   localparam int IRQ_CMD_DROPPED   = 8;
+  localparam int IRQ_ECC_OVERRUN   = 9;
 
   // clocks and resets
   real     period_ns = 7.5;
--- a/tb/sram_tb_tests.svh
+++ b/tb/sram_tb_tests.svh
@@ -233,7 +233,7 @@
     begin
       logic [31:0] id_value;
       reg_read(R_ID, id_value);
-      if (id_value[31:16] !== 16'h4D42 || id_value[7:0] !== 8'h01)
+      if (id_value[31:16] !== 16'h4D42 || id_value[7:0] !== 8'h02)
         fail($sformatf("ID reads %08h", id_value));
       num_banks = int'(id_value[15:8]);
       if (num_banks < 10 || num_banks > 14) begin
@@ -907,21 +907,27 @@
                      cpu_result.e0, dma_result.e0));
   endtask
 
-  // A word transfer to ECC_LOG whose address phase ends some edges after that of a read. The read's event
-  // is logged at its E4, so an offset of 3 puts a write's data-phase edge on it, and 4 its address phase.
-  task automatic log_access_near(input int p, input logic [13:0] addr, input bit write, input int offset,
-                                 output result_t register_result);
+  // A word transfer to a register whose address phase ends some edges after that of a read. The read's
+  // event is logged at its E4, so an offset of 3 puts a write's data-phase edge on it, and 4 its address phase.
+  task automatic register_access_near(input int p, input logic [13:0] addr, input logic [11:0] register,
+                                      input bit write, input logic [31:0] data, input int offset,
+                                      output result_t register_result);
     int read_id;
     int register_id;
     result_t read_result;
     read_id = issue(p, 0, addr, 3'd2, '0);
     issue_idle(REG, offset);
-    register_id = issue(REG, write, {2'b00, R_ECC_LOG}, 3'd2, $urandom());
+    register_id = issue(REG, write, {2'b00, register}, 3'd2, data);
     wait_result(read_id, read_result);
     wait_result(register_id, register_result);
     if (register_result.e0 != read_result.e0 + offset)
-      fail($sformatf("ECC_LOG %s at edge %0d, due %0d edges after the read at %0d", write ? "write" : "read",
-                     register_result.e0, offset, read_result.e0));
+      fail($sformatf("register %03h %s at edge %0d, due %0d edges after the read at %0d", register,
+                     write ? "write" : "read", register_result.e0, offset, read_result.e0));
+  endtask
+
+  task automatic log_access_near(input int p, input logic [13:0] addr, input bit write, input int offset,
+                                 output result_t register_result);
+    register_access_near(p, addr, R_ECC_LOG, write, $urandom(), offset, register_result);
   endtask
 
   task automatic check_irq(input logic [31:0] expected, input string what);
@@ -1207,6 +1213,7 @@
     end
 
     ecc_log_cases();
+    overrun_cases();
   endtask
 
   // ECC_LOG holds the first uncorrectable event until a word write clears it
@@ -1378,6 +1385,309 @@
     log_expect(32'h0, "ECC_LOG after hresetn");
   endtask
 
+  // edge after which reg_irq was last seen to rise
+  longint irq_rise_edge = -1;
+  logic   irq_before = 1'b0;
+
+  always @(negedge hclk) begin
+    if (reg_irq === 1'b1 && irq_before !== 1'b1)
+      irq_rise_edge = edge_count;
+    irq_before = reg_irq;
+  end
+
+  task automatic status_expect(input logic [31:0] expected, input string what);
+    reg_expect(R_IRQ_STATUS, expected, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic irq_level_expect(input logic level, input string what);
+    tick(2);
+    if (reg_irq !== level)
+      fail($sformatf("%s: reg_irq %b, expected %b", what, reg_irq, level));
+  endtask
+
+  // Reads of one or both ports in one cycle. The rise of reg_irq is given in edges from their E0, or -1
+  // when it stays low.
+  task automatic reads_with_irq(input bit cpu_reads, input logic [13:0] cpu_addr, input bit dma_reads,
+                                input logic [13:0] dma_addr, output int rise, input string what);
+    int ids [2];
+    bit reads [2];
+    result_t read_results [2];
+    longint start;
+    if (reg_irq !== 1'b0)
+      fail($sformatf("%s: reg_irq high before the read", what));
+    reads = '{cpu_reads, dma_reads};
+    if (cpu_reads)
+      ids[CPU] = issue(CPU, 0, cpu_addr, 3'd2, '0);
+    if (dma_reads)
+      ids[DMA] = issue(DMA, 0, dma_addr, 3'd2, '0);
+    for (int p = 0; p < 2; p++)
+      if (reads[p])
+        wait_result(ids[p], read_results[p]);
+    start = cpu_reads ? read_results[CPU].e0 : read_results[DMA].e0;
+    if (cpu_reads && dma_reads && read_results[CPU].e0 != read_results[DMA].e0)
+      fail($sformatf("%s: CPU and DMA reads started at edges %0d and %0d", what, read_results[CPU].e0,
+                     read_results[DMA].e0));
+    tick(2);
+    rise = irq_rise_edge > start ? int'(irq_rise_edge - start) : -1;
+  endtask
+
+  task automatic irq_read(input int p, input logic [13:0] addr, output int rise, input string what);
+    reads_with_irq(p == CPU, addr, p == DMA, addr, rise, what);
+  endtask
+
+  // An overrun is logged at E4 and reg_irq follows one edge later.
+  task automatic overrun_read(input int p, input logic [13:0] addr, input string what);
+    int rise;
+    irq_read(p, addr, rise, what);
+    if (rise != 5)
+      fail($sformatf("%s: reg_irq rose %0d edges after E0, due at E5", what, rise));
+  endtask
+
+  task automatic quiet_read(input int p, input logic [13:0] addr, input string what);
+    int rise;
+    irq_read(p, addr, rise, what);
+    if (rise != -1)
+      fail($sformatf("%s: reg_irq rose %0d edges after E0", what, rise));
+  endtask
+
+  // overrun interrupt and ID of revision 0x02
+  task automatic overrun_cases();
+    logic [13:0] held_addr;
+    logic [13:0] cpu_addr;
+    logic [13:0] dma_addr;
+    logic [13:0] corrected_addr;
+    logic [13:0] poisoned_addr;
+    logic [6:0] held_syndrome;
+    logic [6:0] cpu_syndrome;
+    logic [6:0] dma_syndrome;
+    logic [6:0] corrected_syndrome;
+    logic [6:0] poisoned_syndrome;
+    logic [31:0] held;
+    logic [31:0] overrun_bits;
+    result_t res;
+    int bank;
+    int rise;
+    int uncorrectable_rise;
+    int read_id;
+    int cycles;
+
+    reg_expect(R_ID, 32'h4D42_0E02, 32'hFFFF_FFFF, "ID of revision 0x02");
+    reg_write(R_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(R_IRQ_ENABLE, 32'h3FF, 32'hFFFF_FFFF, "IRQ_ENABLE with every bit written");
+    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_OVERRUN);
+    reg_expect(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_OVERRUN, 32'hFFFF_FFFF, "IRQ_ENABLE bit 9");
+    reg_write(R_IRQ_ENABLE, 32'h0);
+
+    // uncorrectable words of each port on banks of their own, and a corrected one
+    bank = $urandom_range(0, num_banks - 4);
+    held_addr = word_address(bank, $urandom_range(0, 254));
+    poisoned_addr = held_addr + 14'd4;
+    cpu_addr = word_address(bank + 1, $urandom_range(0, 255));
+    dma_addr = word_address(bank + 2, $urandom_range(0, 255));
+    corrected_addr = word_address(bank + 3, $urandom_range(0, 255));
+    plant_error(DMA, held_addr, 1, held_syndrome);
+    plant_error(DMA, cpu_addr, 1, cpu_syndrome);
+    plant_error(CPU, dma_addr, 1, dma_syndrome);
+    plant_error(DMA, corrected_addr, 0, corrected_syndrome);
+    plant_error(CPU, poisoned_addr, 1, poisoned_syndrome);
+    overrun_bits = (32'd1 << IRQ_ECC_UNCORR) | (32'd1 << IRQ_ECC_OVERRUN);
+
+    // latency of ecc_uncorrectable, then of ecc_overrun
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_UNCORR);
+    irq_read(CPU, held_addr, uncorrectable_rise, "first uncorrectable read");
+    held = log_entry(held_addr, CPU, held_syndrome, 1, 0);
+    log_expect(held, "first uncorrectable read");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "first uncorrectable read");
+    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_OVERRUN);
+    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_ECC_UNCORR);
+    irq_level_expect(1'b0, "ecc_uncorrectable cleared");
+    irq_read(DMA, dma_addr, rise, "second uncorrectable read");
+    if (rise != uncorrectable_rise || rise != 5)
+      fail($sformatf("reg_irq rose %0d edges after E0 for ecc_overrun and %0d for ecc_uncorrectable, due at E5",
+                     rise, uncorrectable_rise));
+    log_expect(held | LOG_OVERRUN, "second uncorrectable read");
+    status_expect(overrun_bits, "second uncorrectable read");
+
+    // a third event, with [30] already set, sets nothing
+    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_ECC_OVERRUN);
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "ecc_overrun cleared alone");
+    irq_level_expect(1'b0, "ecc_overrun cleared");
+    quiet_read(CPU, cpu_addr, "third uncorrectable read");
+    log_expect(held | LOG_OVERRUN, "third uncorrectable read");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "third uncorrectable read");
+
+    // set again once both the log and the bit are cleared
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    quiet_read(DMA, cpu_addr, "uncorrectable read after clearing");
+    held = log_entry(cpu_addr, DMA, cpu_syndrome, 1, 0);
+    log_expect(held, "uncorrectable read after clearing");
+    quiet_read(CPU, corrected_addr, "corrected read while an event is held");
+    status_expect(32'h3, "corrected read while an event is held");
+    overrun_read(CPU, held_addr, "second uncorrectable read after clearing");
+    log_expect(held | LOG_OVERRUN, "second uncorrectable read after clearing");
+    status_expect(overrun_bits | 32'h1, "second uncorrectable read after clearing");
+
+    // a poisoned read-modify-write is an uncorrectable event too
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    irq_level_expect(1'b0, "IRQ_STATUS cleared");
+    event_read(CPU, dma_addr);
+    access(DMA, 1, poisoned_addr | 14'($urandom_range(0, 3)), 3'd0, $urandom(), res);
+    tick(12);
+    log_expect(log_entry(dma_addr, CPU, dma_syndrome, 1, 0) | LOG_OVERRUN,
+               "poisoned read-modify-write while an event is held");
+    status_expect(overrun_bits | (32'd1 << IRQ_RMW_POISONED), "poisoned read-modify-write while an event is held");
+    irq_level_expect(1'b1, "poisoned read-modify-write while an event is held");
+
+    // only a write of 1 clears
+    reg_write(R_IRQ_STATUS, ~(32'd1 << IRQ_ECC_OVERRUN));
+    status_expect(32'd1 << IRQ_ECC_OVERRUN, "ecc_overrun after a write of 0");
+    irq_level_expect(1'b1, "ecc_overrun after a write of 0");
+    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_ECC_OVERRUN);
+    status_expect(32'h0, "ecc_overrun after a write of 1");
+    irq_level_expect(1'b0, "ecc_overrun after a write of 1");
+
+    // Set and cleared at one edge: the write's address phase ends three edges after the read's E0, so its
+    // data phase ends at E4, where the overrun is logged.
+    reg_write(R_ECC_LOG, 32'h0);
+    event_read(DMA, held_addr);
+    held = log_entry(held_addr, DMA, held_syndrome, 1, 0);
+    register_access_near(CPU, cpu_addr, R_IRQ_STATUS, 1, 32'd1 << IRQ_ECC_OVERRUN, 3, res);
+    log_expect(held | LOG_OVERRUN, "overrun at the edge of a clearing write of IRQ_STATUS");
+    status_expect(overrun_bits, "overrun at the edge of a clearing write of IRQ_STATUS");
+    irq_level_expect(1'b1, "overrun at the edge of a clearing write of IRQ_STATUS");
+
+    // one edge later, the write clears the bit just set
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    event_read(DMA, held_addr);
+    register_access_near(CPU, cpu_addr, R_IRQ_STATUS, 1, 32'd1 << IRQ_ECC_OVERRUN, 4, res);
+    log_expect(held | LOG_OVERRUN, "overrun an edge before a clearing write of IRQ_STATUS");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "overrun an edge before a clearing write of IRQ_STATUS");
+
+    // clearing write of ECC_LOG ending at the E4 of an uncorrectable read (offset 3), one held
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    irq_level_expect(1'b0, "IRQ_STATUS cleared");
+    event_read(CPU, held_addr);
+    log_access_near(DMA, dma_addr, 1, 3, res);
+    held = log_entry(dma_addr, DMA, dma_syndrome, 1, 0);
+    log_expect(held, "uncorrectable event at the data phase of a clearing write, one held");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "uncorrectable event at the data phase of a clearing write, one held");
+    irq_level_expect(1'b0, "uncorrectable event at the data phase of a clearing write, one held");
+    overrun_read(CPU, cpu_addr, "uncorrectable read after an event kept over a clear");
+    log_expect(held | LOG_OVERRUN, "uncorrectable read after an event kept over a clear");
+
+    // The overrun logged at the address phase of a clearing write (offset 4) is cleared with the log, and the
+    // bit stays.
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    event_read(CPU, held_addr);
+    log_access_near(DMA, dma_addr, 1, 4, res);
+    log_expect(32'h0, "overrun at the address phase of a clearing write");
+    status_expect(overrun_bits, "overrun at the address phase of a clearing write");
+
+    // both ports uncorrectable in one cycle, nothing held
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    irq_level_expect(1'b0, "IRQ_STATUS cleared");
+    reads_with_irq(1, cpu_addr, 1, dma_addr, rise, "both ports uncorrectable, nothing held");
+    if (rise != -1)
+      fail($sformatf("both ports uncorrectable, nothing held: reg_irq rose %0d edges after E0", rise));
+    held = log_entry(cpu_addr, CPU, cpu_syndrome, 1, 0);
+    log_expect(held, "both ports uncorrectable, nothing held");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "both ports uncorrectable, nothing held");
+
+    // both uncorrectable with one held, then again with [30] set
+    reads_with_irq(1, cpu_addr, 1, dma_addr, rise, "both ports uncorrectable, one held");
+    if (rise != 5)
+      fail($sformatf("both ports uncorrectable, one held: reg_irq rose %0d edges after E0, due at E5", rise));
+    log_expect(held | LOG_OVERRUN, "both ports uncorrectable, one held");
+    status_expect(overrun_bits, "both ports uncorrectable, one held");
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    irq_level_expect(1'b0, "IRQ_STATUS cleared");
+    reads_with_irq(1, cpu_addr, 1, dma_addr, rise, "both ports uncorrectable, overrun held");
+    if (rise != -1)
+      fail($sformatf("both ports uncorrectable, overrun held: reg_irq rose %0d edges after E0", rise));
+    log_expect(held | LOG_OVERRUN, "both ports uncorrectable, overrun held");
+    status_expect(32'd1 << IRQ_ECC_UNCORR, "both ports uncorrectable, overrun held");
+
+    // one port uncorrectable and the other corrected in one cycle, one held
+    for (int p = 0; p < 2; p++) begin
+      string what;
+      what = $sformatf("%s uncorrectable and %s corrected in one cycle, one held", port_name(p), port_name(1 - p));
+      reg_write(R_ECC_LOG, 32'h0);
+      event_read(DMA, held_addr);
+      held = log_entry(held_addr, DMA, held_syndrome, 1, 0);
+      reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+      irq_level_expect(1'b0, "IRQ_STATUS cleared");
+      if (p == CPU)
+        reads_with_irq(1, cpu_addr, 1, corrected_addr, rise, what);
+      else
+        reads_with_irq(1, corrected_addr, 1, dma_addr, rise, what);
+      if (rise != 5)
+        fail($sformatf("%s: reg_irq rose %0d edges after E0, due at E5", what, rise));
+      log_expect(held | LOG_OVERRUN, what);
+      status_expect(overrun_bits | 32'h1, what);
+    end
+
+    // disabled, the bit raises no interrupt
+    reg_write(R_ECC_LOG, 32'h0);
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_write(R_IRQ_ENABLE, 32'h3FF & ~overrun_bits);
+    irq_level_expect(1'b0, "IRQ_STATUS cleared");
+    event_read(DMA, cpu_addr);
+    quiet_read(CPU, dma_addr, "overrun with IRQ_ENABLE[9] clear");
+    status_expect(overrun_bits, "overrun with IRQ_ENABLE[9] clear");
+    irq_level_expect(1'b0, "overrun with IRQ_ENABLE[9] clear");
+    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_OVERRUN);
+    irq_level_expect(1'b1, "IRQ_ENABLE[9] set with the overrun pending");
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    irq_level_expect(1'b0, "overrun cleared");
+
+    // hresetn while an overrun is being logged, with reg_irq high from an earlier one
+    reg_write(R_ECC_LOG, 32'h0);
+    event_read(CPU, held_addr);
+    overrun_read(DMA, dma_addr, "overrun before hresetn");
+    reg_write(R_IRQ_ENABLE, 32'h3FF);
+    reg_write(R_ECC_LOG, 32'h0);
+    event_read(CPU, held_addr);
+    read_id = issue(DMA, 0, cpu_addr, 3'd2, '0);
+    while (!(data_live[DMA] && data_phase[DMA].id == read_id))
+      tick();
+    // the read's event is due at E4, so hresetn falls between E3 and E4
+    while (edge_count < data_e0[DMA] + 3)
+      tick();
+    traffic_stop = 1;
+    hresetn = 0;
+    #1;
+    if (reg_irq !== 1'b0)
+      fail("reg_irq still high 1 ns after hresetn fell");
+    tick(16);
+    hresetn = 1;
+    traffic_stop = 0;
+    wait_result(read_id, res);
+    wait_fuse_load(600);
+    wait_status(ST_SW_OPEN, 1, 60, cycles);
+    reg_expect(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
+    reg_expect(R_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
+    log_expect(32'h0, "ECC_LOG after hresetn");
+    irq_level_expect(1'b0, "after hresetn");
+
+    // after the release an overrun takes two new events
+    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_OVERRUN);
+    quiet_read(DMA, cpu_addr, "first uncorrectable read after hresetn");
+    log_expect(log_entry(cpu_addr, DMA, cpu_syndrome, 1, 0), "first uncorrectable read after hresetn");
+    overrun_read(CPU, dma_addr, "second uncorrectable read after hresetn");
+    status_expect(overrun_bits, "second uncorrectable read after hresetn");
+    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_write(R_IRQ_ENABLE, 32'h0);
+    reg_write(R_ECC_LOG, 32'h0);
+  endtask
+
   // background CPU and DMA traffic on one bank under the transparent test
   task automatic transparent_traffic(input int bank, input int pass);
     int gap;
@@ -2273,7 +2583,7 @@
     addresses = '{R_CTRL, R_STATUS, R_IRQ_STATUS, R_IRQ_ENABLE, R_ECC_COUNT, R_ECC_LOG, R_INJ_CTRL, R_BIST_RESULT,
                   R_BIST_REPAIRABLE, R_TBIST_RESULT, R_FUSE_STATUS};
     expected = '{32'h0, 32'h06, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, {16'd0, 8'(fuse_count), 8'h01}};
-    masks = '{32'h3, 32'hFF, 32'h1FF, 32'h1FF, 32'hFFFF_FFFF, 32'h8000_0000, 32'h300, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+    masks = '{32'h3, 32'hFF, 32'h3FF, 32'h3FF, 32'hFFFF_FFFF, 32'h8000_0000, 32'h300, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
               32'h3000, 32'h0000_FF0F};
     for (int b = 0; b < num_banks; b++) begin
       addresses.push_back(R_FAIL + 12'(8 * b));
@@ -2353,7 +2663,7 @@
 
       // Both ports are armed with a check-bit mask that no write uses before the reset.
       addresses = '{R_INJ_DATA, R_INJ_CTRL, R_BIST_CFG, R_IRQ_ENABLE, R_CTRL};
-      values = '{32'h0, 32'h37F, 32'h31, 32'h1FF, 32'h3};
+      values = '{32'h0, 32'h37F, 32'h31, 32'h3FF, 32'h3};
       for (int n = 0; n < 8; n++) begin
         addresses.push_back(R_ELEMENT + 12'(4 * n));
         values.push_back($urandom());
@@ -2381,7 +2691,7 @@
       logic [13:0] first_read;
       int bank;
       reg_write(R_CTRL, 32'h2);
-      reg_write(R_IRQ_ENABLE, 32'h1FF);
+      reg_write(R_IRQ_ENABLE, 32'h3FF);
       traffic_stop = 0;
       fork
         random_traffic(CPU, 100000, 0, num_banks - 1, 3, 1);
@@ -2411,8 +2721,8 @@
         fail("data transfer finished before the fuse load ended");
       wait_status(ST_SW_OPEN, 1, 60, cycles);
       reg_expect(R_CTRL, 32'h0, 32'h3, "CTRL after hresetn");
-      reg_expect(R_IRQ_ENABLE, 32'h0, 32'h1FF, "IRQ_ENABLE after hresetn");
-      reg_expect(R_IRQ_STATUS, 32'h0, 32'h1FF, "IRQ_STATUS after hresetn");
+      reg_expect(R_IRQ_ENABLE, 32'h0, 32'h3FF, "IRQ_ENABLE after hresetn");
+      reg_expect(R_IRQ_STATUS, 32'h0, 32'h3FF, "IRQ_STATUS after hresetn");
       read_word(CPU, ignored, value);
       read_word(DMA, first_write, value);
     end
