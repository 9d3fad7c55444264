--- a/model/sram_model.py
+++ b/model/sram_model.py
@@ -121,6 +121,49 @@
         self.words[key] = self.words.get(key, 0) ^ flip
 
 
+class EccLog:
+    """ECC_LOG: an uncorrectable event is held until a clearing write."""
+
+    VALID = 1 << 31
+    OVERRUN = 1 << 30
+    READ_MODIFY_WRITE = 1 << 23
+    UNCORRECTABLE = 1 << 22
+    KEPT = VALID | 0xFFFFFF
+
+    def __init__(self):
+        self.value = 0
+
+    @staticmethod
+    def entry(event):
+        address, port, syndrome, uncorrectable, read_modify_write = event
+        value = EccLog.VALID | (address & 0x3FFC) | (port << 14) | (syndrome << 15)
+        if uncorrectable:
+            value |= EccLog.UNCORRECTABLE
+        if read_modify_write:
+            value |= EccLog.READ_MODIFY_WRITE
+        return value
+
+    def held(self):
+        return self.value & EccLog.VALID and self.value & EccLog.UNCORRECTABLE
+
+    def edge(self, cpu=None, dma=None, clear=False):
+        """One hclk edge: each event is (byte address, port, syndrome, uncorrectable, read-modify-write)."""
+        events = [event for event in (cpu, dma) if event is not None]
+        if clear:
+            self.value = 0
+        if not events:
+            return self.value
+        if self.held():
+            if any(event[3] for event in events):
+                self.value |= EccLog.OVERRUN
+            return self.value
+        chosen = events[0]
+        if len(events) == 2 and dma[3] and not cpu[3]:
+            chosen = dma
+        self.value = EccLog.entry(chosen)
+        return self.value
+
+
 def element_fields(element):
     valid = element & 1
     down = (element >> 1) & 1
--- a/tests/test_sram_model.py
+++ b/tests/test_sram_model.py
@@ -1,4 +1,4 @@
-"""Tests of the reference model: code distance, repair words, fuse stream."""
+"""Tests of the reference model: code distance, repair words, fuse stream, ECC log."""
 
 import os
 import random
@@ -98,3 +98,52 @@
 
 if __name__ == "__main__":
     unittest.main()
+
+class EccLogTest(unittest.TestCase):
+
+    CORRECTED_CPU = (0x0100, 0, 0x45, False, False)
+    CORRECTED_DMA = (0x0108, 1, 0x19, False, False)
+    UNCORRECTABLE_DMA = (0x0204, 1, 0x0F, True, False)
+    UNCORRECTABLE_CPU = (0x0300, 0, 0x0F, True, False)
+    POISONED_CPU = (0x0404, 0, 0x0F, True, True)
+
+    def test_example_of_the_specification(self):
+        log = model.EccLog()
+        log.edge(cpu=self.CORRECTED_CPU)
+        log.edge(dma=self.UNCORRECTABLE_DMA)
+        self.assertEqual(log.value, 0x80404204 | (0x0F << 15))
+        log.edge(cpu=self.CORRECTED_CPU)
+        self.assertEqual(log.value, 0x80404204 | (0x0F << 15))
+        log.edge(cpu=self.UNCORRECTABLE_CPU)
+        self.assertEqual(log.value, 0xC0404204 | (0x0F << 15))
+
+    def test_corrected_events_replace_each_other(self):
+        log = model.EccLog()
+        log.edge(cpu=self.CORRECTED_CPU)
+        log.edge(dma=self.CORRECTED_DMA)
+        self.assertEqual(log.value, model.EccLog.entry(self.CORRECTED_DMA))
+
+    def test_poisoned_read_modify_write_is_held(self):
+        log = model.EccLog()
+        log.edge(cpu=self.POISONED_CPU)
+        log.edge(dma=self.CORRECTED_DMA)
+        self.assertEqual(log.value, model.EccLog.entry(self.POISONED_CPU))
+
+    def test_both_ports_in_one_cycle(self):
+        log = model.EccLog()
+        log.edge(cpu=self.CORRECTED_CPU, dma=self.UNCORRECTABLE_DMA)
+        self.assertEqual(log.value, model.EccLog.entry(self.UNCORRECTABLE_DMA))
+        held = log.value
+        log.edge(cpu=self.CORRECTED_CPU, dma=self.CORRECTED_DMA)
+        self.assertEqual(log.value, held)
+        log.edge(cpu=self.CORRECTED_CPU, dma=self.UNCORRECTABLE_DMA)
+        self.assertEqual(log.value, held | model.EccLog.OVERRUN)
+
+    def test_clearing_write(self):
+        log = model.EccLog()
+        log.edge(cpu=self.UNCORRECTABLE_CPU)
+        log.edge(cpu=self.UNCORRECTABLE_CPU)
+        self.assertTrue(log.value & model.EccLog.OVERRUN)
+        self.assertEqual(log.edge(clear=True), 0)
+        log.edge(cpu=self.UNCORRECTABLE_CPU)
+        self.assertEqual(log.edge(dma=self.CORRECTED_DMA, clear=True), model.EccLog.entry(self.CORRECTED_DMA))
