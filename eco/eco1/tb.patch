--- a/tb/sram_tb_tests.svh
+++ b/tb/sram_tb_tests.svh
@@ -405,6 +405,7 @@
           w = 2 * $urandom_range(0, 127) + (background == 0 ? n % 2 : 0);
           memory_model[b][w].known = 1;
           memory_model[b][w].poisoned = 1;
+          reg_write(R_ECC_LOG, 32'h0);
           read_word(n % 2, word_address(b, w), value);
           check_log(word_address(b, w), n % 2, 1, 0, syndrome, "word left by the March");
           if (syndrome !== 7'b0001111)
@@ -845,6 +846,84 @@
       fail($sformatf("%s: ECC_LOG read-modify-write bit %0d", what, log_value[23]));
   endtask
 
+  // syndromes of single data-bit errors, from the interface specification
+  localparam logic [6:0] DATA_SYNDROME [32] = '{
+    7'h13, 7'h23, 7'h43, 7'h0D, 7'h15, 7'h25, 7'h45, 7'h19,
+    7'h29, 7'h49, 7'h31, 7'h51, 7'h61, 7'h0E, 7'h16, 7'h26,
+    7'h46, 7'h1A, 7'h2A, 7'h4A, 7'h32, 7'h52, 7'h62, 7'h1C,
+    7'h2C, 7'h4C, 7'h34, 7'h54, 7'h64, 7'h38, 7'h58, 7'h68
+  };
+
+  localparam logic [31:0] LOG_OVERRUN = 32'h4000_0000;
+  localparam logic [6:0]  POISON_SYNDROME = 7'h03;
+
+  function automatic logic [31:0] log_entry(logic [13:0] addr, int p, logic [6:0] syndrome, bit uncorrectable,
+                                            bit rmw);
+    return {1'b1, 1'b0, 6'd0, rmw, uncorrectable, syndrome, 1'(p), addr[13:2], 2'b00};
+  endfunction
+
+  // a stored word with one or two data bits flipped, written by one port
+  task automatic plant_error(input int writer, input logic [13:0] addr, input bit uncorrectable,
+                             output logic [6:0] syndrome);
+    logic [31:0] mask;
+    int first;
+    first = $urandom_range(0, 31);
+    mask = 32'd1 << first;
+    if (uncorrectable)
+      mask |= 32'd1 << ((first + $urandom_range(1, 31)) % 32);
+    syndrome = '0;
+    for (int j = 0; j < 32; j++)
+      if (mask[j])
+        syndrome ^= DATA_SYNDROME[j];
+    reg_write(R_INJ_DATA, mask);
+    reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
+    write_word(writer, addr, $urandom());
+    memory_model[addr[13:10]][addr[9:2]].poisoned = uncorrectable;
+    memory_model[addr[13:10]][addr[9:2]].single = !uncorrectable;
+    tick(8);
+  endtask
+
+  task automatic log_expect(input logic [31:0] expected, input string what);
+    reg_expect(R_ECC_LOG, expected, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic event_read(input int p, input logic [13:0] addr);
+    result_t res;
+    access(p, 0, addr, 3'd2, '0, res);
+  endtask
+
+  // reads of both ports whose address phases end at one edge, so that their events meet at E4
+  task automatic reads_together(input logic [13:0] cpu_addr, input logic [13:0] dma_addr);
+    int cpu_id;
+    int dma_id;
+    result_t cpu_result;
+    result_t dma_result;
+    cpu_id = issue(CPU, 0, cpu_addr, 3'd2, '0);
+    dma_id = issue(DMA, 0, dma_addr, 3'd2, '0);
+    wait_result(cpu_id, cpu_result);
+    wait_result(dma_id, dma_result);
+    if (cpu_result.e0 != dma_result.e0)
+      fail($sformatf("CPU read %04h and DMA read %04h started at edges %0d and %0d", cpu_addr, dma_addr,
+                     cpu_result.e0, dma_result.e0));
+  endtask
+
+  // A word transfer to ECC_LOG whose address phase ends some edges after that of a read. The read's event
+  // is logged at its E4, so an offset of 3 puts a write's data-phase edge on it, and 4 its address phase.
+  task automatic log_access_near(input int p, input logic [13:0] addr, input bit write, input int offset,
+                                 output result_t register_result);
+    int read_id;
+    int register_id;
+    result_t read_result;
+    read_id = issue(p, 0, addr, 3'd2, '0);
+    issue_idle(REG, offset);
+    register_id = issue(REG, write, {2'b00, R_ECC_LOG}, 3'd2, $urandom());
+    wait_result(read_id, read_result);
+    wait_result(register_id, register_result);
+    if (register_result.e0 != read_result.e0 + offset)
+      fail($sformatf("ECC_LOG %s at edge %0d, due %0d edges after the read at %0d", write ? "write" : "read",
+                     register_result.e0, offset, read_result.e0));
+  endtask
+
   task automatic check_irq(input logic [31:0] expected, input string what);
     reg_expect(R_IRQ_STATUS, expected, 32'h1FF, what);
     tick(2);
@@ -973,6 +1052,8 @@
       end
       write_word(writer, addr, $urandom());
       memory_model[bank][addr[9:2]].poisoned = 1;
+      // the log holds an uncorrectable event until a word write clears it
+      reg_write(R_ECC_LOG, 32'h0);
       access(1 - writer, 0, addr, 3'd2, '0, res);
       if (!res.error)
         fail("double error read answered OKAY");
@@ -998,10 +1079,12 @@
       reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
       write_word(writer, addr, $urandom());
       memory_model[bank][addr[9:2]].poisoned = 1;
+      reg_write(R_ECC_LOG, 32'h0);
       access(writer, 1, addr | (size == 0 ? 14'($urandom_range(0, 3)) : 14'd2), size, $urandom(), res);
       tick(12);
       check_log(addr, writer, 0, 1, syndrome, "read-modify-write over a double error");
       check_irq(32'd1 << IRQ_RMW_POISONED, "poisoned read-modify-write");
+      reg_write(R_ECC_LOG, 32'h0);
       access(writer, 0, addr, 3'd2, '0, res);
       if (!res.error)
         fail("read after a poisoned read-modify-write answered OKAY");
@@ -1122,6 +1205,177 @@
       reg_expect(R_CTRL, 32'h2, 32'h3, "CTRL steer_en");
       reg_write(R_CTRL, 32'h0);
     end
+
+    ecc_log_cases();
+  endtask
+
+  // ECC_LOG holds the first uncorrectable event until a word write clears it
+  task automatic ecc_log_cases();
+    logic [13:0] corrected_addr;
+    logic [13:0] uncorrectable_addr;
+    logic [13:0] other_addr;
+    logic [13:0] poisoned_addr;
+    logic [13:0] pair_addr [2][2];
+    logic [6:0] corrected_syndrome;
+    logic [6:0] uncorrectable_syndrome;
+    logic [6:0] other_syndrome;
+    logic [6:0] poisoned_syndrome;
+    logic [6:0] pair_syndrome [2][2];
+    logic [31:0] held;
+    logic [31:0] entry;
+    result_t res;
+    int writer;
+    int bank;
+    int cycles;
+
+    reg_write(R_IRQ_STATUS, 32'h1FF);
+    reg_write(R_ECC_COUNT, 32'h0);
+
+    // words of the specification's example
+    corrected_addr = 14'h0100;
+    uncorrectable_addr = 14'h0204;
+    plant_error(DMA, corrected_addr, 0, corrected_syndrome);
+    plant_error(CPU, uncorrectable_addr, 1, uncorrectable_syndrome);
+
+    // uncorrectable, then corrected and uncorrectable events
+    reg_write(R_ECC_LOG, 32'h0);
+    event_read(CPU, corrected_addr);
+    log_expect(log_entry(corrected_addr, CPU, corrected_syndrome, 0, 0), "corrected CPU read");
+    event_read(DMA, uncorrectable_addr);
+    held = log_entry(uncorrectable_addr, DMA, uncorrectable_syndrome, 1, 0);
+    log_expect(held, "uncorrectable DMA read after a corrected one");
+    reg_expect(R_ECC_LOG, 32'h8040_4204, 32'hFFC0_7FFF, "example of the specification");
+    event_read(CPU, corrected_addr);
+    log_expect(held, "corrected read while an uncorrectable event is held");
+    reg_expect(R_ECC_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "ECC_COUNT with an uncorrectable event held");
+    reg_expect(R_IRQ_STATUS, 32'h3, 32'h7, "IRQ_STATUS with an uncorrectable event held");
+    event_read(CPU, uncorrectable_addr);
+    held |= LOG_OVERRUN;
+    log_expect(held, "second uncorrectable read");
+    event_read(DMA, corrected_addr);
+    log_expect(held, "corrected read after an overrun");
+
+    // only a word write clears
+    access(REG, 1, {2'b00, R_ECC_LOG}, 3'd0, 32'hFFFF_FFFF, res);
+    if (!res.error)
+      fail("byte write to ECC_LOG answered OKAY");
+    access(REG, 1, {2'b00, R_ECC_LOG} | 14'd2, 3'd1, 32'hFFFF_FFFF, res);
+    if (!res.error)
+      fail("halfword write to ECC_LOG answered OKAY");
+    log_expect(held, "ECC_LOG after writes of another size");
+    reg_write(R_ECC_LOG, $urandom());
+    log_expect(32'h0, "ECC_LOG after a word write");
+    event_read(DMA, corrected_addr);
+    log_expect(log_entry(corrected_addr, DMA, corrected_syndrome, 0, 0), "corrected read after a clearing write");
+
+    // corrected events replace each other
+    // Banks from 1 to bank + 6 take the words below, away from the example's words in bank 0.
+    bank = $urandom_range(1, num_banks - 7);
+    other_addr = word_address(bank, $urandom_range(0, 255));
+    plant_error(CPU, other_addr, 0, other_syndrome);
+    event_read(CPU, other_addr);
+    log_expect(log_entry(other_addr, CPU, other_syndrome, 0, 0), "corrected read after another");
+
+    // a poisoned read-modify-write is held like a read
+    writer = $urandom_range(0, 1);
+    poisoned_addr = word_address(bank + 1, $urandom_range(0, 255));
+    plant_error(writer, poisoned_addr, 1, poisoned_syndrome);
+    reg_write(R_IRQ_STATUS, 32'h1FF);
+    access(writer, 1, poisoned_addr | 14'($urandom_range(0, 3)), 3'd0, $urandom(), res);
+    tick(12);
+    held = log_entry(poisoned_addr, writer, poisoned_syndrome, 1, 1);
+    log_expect(held, "poisoned read-modify-write");
+    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_RMW_POISONED, 32'h7, "IRQ_STATUS after a poisoned read-modify-write");
+    event_read(1 - writer, corrected_addr);
+    log_expect(held, "corrected read after a poisoned read-modify-write");
+    event_read(1 - writer, poisoned_addr);
+    log_expect(held | LOG_OVERRUN, "uncorrectable read after a poisoned read-modify-write");
+    reg_write(R_ECC_LOG, 32'h0);
+    event_read(DMA, poisoned_addr);
+    held = log_entry(poisoned_addr, DMA, POISON_SYNDROME, 1, 0);
+    log_expect(held, "read of a poisoned word");
+    poisoned_addr = word_address(bank + 2, $urandom_range(0, 255));
+    plant_error(writer, poisoned_addr, 1, poisoned_syndrome);
+    access(writer, 1, poisoned_addr | 14'd2, 3'd1, $urandom(), res);
+    tick(12);
+    log_expect(held | LOG_OVERRUN, "poisoned read-modify-write after an uncorrectable read");
+
+    // both ports in one cycle, each on a bank of its own
+    for (int p = 0; p < 2; p++)
+      for (int kind = 0; kind < 2; kind++) begin
+        pair_addr[p][kind] = word_address(bank + 3 + 2 * p + kind, $urandom_range(0, 255));
+        plant_error(1 - p, pair_addr[p][kind], kind, pair_syndrome[p][kind]);
+      end
+    reg_write(R_ECC_COUNT, 32'h0);
+    for (int cpu_kind = 0; cpu_kind < 2; cpu_kind++)
+      for (int dma_kind = 0; dma_kind < 2; dma_kind++) begin
+        int kind [2];
+        int p;
+        string what;
+        kind = '{cpu_kind, dma_kind};
+        p = cpu_kind == 0 && dma_kind == 1 ? DMA : CPU;
+        what = $sformatf("CPU %s and DMA %s events in one cycle", cpu_kind ? "uncorrectable" : "corrected",
+                         dma_kind ? "uncorrectable" : "corrected");
+        reg_write(R_ECC_LOG, 32'h0);
+        reads_together(pair_addr[CPU][cpu_kind], pair_addr[DMA][dma_kind]);
+        entry = log_entry(pair_addr[p][kind[p]], p, pair_syndrome[p][kind[p]], kind[p], 0);
+        log_expect(entry, what);
+      end
+    reg_expect(R_ECC_COUNT, 32'h0002_0002, 32'hFFFF_FFFF, "ECC_COUNT after events in one cycle");
+    for (int cpu_kind = 0; cpu_kind < 2; cpu_kind++)
+      for (int dma_kind = 0; dma_kind < 2; dma_kind++) begin
+        reg_write(R_ECC_LOG, 32'h0);
+        event_read(CPU, uncorrectable_addr);
+        held = log_entry(uncorrectable_addr, CPU, uncorrectable_syndrome, 1, 0);
+        reads_together(pair_addr[CPU][cpu_kind], pair_addr[DMA][dma_kind]);
+        log_expect(cpu_kind || dma_kind ? held | LOG_OVERRUN : held,
+                   $sformatf("CPU %s and DMA %s events in one cycle, uncorrectable event held",
+                             cpu_kind ? "uncorrectable" : "corrected", dma_kind ? "uncorrectable" : "corrected"));
+      end
+    reg_expect(R_ECC_COUNT, 32'h0004_0004, 32'hFFFF_FFFF, "ECC_COUNT after events in one cycle, one held");
+
+    // clearing write whose data phase ends at an event's edge
+    log_access_near(DMA, pair_addr[DMA][1], 1, 3, res);
+    held = log_entry(pair_addr[DMA][1], DMA, pair_syndrome[DMA][1], 1, 0);
+    log_expect(held, "uncorrectable event at the edge of a clearing write");
+    event_read(CPU, pair_addr[CPU][0]);
+    log_expect(held, "corrected read after an uncorrectable event kept over a clear");
+    log_access_near(CPU, pair_addr[CPU][0], 1, 3, res);
+    log_expect(log_entry(pair_addr[CPU][0], CPU, pair_syndrome[CPU][0], 0, 0),
+               "corrected event at the edge of a clearing write");
+    event_read(DMA, pair_addr[DMA][0]);
+    log_expect(log_entry(pair_addr[DMA][0], DMA, pair_syndrome[DMA][0], 0, 0),
+               "corrected read after a corrected event at a clear");
+
+    // clearing write whose address phase ends at an event's edge
+    event_read(DMA, pair_addr[DMA][1]);
+    reg_write(R_IRQ_STATUS, 32'h1FF);
+    log_access_near(CPU, pair_addr[CPU][1], 1, 4, res);
+    log_expect(32'h0, "uncorrectable event at the address phase of a clearing write");
+    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_ECC_UNCORR, 32'h7, "IRQ_STATUS of an event cleared with the log");
+
+    // a read of ECC_LOG takes the log after its address phase
+    event_read(DMA, pair_addr[DMA][0]);
+    entry = log_entry(pair_addr[DMA][0], DMA, pair_syndrome[DMA][0], 0, 0);
+    log_access_near(CPU, pair_addr[CPU][0], 0, 3, res);
+    if (res.rdata !== entry)
+      fail($sformatf("ECC_LOG read with an event at its wait state: %08h, expected %08h", res.rdata, entry));
+    entry = log_entry(pair_addr[CPU][0], CPU, pair_syndrome[CPU][0], 0, 0);
+    log_expect(entry, "ECC_LOG after a read that met an event");
+    log_access_near(DMA, pair_addr[DMA][0], 0, 4, res);
+    entry = log_entry(pair_addr[DMA][0], DMA, pair_syndrome[DMA][0], 0, 0);
+    if (res.rdata !== entry)
+      fail($sformatf("ECC_LOG read with an event at its address phase: %08h, expected %08h", res.rdata, entry));
+
+    // hresetn clears a held event
+    event_read(CPU, uncorrectable_addr);
+    event_read(DMA, uncorrectable_addr);
+    log_expect(log_entry(uncorrectable_addr, CPU, uncorrectable_syndrome, 1, 0) | LOG_OVERRUN,
+               "ECC_LOG before hresetn");
+    pulse_hresetn(16);
+    wait_fuse_load(600);
+    wait_status(ST_SW_OPEN, 1, 60, cycles);
+    log_expect(32'h0, "ECC_LOG after hresetn");
   endtask
 
   // background CPU and DMA traffic on one bank under the transparent test
