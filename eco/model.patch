--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -322,6 +322,7 @@
         self.reset_port = True
         self.reset_replica = True
         self.blank = False
+        self.guard = False
         self.fab_reset()
         self._clear_core()
 
@@ -374,12 +375,14 @@
                            sent.in_i if sent.valid else 0, sent.in_q if sent.valid else 0,
                            sent.out_i if tap_valid else 0, sent.out_q if tap_valid else 0)
 
+            # Zero the sample after a blanked edge, and the one after that for the release guard
             launched = self.line.popleft()
-            shown = launched.valid and not self.blank
+            zeroed = self.blank or self.guard
+            shown = launched.valid and not zeroed
             outputs = PortSample(launched.valid,
                                  launched.out_i if shown else 0, launched.out_q if shown else 0,
                                  *outputs_tap, launched.index, launched.tag)
-            self.sent = (launched, self.blank)
+            self.sent = (launched, zeroed)
 
             if cfr_valid:
                 self.line.append(self._capture(int(cfr_i), int(cfr_q)))
@@ -387,6 +390,7 @@
                 self.line.append(IDLE)
             self._settle_swap()
 
+        self.guard = self.blank
         self.blank = bool(dac_blank)
         self.reset_replica = self.reset_port
         self.reset_port = not rst_core_n
@@ -626,8 +630,9 @@
   CYCLE DAC_VALID DAC_I DAC_Q TAP_VALID TAP_IN_I TAP_IN_Q TAP_OUT_I TAP_OUT_Q
       the ports after clk_core edge CYCLE, decimal. A sample captured at cycle k is launched on
       dac_* at k + {LATENCY}, and appears on tap_* at k + {LATENCY + 1} with the dac_* values that
-      were sent for it. A sample blanked on dac_* shows its input on tap_in_*, zero on tap_out_*
-      and tap_valid low.
+      were sent for it. dac_blank high at cycle n zeroes dac_i and dac_q at cycles n + 1 and
+      n + 2, the second for the release guard. A sample zeroed on dac_* shows its input on tap_in_*,
+      zero on tap_out_* and tap_valid low.
 """
 
 Cycle = collections.namedtuple("Cycle", "line valid i q blank")
@@ -988,9 +993,20 @@
     block.reset()
     outputs = [block.clock(True, 7, -7, dac_blank=(n == 20)) for n in range(LATENCY + 10)]
     outputs += [block.clock() for _ in range(3)]
-    check("blank zeroes the next edge", [(o.dac_valid, o.dac_i) for o in outputs[20:23]],
-          [(True, 7), (True, 0), (True, 7)])
+    check("blank zeroes the next two edges", [(o.dac_valid, o.dac_i) for o in outputs[20:24]],
+          [(True, 7), (True, 0), (True, 0), (True, 7)])
     check("tap of a blanked sample", outputs[22][3:8], (False, 7, -7, 0, 0))
+    check("tap of the guard sample", outputs[23][3:8], (False, 7, -7, 0, 0))
+    check("tap after the guard", outputs[24][3:8], (True, 7, -7, 7, -7))
+    block = Dpd()
+    block.reset()
+    pattern = [n in (20, 22, 25, 26) for n in range(LATENCY + 15)]
+    outputs = [block.clock(True, 7, -7, dac_blank=level) for level in pattern]
+    check("one-cycle gap stays zero, two-cycle gap lets one sample out",
+          [o.dac_i for o in outputs[20:30]], [7, 0, 0, 0, 0, 7, 0, 0, 0, 7])
+    for n in range(16):
+        block.clock(rst_core_n=False, dac_blank=(n == 14))
+    check("blank registers kept through a core reset", (block.blank, block.guard), (False, True))
 
     group("core reset")
     block = Dpd()
