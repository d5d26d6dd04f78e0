diff --git a/model/prach_model.py b/model/prach_model.py
index ebc6034..3b95955 100644
--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -291,8 +291,10 @@ def short_float(x, mantissa_bits):
     return (length << mantissa_bits) | mantissa
 
 
-def is_detection(eigenvalue, factor, noise):
-    return eigenvalue * 256 > factor * max(noise, 1)
+# F floors the noise term at 2^F. Release 1.0 ignores bits [20:16] of the
+# configuration word and floors it at one LSB, which is F = 0.
+def is_detection(eigenvalue, factor, noise, floor=0):
+    return eigenvalue * 256 > factor * max(noise, 1 << floor)
 
 
 def detection_word(zone, advance, eigenvalue):
@@ -323,8 +325,9 @@ def sample_word(antenna, k, re, im):
             | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
 
 
-def config_word(root, zone_width, factor, tag):
-    return (KIND_CONFIG << 62) | (root << 54) | (zone_width << 46) | (factor << 30) | (tag << 22)
+def config_word(root, zone_width, factor, tag, floor=0):
+    return ((KIND_CONFIG << 62) | (root << 54) | (zone_width << 46) | (factor << 30) | (tag << 22)
+            | (floor << 16))
 
 
 def end_word():
@@ -348,7 +351,7 @@ def decode_ingress(word):
         zone_width = (word >> 46) & 0xFF
         if root == 0 or root >= BINS or zone_width >= BINS:
             return ("malformed",)
-        return ("config", root, zone_width, (word >> 30) & 0xFFFF, (word >> 22) & 0xFF)
+        return ("config", root, zone_width, (word >> 30) & 0xFFFF, (word >> 22) & 0xFF, (word >> 16) & 0x1F)
     if kind == KIND_END:
         return ("end",)
     return ("malformed",)
@@ -495,15 +498,16 @@ class Block:
 
         reports = []
         if self.setting:
-            _, zone_width, factor, tag = self.setting
+            _, zone_width, factor, tag, floor = self.setting
             for n, used, value in zip(bins, filled, eigen):
-                if used and is_detection(value, factor, noise):
+                if used and is_detection(value, factor, noise, floor):
                     zone, advance = zone_and_advance(n, zone_width)
                     reports.append(detection_word(zone, advance, value))
         else:
             tag = 0
 
-        # An unconfigured trailer still carries the noise of its root 1 profiles
+        # An unconfigured trailer still carries the noise of its root 1 profiles,
+        # and every trailer the estimate itself, never the floor
         reports.append(trailer_word(self.setting is None, tag, len(reports), self.dropped, noise))
 
         self.log.append({"power": power, "bins": bins, "filled": filled,
@@ -513,11 +517,15 @@ class Block:
         return reports
 
 
-def run_block(words):
+# A reset after word reset_after loses the occasion then open. Earlier
+# occasions keep their reports, so a testbench takes them before the reset.
+def run_block(words, reset_after=None):
     block = Block()
     reports = []
-    for word in words:
+    for index, word in enumerate(words):
         reports += block.accept(word)
+        if index == reset_after:
+            block.reset()
     return reports
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index f3a9177..41af3cf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -256,6 +256,125 @@ def test_full_scale_does_not_wrap():
     assert found[0]["metric"] == model.short_float(log["eigen"][0], 8)
 
 
+# ============================================================================
+# Noise floor
+# ============================================================================
+
+
+def test_floor_field():
+    word = model.config_word(22, 13, 1024, 0x5A, 31)
+    assert word == model.config_word(22, 13, 1024, 0x5A) | 0x1F << 16
+    assert model.decode_ingress(word) == ("config", 22, 13, 1024, 0x5A, 31)
+    assert model.decode_ingress(word | 1 << 21 | 0xFFFF) == model.decode_ingress(word)
+    assert model.decode_ingress(model.config_word(22, 13, 1024, 0x5A, 9))[5] == 9
+
+
+@pytest.mark.parametrize("noise", [0, 1, 2, 777, (1 << 38) - 1])
+def test_floor_zero_is_release_rule(noise):
+    for factor in (0, 1, 255, 1024, 65535):
+        threshold = factor * max(noise, 1)
+        for eigenvalue in {0, 1, threshold // 256, threshold // 256 + 1, (1 << 39) - 1}:
+            assert model.is_detection(eigenvalue, factor, noise, 0) == (eigenvalue * 256 > threshold)
+
+
+def test_floor_ties():
+    # the floor binds: a tie is no detection, one LSB above is one
+    assert not model.is_detection(4096, 256, 700, 12)
+    assert model.is_detection(4097, 256, 700, 12)
+
+    # the estimate binds
+    assert not model.is_detection(700, 256, 700, 9)
+    assert model.is_detection(701, 256, 700, 9)
+    assert not model.is_detection(600, 256, 700, 9)
+
+    # floor equal to the estimate
+    assert not model.is_detection(512, 256, 512, 9)
+    assert model.is_detection(513, 256, 512, 9)
+
+    # largest floor
+    assert not model.is_detection(1 << 31, 256, 700, 31)
+    assert model.is_detection((1 << 31) + 1, 256, 700, 31)
+    assert model.is_detection(1 << 31, 255, 700, 31)
+
+
+def floor_occasion(seed):
+    rng = random.Random(seed)
+    occasion = make_cases.samples(rng, 22, EIGHT, [(200, 13, 3, 2.0), (120, 13, 7, 5.0)], noise=12)
+    block, _ = run([END, model.config_word(22, 13, 1024, 0)] + occasion + [END])
+    log = block.log[0]
+    assert log["noise"] < 1 << 8
+    return occasion, sorted((e for e, used in zip(log["eigen"], log["filled"]) if used), reverse=True)
+
+
+def test_floor_per_occasion():
+    occasion, values = floor_occasion(56)
+    tie = values[1]
+    high = model.config_word(22, 13, tie, 0x01, 8)
+    low = model.config_word(22, 13, tie, 0x02, 0)
+    words = [END, high] + occasion[:1] + [low] + occasion[1:] + [END]
+    words += occasion[:1] + [model.config_word(22, 13, tie, 0x03, 8)] + occasion[1:] + [END]
+    words += occasion + [END]
+    _, reports = run(words)
+    assert [(t["tag"], t["count"]) for t in trailers(reports)] == [(1, 1), (2, 2), (3, 1)]
+
+
+def test_floor_cleared_by_reset():
+    occasion, values = floor_occasion(57)
+    tie = values[1]
+    words = [END, model.config_word(22, 13, tie, 0x01, 8)] + occasion[:1]
+    words += [model.config_word(22, 13, tie, 0x02, 31)] + occasion[1:100]
+    reset_after = len(words) - 1
+    words += occasion[100:] + [END] + occasion + [END]
+    words += [model.config_word(22, 13, tie, 0x03, 0)] + occasion + [END]
+    reports = [model.decode_report(word) for word in model.run_block(words, reset_after)]
+    assert [(t["tag"], t["count"], t["unconfigured"]) for t in trailers(reports)] == [(0, 0, 1), (3, 2, 0)]
+
+
+def test_trailer_reports_estimate_not_floor():
+    occasion, values = floor_occasion(58)
+    block, reports = run([END, model.config_word(22, 13, values[1], 1, 31)] + occasion + [END])
+    noise = block.log[0]["noise"]
+    assert noise < 1 << 31
+    assert reports[-1]["noise"] == model.short_float(noise, model.NOISE_MANTISSA)
+    assert reports[-1]["count"] == 0
+
+
+def test_floor_case_corners():
+    _, words, reset_after = make_cases.case_floor()
+    block = model.Block()
+    logs = []
+    for index, word in enumerate(words):
+        block.accept(word)
+        if index == reset_after:
+            logs += block.log
+            block.reset()
+    logs += block.log
+    corners = {"below": 0, "equal": 0, "tie": 0, "above": 0, "largest": 0}
+    for log in logs:
+        if log["setting"] is None:
+            continue
+        factor, floor = log["setting"][2], log["setting"][4]
+        values = [e for e, used in zip(log["eigen"], log["filled"]) if used]
+        if 1 << floor < log["noise"] and any(0 < e * 256 - factor * log["noise"] <= log["noise"] for e in values):
+            corners["below"] += 1
+        if 1 << floor == log["noise"] and any(e * 256 == factor << floor for e in values):
+            corners["equal"] += 1
+        if 1 << floor > log["noise"] and any(e * 256 == factor << floor for e in values):
+            corners["tie"] += 1
+        if 1 << floor > log["noise"] and any(e * 256 == (factor << floor) + 256 for e in values):
+            corners["above"] += 1
+        if floor == 31 and any(e * 256 > factor << floor for e in values):
+            corners["largest"] += 1
+    assert all(corners.values()), corners
+
+
+def test_release_cases_leave_floor_clear():
+    for name, build in make_cases.TOP_CASES.items():
+        if name != "floor":
+            configs = [word for word in build()[1] if word >> 62 == model.KIND_CONFIG]
+            assert all((word >> 16) & 0x1F == 0 for word in configs), name
+
+
 # ============================================================================
 # Router
 # ============================================================================
