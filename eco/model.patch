Release 1.1 distance ceiling (DIST_MAX), reference model and its tests
Applied by make to a copy of model/ and tests/; the frozen sources stay as released in 1.0.

diff -ruN a/model/fmu_model.py b/model/fmu_model.py
--- a/model/fmu_model.py	2026-12-23 20:56:44.331795702 +0000
+++ b/model/fmu_model.py	2026-12-23 20:56:50.877536899 +0000
@@ -52,12 +52,14 @@
     sy:       int = 6
     gate_thr: int = 0
     ratio:    int = 0
+    dist_max: int = DISTANCE_NONE
 
     def __post_init__(self):
         _check_range("sx", self.sx, 0, 7)
         _check_range("sy", self.sy, 0, 7)
         _check_range("gate_thr", self.gate_thr, 0, 0xFFFF)
         _check_range("ratio", self.ratio, 0, 255)
+        _check_range("dist_max", self.dist_max, 0, DISTANCE_NONE)
 
 
 @dataclass
@@ -312,6 +314,8 @@
     for index, result in enumerate(lm_results):
         if not result["passed"]:
             continue
+        if result["d1"] > cfg.dist_max:
+            continue
         entry = conflict[result["best_kp"]]
         if entry[0] != index:
             continue
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-23 20:56:44.335422374 +0000
+++ b/tests/test_model.py	2026-12-23 20:59:17.967454118 +0000
@@ -497,6 +497,141 @@
 
 
 # ============================================================================
+# Distance ceiling
+# ============================================================================
+
+def release_1_0_records(result):
+    # the final pass of release 1.0, which has no ceiling
+    records = [pair(index, entry["best_kp"], entry["d1"])
+               for index, entry in enumerate(result.lm_results)
+               if entry["passed"] and result.conflict[entry["best_kp"]][0] == index]
+    return records + [terminator(len(records))]
+
+
+def far_descriptor(dist):
+    # a landmark descriptor at exactly dist from a keypoint of all -128 bytes
+    steps = []
+    while dist:
+        step = min(int(dist ** 0.5), 255)
+        steps.append(step)
+        dist -= step * step
+    assert len(steps) <= 64
+    return [-128 + step for step in steps] + [-128] * (64 - len(steps))
+
+
+def one_candidate_frame(distances):
+    # one keypoint a cell in row 0, one landmark over each at the given distance
+    kps = [keypoint(row0_center(column), 512, [-128] * 64) for column in range(len(distances))]
+    lms = [landmark(row0_center(column), 512, 0, 0, desc=far_descriptor(dist))
+           for column, dist in enumerate(distances)]
+    return kps, lms
+
+
+def test_ceiling_zero_sends_exact_duplicates_only():
+    kps, lms = one_candidate_frame([1, 0, 4, 0])
+    result = run_frame(Config(dist_max=0), kps, lms)
+    assert [entry["d1"] for entry in result.lm_results] == [1, 0, 4, 0]
+    assert result.records == [pair(1, 1, 0), pair(3, 3, 0), terminator(2)]
+    assert result.counters["match_count"] == 2
+
+
+def test_ceiling_equality_passes_and_one_less_fails():
+    kps = [keypoint(fixed(10), fixed(10), descriptor((3, -5)))]
+    lms = [landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((3, 7)))]
+    assert run_frame(Config(dist_max=144), kps, lms).records == [pair(0, 0, 144), terminator(1)]
+    refused = run_frame(Config(dist_max=143), kps, lms)
+    assert refused.records == [TERMINATOR_EMPTY]
+    assert refused.counters["match_count"] == 0
+
+
+def test_far_one_candidate_landmark_refused():
+    kps, lms = one_candidate_frame([4161600, 2775642, 2775643, 0])
+    result = run_frame(Config(dist_max=2775642), kps, lms)
+    assert all(entry["passed"] and entry["d2"] == NONE_DISTANCE for entry in result.lm_results)
+    assert result.records == [pair(1, 1, 2775642), pair(3, 3, 0), terminator(2)]
+
+
+def test_two_candidates_passing_ratio_refused_above_ceiling():
+    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
+           keypoint(fixed(11), fixed(10), descriptor((0, 20)))]
+    lms = [landmark(fixed(10), fixed(10), 16, 16)]
+    cfg = Config(ratio=64, dist_max=99)
+    result = run_frame(cfg, kps, lms)
+    assert result.lm_results[0]["passed"] and result.lm_results[0]["d1"] == 100
+    assert result.records == [TERMINATOR_EMPTY]
+    assert run_frame(Config(ratio=64, dist_max=100), kps, lms).records == [pair(0, 0, 100), terminator(1)]
+
+
+def test_largest_distance_at_the_ceiling():
+    kps, lms = one_candidate_frame([4161600])
+    assert run_frame(Config(), kps, lms).records == [pair(0, 0, 4161600), terminator(1)]
+    assert run_frame(Config(dist_max=4161600), kps, lms).records == [pair(0, 0, 4161600), terminator(1)]
+    assert run_frame(Config(dist_max=4161599), kps, lms).records == [TERMINATOR_EMPTY]
+
+
+def test_reset_value_gives_release_1_0_records():
+    generator = random.Random(11)
+    settings = [dict(sx=6, sy=6, gate_thr=fixed(60), ratio=220),
+                dict(sx=7, sy=7, gate_thr=fixed(200), ratio=255)]
+    for values in settings:
+        cfg = Config(**values)
+        kps = [keypoint(generator.randrange(fixed(1024)), generator.randrange(fixed(1024)),
+                        [generator.randrange(-128, 128) for _ in range(64)]) for _ in range(300)]
+        kps.sort(key=lambda k: cell_of(cfg, k.x, k.y))
+        lms = []
+        for _ in range(60):
+            target = generator.choice(kps)
+            desc = [max(-128, min(127, byte + generator.randint(-20, 20))) for byte in target.desc]
+            lms.append(landmark(target.x, target.y, fixed(40), fixed(40), a=4096, c=4096, desc=desc))
+        result = run_frame(cfg, kps, lms)
+        assert result.counters["match_count"] >= 5
+        assert result.records == release_1_0_records(result)
+        for dist_max in (0x3FFFFF, 0x3F8040):
+            assert run_frame(Config(dist_max=dist_max, **values), kps, lms).records == result.records
+
+
+def test_ceiling_leaves_conflict_table_and_results_unchanged():
+    # landmarks 2 and 4 lose their keypoints to landmarks 1 and 3
+    kps = [keypoint(row0_center(column), 512, [-128] * 64) for column in range(3)]
+    lms = [landmark(row0_center(column), 512, 0, 0, desc=far_descriptor(dist))
+           for column, dist in ((0, 0), (1, 50), (1, 60), (2, 9000), (2, 2000000))]
+    outcomes = [run_frame(Config(ratio=255, dist_max=dist_max), kps, lms)
+                for dist_max in (0x3FFFFF, 8999, 49, 0)]
+    for outcome in outcomes[1:]:
+        assert outcome.conflict == outcomes[0].conflict
+        assert outcome.candidates == outcomes[0].candidates
+        assert outcome.lm_results == outcomes[0].lm_results
+        for name in ("kp_dropped", "lm_count", "lm_dropped", "cand_count"):
+            assert outcome.counters[name] == outcomes[0].counters[name]
+    assert outcomes[0].conflict[:3] == [(0, 0), (1, 50), (3, 9000)]
+    assert [[p[0] for p in outcome.pairs] for outcome in outcomes] == [[0, 1, 3], [0, 1], [0], [0]]
+    assert [outcome.counters["match_count"] for outcome in outcomes] == [3, 2, 1, 1]
+    assert [outcome.records[-1] for outcome in outcomes] == [terminator(3), terminator(2), terminator(1),
+                                                             terminator(1)]
+
+
+def test_far_landmark_keeps_its_keypoint_from_a_later_landmark():
+    # A names keypoint 0 in the table but is above the ceiling, and B, whose
+    # best keypoint is also 0, still sends nothing
+    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
+           keypoint(fixed(11), fixed(10), descriptor((0, 90)))]
+    lms = [landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((0, 30))),
+           landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((0, -20)))]
+    result = run_frame(Config(ratio=255, dist_max=399), kps, lms)
+    assert [entry["best_kp"] for entry in result.lm_results] == [0, 0]
+    assert result.conflict[0] == (0, 400)
+    assert release_1_0_records(result) == [pair(0, 0, 400), terminator(1)]
+    assert result.records == [TERMINATOR_EMPTY]
+
+
+def test_ceiling_out_of_range_refused():
+    with pytest.raises(ValueError):
+        Config(dist_max=0x400000)
+    with pytest.raises(ValueError):
+        Config(dist_max=-1)
+
+
+# ============================================================================
 # Result stream and counters
 # ============================================================================
 
