--- a/model/sram_model.py
+++ b/model/sram_model.py
@@ -24,6 +24,10 @@
 STORED_INVERT = 0b0001111
 POISON = 0b0000011
 
+# ID register: signature, bank count and revision (0x02 with ECO 2)
+ID_SIGNATURE = 0x4D42
+REVISION = 0x02
+
 FUSE_SIGNATURE = 0xA5
 FUSE_WAIT_CYCLES = 256
 
@@ -148,6 +152,12 @@
 
     def edge(self, cpu=None, dma=None, clear=False):
         """One hclk edge: each event is (byte address, port, syndrome, uncorrectable, read-modify-write)."""
+        before = self.value
+        self._edge(cpu, dma, clear)
+        self.overrun_rose = bool(self.value & EccLog.OVERRUN and not before & EccLog.OVERRUN)
+        return self.value
+
+    def _edge(self, cpu, dma, clear):
         events = [event for event in (cpu, dma) if event is not None]
         if clear:
             self.value = 0
@@ -164,6 +174,37 @@
         return self.value
 
 
+def id_value(banks=NUM_BANKS):
+    return (ID_SIGNATURE << 16) | (banks << 8) | REVISION
+
+
+class Interrupts:
+    """IRQ_STATUS, IRQ_ENABLE and reg_irq, edge by edge."""
+
+    ECC_OVERRUN = 9
+    BITS = 10
+
+    def __init__(self):
+        self.status = 0
+        self.enable = 0
+        self.irq = 0
+
+    def reset(self):
+        self.__init__()
+
+    def edge(self, set_bits=0, clear=None, enable=None):
+        """Set bits win over a clearing write (clear: the write's data) at one edge."""
+        mask = (1 << Interrupts.BITS) - 1
+        irq = int(bool(self.status & self.enable))
+        if clear is not None:
+            self.status &= ~clear & mask
+        self.status |= set_bits & mask
+        if enable is not None:
+            self.enable = enable & mask
+        self.irq = irq
+        return self.status
+
+
 def element_fields(element):
     valid = element & 1
     down = (element >> 1) & 1
--- a/tests/test_sram_model.py
+++ b/tests/test_sram_model.py
@@ -96,6 +96,77 @@
         self.assertEqual(model.load_fuses(model.fuse_stream(words), gaps=gaps)[1], "timeout")
 
 
+
+class OverrunTest(unittest.TestCase):
+
+    UNCORRECTABLE_CPU = (0x0300, 0, 0x0F, True, False)
+    UNCORRECTABLE_DMA = (0x0204, 1, 0x0F, True, False)
+    OVERRUN = 1 << model.Interrupts.ECC_OVERRUN
+
+    def run_edge(self, log, interrupts, clear_log=False, clear=None, enable=None, **events):
+        log.edge(clear=clear_log, **events)
+        interrupts.edge(self.OVERRUN if log.overrun_rose else 0, clear=clear, enable=enable)
+
+    def test_example_of_the_specification(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA)
+        self.assertFalse(interrupts.status & self.OVERRUN)
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.assertTrue(interrupts.status & self.OVERRUN)
+        self.run_edge(log, interrupts, clear=self.OVERRUN)
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.assertFalse(interrupts.status & self.OVERRUN)
+        self.run_edge(log, interrupts, clear_log=True, clear=self.OVERRUN)
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA)
+        self.assertTrue(interrupts.status & self.OVERRUN)
+
+    def test_set_wins_over_clearing_write(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA, clear=self.OVERRUN)
+        self.assertTrue(interrupts.status & self.OVERRUN)
+
+    def test_clearing_log_write_at_the_event(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA, clear_log=True)
+        self.assertEqual(log.value, model.EccLog.entry(self.UNCORRECTABLE_DMA))
+        self.assertFalse(interrupts.status & self.OVERRUN)
+
+    def test_both_ports_in_one_cycle(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU, dma=self.UNCORRECTABLE_DMA)
+        self.assertFalse(interrupts.status & self.OVERRUN)
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU, dma=self.UNCORRECTABLE_DMA)
+        self.assertTrue(interrupts.status & self.OVERRUN)
+
+    def test_interrupt_one_edge_later(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, enable=self.OVERRUN, cpu=self.UNCORRECTABLE_CPU)
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA)
+        self.assertEqual(interrupts.irq, 0)
+        self.run_edge(log, interrupts)
+        self.assertEqual(interrupts.irq, 1)
+
+    def test_reset(self):
+        log = model.EccLog()
+        interrupts = model.Interrupts()
+        self.run_edge(log, interrupts, enable=self.OVERRUN, cpu=self.UNCORRECTABLE_CPU)
+        self.run_edge(log, interrupts, dma=self.UNCORRECTABLE_DMA)
+        log.__init__()
+        interrupts.reset()
+        self.run_edge(log, interrupts, cpu=self.UNCORRECTABLE_CPU)
+        self.assertEqual(interrupts.status, 0)
+
+    def test_id_revision(self):
+        self.assertEqual(model.id_value(), 0x4D420E02)
+
 if __name__ == "__main__":
     unittest.main()
 
