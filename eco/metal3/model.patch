Release 1.3 single-candidate reject (RATIO.REJECT_SINGLE), reference model and its tests
Applied by make after the patches of release 1.1 to a copy of model/ and tests/; the frozen sources stay as released in 1.0.

diff -ruN a/model/fmu_model.py b/model/fmu_model.py
--- a/model/fmu_model.py	2026-12-24 07:02:05.075242639 +0000
+++ b/model/fmu_model.py	2026-12-24 07:02:17.868564159 +0000
@@ -48,11 +48,12 @@
 
 @dataclass
 class Config:
-    sx:       int = 6
-    sy:       int = 6
-    gate_thr: int = 0
-    ratio:    int = 0
-    dist_max: int = DISTANCE_NONE
+    sx:            int = 6
+    sy:            int = 6
+    gate_thr:      int = 0
+    ratio:         int = 0
+    dist_max:      int = DISTANCE_NONE
+    reject_single: int = 0
 
     def __post_init__(self):
         _check_range("sx", self.sx, 0, 7)
@@ -60,6 +61,7 @@
         _check_range("gate_thr", self.gate_thr, 0, 0xFFFF)
         _check_range("ratio", self.ratio, 0, 255)
         _check_range("dist_max", self.dist_max, 0, DISTANCE_NONE)
+        _check_range("reject_single", self.reject_single, 0, 1)
 
 
 @dataclass
@@ -154,11 +156,11 @@
     return sum((p - q) * (p - q) for p, q in zip(desc_a, desc_b, strict=True))
 
 
-def ratio_pass(n, d1, d2, r):
+def ratio_pass(n, d1, d2, r, reject_single=0):
     if n == 0:
         return False
     if n == 1:
-        return True
+        return not reject_single
     return 256 * d1 <= r * d2
 
 
@@ -302,7 +304,7 @@
                 conflict[number] = (index, dist)
 
         lm_results.append(dict(valid=True,
-                               passed=ratio_pass(count, d1, d2, cfg.ratio),
+                               passed=ratio_pass(count, d1, d2, cfg.ratio, cfg.reject_single),
                                best_kp=best,
                                d1=d1,
                                d2=d2,
--- a/tests/test_model.py	2026-12-24 07:02:05.078711283 +0000
+++ b/tests/test_model.py	2026-12-24 07:02:24.133812608 +0000
@@ -632,6 +632,105 @@
 
 
 # ============================================================================
+# Single-candidate reject
+# ============================================================================
+
+def test_reject_single_fails_one_candidate_landmark():
+    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10)))]
+    lms = [landmark(fixed(10), fixed(10), 16, 16)]
+    assert ratio_pass(1, 100, NONE_DISTANCE, 255)
+    assert not ratio_pass(1, 100, NONE_DISTANCE, 255, 1)
+    assert not ratio_pass(1, 0, NONE_DISTANCE, 0, True)
+    refused = run_frame(Config(ratio=255, reject_single=1), kps, lms)
+    assert refused.lm_results[0]["passed"] is False
+    assert refused.lm_results[0]["candidates"] == 1
+    assert refused.records == [TERMINATOR_EMPTY]
+    assert refused.counters["match_count"] == 0
+    assert run_frame(Config(ratio=255), kps, lms).records == [pair(0, 0, 100), terminator(1)]
+
+
+def test_reject_single_leaves_two_candidates_and_none():
+    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
+           keypoint(fixed(11), fixed(10), descriptor((0, 20)))]
+    lms = [landmark(fixed(10), fixed(10), 16, 16)]
+    for reject_single in (0, 1):
+        assert ratio_pass(2, 100, 400, 64, reject_single)
+        assert not ratio_pass(2, 100, 400, 63, reject_single)
+        assert not ratio_pass(0, NONE_DISTANCE, NONE_DISTANCE, 255, reject_single)
+        passing = run_frame(Config(ratio=64, reject_single=reject_single), kps, lms)
+        assert passing.records == [pair(0, 0, 100), terminator(1)]
+        failing = run_frame(Config(ratio=63, reject_single=reject_single), kps, lms)
+        assert failing.records == [TERMINATOR_EMPTY]
+        empty = run_frame(Config(ratio=255, reject_single=reject_single), kps, [landmark(fixed(900), 0, 0, 0)])
+        assert empty.lm_results[0]["passed"] is False
+
+
+def test_refused_single_keeps_its_keypoint_from_a_later_landmark():
+    # landmark 0 has keypoint 0 alone and holds its entry, so landmark 1,
+    # whose best keypoint is also 0, sends nothing once landmark 0 is refused
+    kps = [keypoint(row0_center(0), 512, descriptor((0, 10))),
+           keypoint(row0_center(1), 512, descriptor((0, 40)))]
+    lms = [landmark(row0_center(0), 512, 0, 0, desc=descriptor((0, 12))),
+           landmark(CELL_64, 512, 600, 16, desc=descriptor((0, 20)))]
+    outcomes = [run_frame(Config(ratio=255, reject_single=value), kps, lms) for value in (0, 1)]
+    assert [entry["candidates"] for entry in outcomes[0].lm_results] == [1, 2]
+    assert [entry["best_kp"] for entry in outcomes[0].lm_results] == [0, 0]
+    assert outcomes[0].records == [pair(0, 0, 4), terminator(1)]
+    assert outcomes[1].records == [TERMINATOR_EMPTY]
+    assert [entry["passed"] for entry in outcomes[1].lm_results] == [False, True]
+    assert outcomes[1].conflict == outcomes[0].conflict
+    assert outcomes[1].conflict[:2] == [(0, 4), (1, 400)]
+    assert outcomes[1].candidates == outcomes[0].candidates
+    for name in ("kp_dropped", "lm_count", "lm_dropped", "cand_count"):
+        assert outcomes[1].counters[name] == outcomes[0].counters[name]
+
+
+def test_reject_single_counts_only_records_sent():
+    # one keypoint a cell, landmarks 0 and 2 alone over theirs, landmark 1 over two
+    kps = [keypoint(row0_center(0), 512, descriptor((0, 10))),
+           keypoint(row0_center(1), 512, descriptor((0, 10))),
+           keypoint(row0_center(1) + 16, 512, descriptor((0, 50))),
+           keypoint(row0_center(2), 512, descriptor((0, 10)))]
+    lms = [landmark(row0_center(0), 512, 0, 0),
+           landmark(row0_center(1), 512, 32, 0),
+           landmark(row0_center(2), 512, 0, 0, desc=descriptor((0, 11)))]
+    result = run_frame(Config(ratio=255, reject_single=1), kps, lms)
+    assert [entry["candidates"] for entry in result.lm_results] == [1, 2, 1]
+    assert result.records == [pair(1, 1, 100), terminator(1)]
+    assert result.counters["match_count"] == 1
+    kept = run_frame(Config(ratio=255), kps, lms)
+    assert kept.records == [pair(0, 0, 100), pair(1, 1, 100), pair(2, 3, 1), terminator(3)]
+
+
+def test_reject_single_reset_value_gives_release_1_1_records():
+    generator = random.Random(13)
+    cfg = Config(sx=6, sy=6, gate_thr=fixed(30), ratio=230)
+    assert cfg.reject_single == 0
+    kps = [keypoint(generator.randrange(fixed(1024)), generator.randrange(fixed(1024)),
+                    [generator.randrange(-128, 128) for _ in range(64)]) for _ in range(300)]
+    kps.sort(key=lambda k: cell_of(cfg, k.x, k.y))
+    lms = []
+    for _ in range(80):
+        target = generator.choice(kps)
+        desc = [max(-128, min(127, byte + generator.randint(-20, 20))) for byte in target.desc]
+        lms.append(landmark(target.x, target.y, fixed(40), fixed(40), a=4096, c=4096, desc=desc))
+    result = run_frame(cfg, kps, lms)
+    singles = [index for index, entry in enumerate(result.lm_results) if entry["candidates"] == 1]
+    assert singles and result.counters["match_count"] >= 5
+    assert result.records == release_1_0_records(result)
+    refused = run_frame(Config(sx=6, sy=6, gate_thr=fixed(30), ratio=230, reject_single=1), kps, lms)
+    assert refused.conflict == result.conflict
+    assert refused.pairs == [p for p in result.pairs if p[0] not in singles]
+
+
+def test_reject_single_out_of_range_refused():
+    with pytest.raises(ValueError):
+        Config(reject_single=2)
+    with pytest.raises(ValueError):
+        Config(reject_single=-1)
+
+
+# ============================================================================
 # Result stream and counters
 # ============================================================================
 
