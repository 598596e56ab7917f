--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -70,6 +70,7 @@
 REVIEW_GOOD = [(50, 50), (-50, 50), (0, 50), (50, 0)]
 REVIEW_D_OUT_OF_RANGE = [(0, 16, 320 * 16), (16, 16, 453 * 16), (-16, 16, 453 * 16)]
 REVIEW_D_AT_TWO_TOO_LARGE = [(8, 0, 4088), (0, 8, 4088), (8, 8, 5784)]
+FLAT_PAIRS = [(50, 0, 900), (100, 0, 1800), (-70, 0, 1260)]
 BOUND_SETS = [
     ('high_plus_in', True, [(62, 31, 7936), (0, 63, 8064), (-62, 31, 3968)]),
     ('high_plus_out', False, [(62, 31, 7936), (8, 4, 1025), (0, 63, 8064), (-62, 31, 3968)]),
@@ -166,10 +167,11 @@
 
 
 class Case:
-    def __init__(self, name, seed, model):
+    def __init__(self, name, seed, model, banner=BANNER):
         self.name = name
         self.rng = random.Random(seed)
         self.models = [model]
+        self.banner = banner
         self.ops = []
         self.samples = []
         self.sums = []
@@ -293,15 +295,15 @@
         self.send(sm.zmin_cmd(zmin), refused=False)
         self.send(sm.offset_cmd(offset), refused=False)
 
-    def fit(self, pairs, accepted=None, clear=True, gaps=False):
+    def fit(self, pairs, accepted=None, clear=True, gaps=False, refused=None):
         if clear:
             self.send(sm.calclr_cmd(), refused=False)
         for pair in pairs:
             gap = [self.rng.choice((0, 0, 1, 3))] if gaps else None
             self.send(sm.calpair_cmd(*pair), gaps=gap)
-        result = self.send(sm.fit_cmd())
+        result = self.send(sm.fit_cmd(), refused=refused)
         if accepted is not None:
-            assert result.fit.accepted == accepted, result.fit.reason
+            assert result.fit is not None and result.fit.accepted == accepted, result.fit
         return result.fit
 
     def capture_command(self):
@@ -412,18 +414,18 @@
         self.ops[0][2] = min(2 * self.cycles + 50000, (1 << 32) - 1)
         folder.mkdir(parents=True, exist_ok=True)
         with open(folder / f'{self.name}.ops.hex', 'w') as f:
-            f.write(BANNER + '\n')
+            f.write(self.banner + '\n')
             for k, (code, arg, data) in enumerate(self.ops):
                 if k in self.notes:
                     f.write(f'// {self.notes[k]}\n')
                 f.write(f'{code:02x}{arg:06x}{data:08x}\n')
         with open(folder / f'{self.name}.smp.hex', 'w') as f:
-            f.write(BANNER + '\n')
+            f.write(self.banner + '\n')
             f.writelines(f'{entry:020x}\n' for entry in self.samples)
             if not self.samples:
                 f.write('00000000000000000000\n')
         with open(folder / f'{self.name}.sum.hex', 'w') as f:
-            f.write(BANNER + '\n')
+            f.write(self.banner + '\n')
             f.writelines(f'{entry:010x}\n' for entry in self.sums)
             if not self.sums:
                 f.write('0000000000\n')
@@ -448,10 +450,10 @@
         # the frame tells the curve in use from the one that the other verdict would leave,
         # or, where the two are too close, from the base curve
         others = []
-        if fit.accepted:
+        if fit is not None and fit.accepted:
             others.append(copy.deepcopy(c.model))
             others[-1].curve = list(previous.curve)
-        else:
+        elif fit is not None:
             try:
                 curve = sm.tabulate(fit.A_f, fit.B_f, fit.C_f)[3]
                 others.append(copy.deepcopy(c.model))
@@ -566,9 +568,8 @@
     c.check()
 
     for count in (0, 1, 2):
-        c.mark(f'fit with {count} pairs')
-        fit = c.fit(curve_pairs(c.rng, BASE_CURVE, count), accepted=False)
-        assert fit.reason == 'few_pairs'
+        c.mark(f'FIT with {count} pairs refused')
+        fit = c.fit(curve_pairs(c.rng, BASE_CURVE, count), refused=True)
         c.check()
     follow(fit)
 
@@ -830,17 +831,16 @@
     c.send([0x50000000 | rng.getrandbits(28)], refused=False)
     c.check()
 
-    c.mark('fit with too few pairs')
-    fit = c.send([0x70000000 | rng.getrandbits(28)]).fit
-    assert fit.reason == 'few_pairs'
+    c.mark('FIT with too few pairs refused')
+    c.send([0x70000000 | rng.getrandbits(28)], refused=True)
     c.check()
     c.send(sm.calpair_cmd(40, 80, arrival(40, 80, BASE_CURVE)), gaps=[4])
-    c.send(sm.fit_cmd())
+    c.send(sm.fit_cmd(), refused=True)
     c.check()
     c.send(sm.offset_cmd(-6), refused=False)
     c.check()
     c.send([sm.calpair_cmd(-70, 120, 0)[0], arrival(-70, 120, BASE_CURVE) | rng.getrandbits(19) << 13])
-    c.send(sm.fit_cmd())
+    c.send(sm.fit_cmd(), refused=True)
     c.check()
 
     c.mark('fit accepted after rejections, pairs kept')
@@ -874,7 +874,7 @@
     c.frame(-60, 30, 5, 5, 25, 8, refused=False)
     c.check()
 
-    c.mark('64 pairs, the 65th refused')
+    c.mark('64 pairs, the 65th refused, and a FIT in the first ready cycle after it')
     c.send(sm.calclr_cmd(), refused=False)
     for k in range(64):
         dx, dz = rng.randint(-250, 250), rng.randint(20, 300)
@@ -891,6 +891,38 @@
     c.send(sm.calpair_cmd(0, 100, 1700), refused=False)
     c.check()
 
+    c.mark('FIT with 0, 1, 2 and 3 pairs, each in the first cycle after CALCLR or CALPAIR')
+    previous = copy.deepcopy(c.model)
+    c.send(sm.calclr_cmd(), refused=False)
+    c.send(sm.fit_cmd(), refused=True)
+    for pair in curve_pairs(rng, (0.9, 1.4, 0.1), 3):
+        c.send(sm.calpair_cmd(*pair), refused=False)
+        result = c.send(sm.fit_cmd(), refused=len(c.model.pairs) < 3)
+    assert result.fit.accepted
+    c.check()
+    c.telling_frame([previous])
+    c.check()
+
+    for pairs, reason in ((REVIEW_D_OUT_OF_RANGE, 'd2_range'), (FLAT_PAIRS, 'pivot2')):
+        c.mark(f'FIT with three pairs rejected ({reason}), then refused with stat_fit_reject high')
+        fit = c.fit(pairs, refused=False)
+        assert fit.reason == reason
+        c.check()
+        c.send(sm.calclr_cmd(), refused=False)
+        c.send(sm.fit_cmd(), refused=True)
+        c.check()
+        for pair in pairs[:2]:
+            c.send(sm.calpair_cmd(*pair), refused=False)
+            c.send(sm.fit_cmd(), refused=True)
+        assert c.model.fit_reject
+        c.check()
+        c.frame(-60, 30, 4, 4, 25, 8, refused=False)
+        c.check()
+
+    c.mark('stat_fit_reject cleared by a FIT with three pairs')
+    c.fit(curve_pairs(rng, BASE_CURVE, 3), accepted=True, refused=False)
+    c.check()
+
 
 def run_capture(c):
     rng = c.rng
@@ -1084,6 +1116,30 @@
     c.frame(-96, 24, 8, 8, 24, 24, refused=False)
     c.check()
 
+    # cmd_ready is low from the second edge after the reset falls, so an ELEMENT sent in the
+    # cycle after that edge waits through the reset
+    c.mark('ELEMENT in the cycle after the second edge of a core reset')
+    c.core_reset(delay=3100, cycles=8)
+    c.idle(2)
+    c.send(sm.elem_cmd(1, 7), refused=False)
+    c.reset_wait()
+    c.check()
+
+    c.mark('frame with the ELEMENT that waited through the reset')
+    for e, x in enumerate(ELEMENTS):
+        if e != 1:
+            c.send(sm.elem_cmd(e, x), refused=False)
+    for channel in range(c.model.n_rx):
+        c.send(sm.weight_cmd(channel, rng.randint(1, 1023)), refused=False)
+    c.fit(curve_pairs(rng, BASE_CURVE, 4), accepted=True)
+    c.capture(traces[1])
+    c.check()
+    lost = copy.deepcopy(c.model)
+    lost.x_e[1] = 0
+    assert c.model.x_e[1] == 7
+    c.telling_frame([lost])
+    c.check()
+
 
 def run_adc_reset(c):
     rng = c.rng
@@ -1257,6 +1313,82 @@
             c.frame(*grid, refused=False)
             c.check()
 
+    refused_fit_resets(c, trace, grid)
+
+
+def refused_fit_resets(c, trace, grid):
+    rng = c.rng
+    for label, kinds in (('core reset alone', ('core',)), ('adc reset alone', ('adc',)),
+                         ('both resets together', ('core', 'adc'))):
+        c.mark(f'stat_fit_reject high with two pairs, {label}')
+        c.setup(trace=trace, offset=-6)
+        c.fit(REVIEW_D_OUT_OF_RANGE, accepted=False, refused=False)
+        pairs = curve_pairs(rng, BASE_CURVE, 3)
+        c.send(sm.calclr_cmd(), refused=False)
+        for pair in pairs[:2]:
+            c.send(sm.calpair_cmd(*pair), refused=False)
+        c.send(sm.fit_cmd(), refused=True)
+        c.check()
+        c.idle(3)
+        for kind in kinds:
+            if kind == 'core':
+                c.core_reset(delay=2500)
+            else:
+                c.adc_reset(delay=2500)
+        c.op(OP_IDLE, 6)
+        # the FIT waits through a core reset, so it is the reset's first command; in an adc reset
+        # alone it goes at once
+        c.send(sm.fit_cmd(), refused=True)
+        c.reset_wait()
+        c.check()
+        c.send(sm.calpair_cmd(*pairs[2]), refused=False)
+        result = c.send(sm.fit_cmd(), refused='core' in kinds)
+        assert result.refused or result.fit.accepted
+        c.check()
+        if 'core' in kinds:
+            c.config(offset=-6)
+            c.fit(curve_pairs(rng, BASE_CURVE, 5), accepted=True)
+        c.capture(trace)
+        c.frame(*grid, refused=False)
+        c.check()
+
+    # The FIT is sent 0 to 3 cycles after the reset is requested, so it is refused before the
+    # reset acts, in the cycle in which it acts, or after it. A ZMIN follows, which leaves the
+    # same state in all three.
+    c.mark('core reset around a refused FIT in traffic')
+    for k in range(8):
+        c.config(offset=-6)
+        c.send(sm.calclr_cmd(), refused=False)
+        for pair in curve_pairs(rng, BASE_CURVE, 1 + k % 2):
+            c.send(sm.calpair_cmd(*pair), refused=False)
+        c.check()
+        c.core_reset(delay=(700, 10300)[k % 2], cycles=8)
+        c.idle(k // 2)
+        c.send(sm.fit_cmd(), refused=True)
+        c.send(sm.zmin_cmd(16), refused=False)
+        c.reset_wait()
+        c.check()
+    c.setup(trace=trace, offset=-6)
+    c.frame(*grid, refused=False)
+    c.check()
+
+    c.mark('adc reset around a refused FIT in traffic')
+    for k in range(8):
+        c.send(sm.calclr_cmd(), refused=False)
+        c.send(sm.calpair_cmd(*curve_pairs(rng, BASE_CURVE, 1)[0]), refused=False)
+        c.frame(*grid, refused=False)
+        c.check()
+        c.adc_reset(delay=(700, 10300)[k % 2], cycles=8)
+        c.idle(k // 2)
+        c.send(sm.fit_cmd(), refused=True)
+        c.send(sm.calpair_cmd(*curve_pairs(rng, BASE_CURVE, 1)[0]), refused=False)
+        c.send(sm.fit_cmd(), refused=True)
+        c.reset_wait()
+        c.check()
+        c.capture(trace)
+    c.frame(*grid, refused=False)
+    c.check()
+
 
 def random_command(c):
     rng = c.rng
@@ -1746,10 +1878,11 @@
     parser = argparse.ArgumentParser(description='Write the testbench cases from the model.')
     parser.add_argument('runs', nargs='*')
     parser.add_argument('--out', type=Path, help='folder for the case files')
+    parser.add_argument('--banner', default=BANNER, help='first line of every case file')
     args = parser.parse_args()
     for name in args.runs or sorted(RUNS):
         build, seed, n_rx = RUNS[name]
-        case = Case(name, seed, sm.Saft(n_rx=n_rx))
+        case = Case(name, seed, sm.Saft(n_rx=n_rx), args.banner)
         build(case)
         ops, samples, sums, cycles = case.write(args.out or OUT)
         print(f'{name}: {ops} operations, {samples} sample entries, {sums} sums, '
