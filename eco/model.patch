--- model/sfb_model.py
+++ model/sfb_model.py
@@ -513,9 +513,42 @@
     counters: dict
     carriers: list
     trace: Optional[list] = None
+    blanked: Optional[list] = None
 
 
-def run(config, packets, frames, available=None, wola="history", trace=False):
+# TRANSMIT INHIBIT
+
+def write_sample(offset):
+    """First output sample whose preceding cycle holds a TX_CTRL write executed ``offset``
+    core cycles after output sample 0 appeared, while the output runs without a pause."""
+    return offset + 2
+
+
+def blanked_frames(inhibit, frames):
+    """Frames blanked by the inhibit.
+
+    ``inhibit`` lists (sample, value): from the cycle before output sample ``sample`` on,
+    TX_CTRL holds ``value``. A write made while the data path waits counts at the first
+    sample 0 after the wait. A frame is blanked when the register holds 1 in the cycle
+    before its sample 0.
+    """
+    changes = sorted(inhibit, key=lambda change: change[0])
+    blanked = []
+    value = 0
+    index = 0
+    for frame in range(frames):
+        while index < len(changes) and changes[index][0] <= HOP * frame:
+            value = changes[index][1] & 1
+            index += 1
+        blanked.append(bool(value))
+    return blanked
+
+
+def apply_inhibit(output, blanked):
+    return [(0, 0) if blanked[index // HOP] else sample for index, sample in enumerate(output)]
+
+
+def run(config, packets, frames, available=None, wola="history", trace=False, inhibit=()):
     """Run the data path for ``frames`` frames.
 
     The model works frame by frame and has no notion of clock cycles or
@@ -533,9 +566,10 @@
     default is frame 0 for a plain list.  ``wola`` selects "history" (the
     memory scheme of the hardware) or "direct".  With ``trace`` set, the
     result also holds per frame a dict with the carrier samples, the IFFT
-    input and output.
+    input and output.  ``inhibit`` lists TX_CTRL changes as ``blanked_frames`` takes them;
+    blanking zeroes the output alone and leaves every state behind it as it was.
 
-    Returns ``RunResult(output, counters, carriers, trace)``.  output is a
+    Returns ``RunResult(output, counters, carriers, trace, blanked)``.  output is a
     list of 32 * frames (i, q) ints in order, counters a dict of the CNT_*
     registers and carriers a list of 32 ``CarrierState``.  For example::
 
@@ -582,4 +616,5 @@
         if trace:
             frames_trace.append({"samples": samples, "ifft_in": spectrum_in, "ifft_out": spectrum})
 
-    return RunResult(output, counters, carriers, frames_trace)
+    blanked = blanked_frames(inhibit, frames)
+    return RunResult(apply_inhibit(output, blanked), counters, carriers, frames_trace, blanked)
--- model/test_model.py
+++ model/test_model.py
@@ -17,7 +17,7 @@
 
 RTL = MODEL.parent / "rtl"
 
-FAULTS = ("tables", "rom", "slot", "zeroing", "parity", "packets", "fetch", "loop", "run")
+FAULTS = ("tables", "rom", "slot", "zeroing", "parity", "packets", "fetch", "loop", "run", "inhibit")
 
 
 # TABLES
@@ -356,6 +356,45 @@
 
 # MAIN
 
+def check_inhibit(faults):
+    misses = []
+    config = model.Config()
+    config.set_carrier(2, mod=1, bin=9, rate=model.RATE_MAX, fine=0x1357)
+    rng = np.random.default_rng(5)
+    words = [model.make_header(2, 0)] + [int(value) for value in rng.integers(0, 1 << 32, size=40)]
+    frames = 12
+    plain = model.run(config, [words], frames)
+    starts = [model.HOP * frame for frame in range(frames)]
+
+    # writes two cycles, one cycle and no cycle ahead of a sample 0, a set and clear in
+    # consecutive frames, and a write while the data path waits
+    plans = (
+        ([(model.write_sample(starts[3] - 2), 1)], {3, 4, 5, 6, 7, 8, 9, 10, 11}),
+        ([(model.write_sample(starts[3] - 1), 1)], {4, 5, 6, 7, 8, 9, 10, 11}),
+        ([(model.write_sample(starts[3]), 1)], {4, 5, 6, 7, 8, 9, 10, 11}),
+        ([(model.write_sample(starts[2] - 2), 1), (model.write_sample(starts[3] - 2), 0)], {2}),
+        ([(model.write_sample(starts[2] - 5), 1), (model.write_sample(starts[5] - 1), 0)], {2, 3, 4, 5}),
+        ([(0, 1), (model.write_sample(starts[1] + 7), 0)], {0, 1}),
+    )
+    for inhibit, want in plans:
+        if "inhibit" in faults:
+            inhibit = [(sample - 1, value) for sample, value in inhibit]
+        result = model.run(config, [words], frames, inhibit=inhibit)
+        got = {frame for frame, blank in enumerate(result.blanked) if blank}
+        if got != want:
+            misses.append(f"inhibit {inhibit}: frames {sorted(got)} blanked, expected {sorted(want)}")
+        for index, sample in enumerate(result.output):
+            expected = (0, 0) if index // model.HOP in want else plain.output[index]
+            if sample != expected:
+                misses.append(f"inhibit {inhibit}: sample {index} is {sample}, expected {expected}")
+                break
+        if result.counters != plain.counters or result.carriers != plain.carriers:
+            misses.append(f"inhibit {inhibit}: state behind the output changed")
+    if not any(plain.output[start:start + model.HOP] != [(0, 0)] * model.HOP for start in starts[2:6]):
+        misses.append("the unblanked frames are silent, so blanking shows nothing")
+    return misses
+
+
 CHECKS = (
     ("tables", check_tables),
     ("roms", check_roms),
@@ -365,6 +404,7 @@
     ("fetch", check_fetch),
     ("loop", check_loop),
     ("run", check_run),
+    ("inhibit", check_inhibit),
 )
 
 
