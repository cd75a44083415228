diff --git a/model/README.rst b/model/README.rst
index 9b5372d..a6cccd7 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -40,6 +40,10 @@ acts in this order:
    before step 4.
 4. A solver request is raised or decided.
 
+A sample whose real or imaginary part saturates in step 2 sets
+STATUS.TX_CLIPPED 15 slots later, ahead of step 3 of that slot. A read in
+that slot sees the bit, and only a CLEAR in that slot or later clears it.
+
 COMMAND.SYNC in slot s makes slot s+1 a boundary, so a pending set swaps in
 that slot. A length written to SYM_LEN or SYM_LONG is taken at the next
 boundary. The model records a note for the few cases that the specification
diff --git a/model/dpd_model.py b/model/dpd_model.py
index d31b286..71460b4 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -3,7 +3,7 @@ LATENCY = 16
 GUARD_SLOTS = 12
 
 ID_VALUE = 0xD7C1
-VERSION = 1
+VERSION = 2
 
 # STATUS BITS
 COMMIT_REFUSED = 0x01
@@ -14,6 +14,7 @@ RESULT_REJECTED = 0x10
 FIFO_RESTART = 0x20
 CAPTURE_ABORTED = 0x40
 RESULT_COMMITTED = 0x80
+TX_CLIPPED = 0x100
 
 # COMMAND BITS
 CMD_COMMIT = 0x1
@@ -87,13 +88,22 @@ def select(cands, sel):
 
 
 # APPLY
-def apply_kernels(kern, coef):
+def apply_sums(kern, coef):
+    """Both parts after rounding and shift, before stage 15 saturates them."""
     si = 0
     sq = 0
     for (a, b), (p, q) in zip(kern, coef):
         si += p * a - q * b
         sq += p * b + q * a
-    return (sat16((si + 2048) >> 12), sat16((sq + 2048) >> 12))
+    return ((si + 2048) >> 12, (sq + 2048) >> 12)
+
+
+def clipped(sums):
+    return any(part != sat16(part) for part in sums)
+
+
+def apply_kernels(kern, coef):
+    return tuple(sat16(part) for part in apply_sums(kern, coef))
 
 
 def apply_set(taps, sel, coef):
@@ -172,6 +182,9 @@ class TxModel:
         self.symbol_index = 0
         self.period_changed = False
 
+        # slots in which a clipped sample sets TX_CLIPPED
+        self.clip_slots = []
+
         # solver requests by slot
         self.requests = {}
         self.request = None
@@ -402,6 +415,9 @@ class TxModel:
         """One input slot; returns (valid, flag, data) of its output slot."""
         self.boundary = self._timer()
         self.swapped = False
+        while self.clip_slots and self.clip_slots[0] <= self.slot:
+            self.status |= TX_CLIPPED
+            self.clip_slots.pop(0)
         if self.boundary and self.pending:
             self.active = 1 - self.active
             self.pending = 0
@@ -414,7 +430,11 @@ class TxModel:
 
         if is_sample:
             bank = self.banks[self.active]
-            result = (1, 0, pack_sample(apply_set(self.taps, bank.sel, bank.coef)))
+            sums = apply_sums(select(candidates(self.taps), bank.sel), bank.coef)
+            # TX_CLIPPED is set by the edge that puts the sample on tx_out, one slot before its output slot.
+            if clipped(sums):
+                self.clip_slots.append(self.slot + LATENCY - 1)
+            result = (1, 0, pack_sample(tuple(sat16(part) for part in sums)))
         elif valid:
             op = (data >> 30) & 3
             address = (data >> 16) & 0x3FFF
