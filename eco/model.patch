--- a/model/saft_model.py
+++ b/model/saft_model.py
@@ -718,6 +718,8 @@
                 return Result(True)
             self.pairs.append((to_signed(header, 13), (header >> 13) & 0xFFF, words[1] & 0x1FFF))
         elif op == OP_FIT:
+            if len(self.pairs) < 3:
+                return Result(True)
             result = fit(self.pairs)
             self.fit_reject = not result.accepted
             if result.accepted:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,9 +212,11 @@
 
 # design review pair sets
 
+REVIEW_D_OUT_OF_RANGE = [(0, 16, 320 * 16), (16, 16, 453 * 16), (-16, 16, 453 * 16)]
+
+
 def test_review_set_d_out_of_range():
-    samples = [(0, 16, 320), (16, 16, 453), (-16, 16, 453)]
-    result = fit([(dx, dz, 16 * t) for dx, dz, t in samples])
+    result = fit(REVIEW_D_OUT_OF_RANGE)
     assert not result.accepted and result.reason == 'd2_range'
 
 
@@ -499,16 +501,98 @@
     block = loaded_block()
     curve = list(block.curve)
     block.send(calclr_cmd())
+    for pair in REVIEW_D_OUT_OF_RANGE:
+        block.send(calpair_cmd(*pair))
     result = block.send(fit_cmd())
-    assert not result.refused and result.fit.reason == 'few_pairs'
+    assert not result.refused and result.fit.reason == 'd2_range' and not block.cmd_error
     assert block.fit_reject and block.curve_valid and block.curve == curve
     block.send(offset_cmd(3))
     assert block.fit_reject
+    block.send(calclr_cmd())
     for pair in pairs_for((0.04, 0.03, 0.002), [(50, 50), (-50, 50), (0, 50)]):
         block.send(calpair_cmd(*pair))
     assert block.send(fit_cmd()).fit.accepted and not block.fit_reject
 
 
+# FIT refused below three pairs
+
+def test_fit_refused_below_three_pairs():
+    block = loaded_block()
+    curve = list(block.curve)
+    pairs = pairs_for((0.04, 0.03, 0.002), [(50, 50), (-50, 50), (0, 50)])
+    block.send(calclr_cmd())
+    for count in range(3):
+        result = block.send(fit_cmd())
+        assert result.refused and result.fit is None and block.cmd_error
+        assert not block.fit_reject and block.curve_valid and block.curve == curve
+        block.send(calpair_cmd(*pairs[count]))
+        assert not block.cmd_error and len(block.pairs) == count + 1
+    result = block.send(fit_cmd())
+    assert not result.refused and result.fit.accepted and not block.cmd_error
+    assert block.curve != curve
+
+
+def test_refused_fit_keeps_fit_reject():
+    block = loaded_block()
+    curve = list(block.curve)
+    block.send(calclr_cmd())
+    for pair in REVIEW_D_OUT_OF_RANGE:
+        block.send(calpair_cmd(*pair))
+    assert not block.send(fit_cmd()).refused and block.fit_reject
+    for pair in REVIEW_D_OUT_OF_RANGE:
+        block.send(calclr_cmd())
+        assert block.send(fit_cmd()).refused and block.cmd_error and block.fit_reject
+        block.send(calpair_cmd(*pair))
+        block.send(calpair_cmd(*pair))
+        assert block.send(fit_cmd()).refused and block.cmd_error and block.fit_reject
+        assert block.curve_valid and block.curve == curve
+    block.send(offset_cmd(0))
+    assert block.fit_reject and not block.cmd_error
+
+
+@pytest.mark.parametrize('pairs, reason', [
+    (REVIEW_D_OUT_OF_RANGE, 'd2_range'),
+    ([(50, 0, 900), (100, 0, 1800), (-70, 0, 1260)], 'pivot2'),
+])
+def test_three_pairs_rejected_in_the_fit(pairs, reason):
+    block = loaded_block()
+    curve = list(block.curve)
+    block.send(calclr_cmd())
+    for pair in pairs:
+        block.send(calpair_cmd(*pair))
+    result = block.send(fit_cmd())
+    assert not result.refused and result.fit.reason == reason
+    assert block.fit_reject and not block.cmd_error and block.curve == curve
+
+
+def test_fit_refused_after_resets():
+    block = loaded_block()
+    block.send(calclr_cmd())
+    for pair in REVIEW_D_OUT_OF_RANGE:
+        block.send(calpair_cmd(*pair))
+    block.send(fit_cmd())
+    block.send(calclr_cmd())
+    for pair in REVIEW_D_OUT_OF_RANGE[:2]:
+        block.send(calpair_cmd(*pair))
+    assert block.fit_reject
+    block.adc_reset()
+    assert block.send(fit_cmd()).refused and block.fit_reject and len(block.pairs) == 2
+    block.core_reset()
+    assert not block.fit_reject and block.pairs == []
+    assert block.send(fit_cmd()).refused and block.cmd_error and not block.fit_reject
+    assert not block.curve_valid
+
+
+def test_fit_after_a_refused_pair():
+    block = loaded_block()
+    block.send(calclr_cmd())
+    for k in range(64):
+        assert not block.send(calpair_cmd(k - 32, 100 + k, 1000 + 50 * k)).refused
+    assert block.send(calpair_cmd(0, 100, 1000)).refused and block.cmd_error
+    result = block.send(fit_cmd())
+    assert not result.refused and result.fit is not None and not block.cmd_error
+
+
 def test_capture_and_resets():
     block = loaded_block()
     block.send(capture_cmd())
