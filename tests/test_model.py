# ============================================================================
# test_model.py
# Corner cases of the reference model
# ============================================================================

import random

import pytest

from model.fmu_model import (
    Config, Keypoint, Landmark, run_frame, keypoint_beats, end_keypoint_beats,
    landmark_beats, end_landmark_beats, cell_of, gate_cells, mahalanobis,
    saturate_q7_4, distance, ratio_pass,
)

TERMINATOR_EMPTY = 1 << 63
NONE_DISTANCE    = 0x3FFFFF
CELL_64          = 1024            # 64-pixel cell in Q.4 raw units
CELL_128         = 2048            # 128-pixel cell in Q.4 raw units


# ============================================================================
# Helpers
# ============================================================================

def fixed(pixels):
    return round(pixels * 16)


def descriptor(*settings):
    values = [0] * 64
    for index, value in settings:
        values[index] = value
    return values


def keypoint(x, y, desc=None, beats=3):
    return Keypoint(x=x, y=y, desc=desc if desc is not None else descriptor(), beats=beats)


def landmark(u, v, hw_x, hw_y, a=0, b=0, c=0, desc=None, beats=5):
    return Landmark(u=u, v=v, hw_x=hw_x, hw_y=hw_y, a=a, b=b, c=c,
                    desc=desc if desc is not None else descriptor(), beats=beats)


def pair(landmark_number, keypoint_number, dist):
    return dist | (keypoint_number << 32) | (landmark_number << 48) | (1 << 62)


def terminator(pair_count):
    return (pair_count << 32) | (1 << 63)


def candidate_keypoints(result, landmark_number=0):
    return [k for (l, k, _) in result.candidates if l == landmark_number]


def row0_center(column):
    return column * CELL_64 + CELL_64 // 2


# ============================================================================
# Mahalanobis arithmetic
# ============================================================================

def test_truncation_readings_differ_and_model_floors_twice():
    a, dx = 3072, 37                                        # 0.375 and 2.3125 pixels
    floored_twice = (((dx * dx) >> 4) * a) >> 13
    floored_once = (a * dx * dx) >> 17
    product_first = (((a * dx) >> 13) * dx) >> 4
    assert (floored_twice, floored_once, product_first) == (31, 32, 30)
    assert mahalanobis(dx, 0, a, 0, 0) == 31
    assert mahalanobis(0, dx, 0, 0, a) == 31

    # the gate decision follows the same reading
    kp = [keypoint(fixed(100) + dx, fixed(100))]
    lm = [landmark(fixed(100), fixed(100), fixed(8), fixed(8), a=a)]
    assert candidate_keypoints(run_frame(Config(gate_thr=31), kp, lm)) == [0]
    assert candidate_keypoints(run_frame(Config(gate_thr=30), kp, lm)) == []


def test_mahalanobis_floors_toward_minus_infinity():
    # dx*dy = -777 floors to -49, and 2b times it floors to -12
    assert mahalanobis(-37, 21, 3072, 1000, 5000) == 31 - 12 + 16
    assert mahalanobis(37, -21, 3072, 1000, 5000) == 35
    assert mahalanobis(4, 4, 0, -1, 0) == -1


def test_cross_term_doubles_before_floor():
    b, dx, dy = 1, 256, 256
    floor_of_double = (2 * b * ((dx * dy) >> 4)) >> 13
    double_of_floor = 2 * ((b * ((dx * dy) >> 4)) >> 13)
    assert (floor_of_double, double_of_floor) == (1, 0)
    assert mahalanobis(dx, dy, 0, b, 0) == 1
    assert mahalanobis(dx, -dy, 0, b, 0) == -1


def test_mahalanobis_extremes_fit_signed_q19_4():
    largest = mahalanobis(-2048, -2048, 32767, 32767, 32767)
    smallest = mahalanobis(-2048, -2048, -32768, -32768, -32768)
    assert largest == 1048544 + 2097088 + 1048544
    assert smallest == -1048576 - 2097152 - 1048576
    assert -(1 << 23) <= smallest and largest < (1 << 23)


# ============================================================================
# Saturation of the gate differences
# ============================================================================

def test_saturate_q7_4_limits():
    assert saturate_q7_4(2047) == (2047, False)
    assert saturate_q7_4(2048) == (2047, True)
    assert saturate_q7_4(-2048) == (-2048, False)
    assert saturate_q7_4(-2049) == (-2048, True)


def test_positive_saturation_fails_gate_179_pixels_away():
    # 128-pixel cells, box 16..136 pixels overlaps columns 0 and 1
    cfg = Config(sx=7, sy=7, gate_thr=fixed(256))
    u, v = fixed(76), fixed(10)
    kps = [keypoint(u + 2047, v),                           # 127.9375 exact
           keypoint(u + 2048, v),                           # 128.0, saturates
           keypoint(u + fixed(179), v)]                     # 179 pixels, saturates
    lms = [landmark(u, v, fixed(60), fixed(2), a=128)]      # a = 1/64
    assert gate_cells(cfg, lms[0]) == [0, 1]
    assert mahalanobis(2047, 0, 128, 0, 0) == fixed(255.75)
    assert candidate_keypoints(run_frame(cfg, kps, lms)) == [0]


def test_negative_saturation_fails_gate():
    cfg = Config(sx=7, sy=7, gate_thr=fixed(256))
    u, v = fixed(179), fixed(10)
    kps = [keypoint(0, v),                                  # -179 pixels
           keypoint(u - 2049, v),                           # -128.0625, saturates
           keypoint(u - 2048, v)]                           # -128.0 exact
    lms = [landmark(u, v, fixed(60), fixed(2), a=128)]
    assert gate_cells(cfg, lms[0]) == [0, 1]
    assert mahalanobis(-2048, 0, 128, 0, 0) == fixed(256)
    assert candidate_keypoints(run_frame(cfg, kps, lms)) == [2]


def test_row_saturation_fails_gate():
    cfg = Config(sx=7, sy=7, gate_thr=fixed(256))
    u, v = fixed(10), fixed(76)
    kps = [keypoint(u, v + 2047), keypoint(u, fixed(255))]
    lms = [landmark(u, v, fixed(2), fixed(60), c=128)]
    assert gate_cells(cfg, lms[0]) == [0, 16]
    assert candidate_keypoints(run_frame(cfg, kps, lms)) == [0]


# ============================================================================
# Gate threshold
# ============================================================================

def test_negative_m_passes():
    kps = [keypoint(fixed(101), fixed(101))]
    lms = [landmark(fixed(100), fixed(100), fixed(8), fixed(8), b=-8192)]
    assert mahalanobis(16, 16, 0, -8192, 0) == fixed(-2)
    assert candidate_keypoints(run_frame(Config(gate_thr=0), kps, lms)) == [0]


def test_threshold_equality_passes():
    kps = [keypoint(fixed(102), fixed(100))]
    lms = [landmark(fixed(100), fixed(100), fixed(8), fixed(8), a=8192)]
    assert mahalanobis(32, 0, 8192, 0, 0) == fixed(4)
    assert candidate_keypoints(run_frame(Config(gate_thr=fixed(4)), kps, lms)) == [0]
    assert candidate_keypoints(run_frame(Config(gate_thr=fixed(4) - 1), kps, lms)) == []


# ============================================================================
# Gate cells
# ============================================================================

def test_cell_of_uses_both_shifts():
    cfg = Config(sx=3, sy=5)
    assert cell_of(cfg, fixed(8) * 15 + 5, fixed(32) * 2) == 2 * 16 + 15
    assert cell_of(cfg, fixed(8) * 16, 0) is None
    assert cell_of(cfg, 0, fixed(32) * 16) is None


def test_closed_box_upper_edge_includes_next_cell():
    cfg = Config()
    kps = [keypoint(CELL_64, fixed(10))]                    # first pixel of column 1
    touching = landmark(1000, fixed(10), 24, fixed(1))      # box ends at 1024
    short = landmark(1000, fixed(10), 23, fixed(1))
    assert gate_cells(cfg, touching) == [0, 1]
    assert gate_cells(cfg, short) == [0]
    assert candidate_keypoints(run_frame(cfg, kps, [touching])) == [0]
    assert candidate_keypoints(run_frame(cfg, kps, [short])) == []


def test_closed_box_lower_edge_starts_in_its_cell():
    cfg = Config()
    kps = [keypoint(CELL_64 - 1, fixed(10))]                # last pixel of column 0
    starting = landmark(1048, fixed(10), 24, fixed(1))      # box starts at 1024
    reaching = landmark(1048, fixed(10), 25, fixed(1))
    assert gate_cells(cfg, starting) == [1]
    assert gate_cells(cfg, reaching) == [0, 1]
    assert candidate_keypoints(run_frame(cfg, kps, [starting])) == []
    assert candidate_keypoints(run_frame(cfg, kps, [reaching])) == [0]


def test_closed_box_row_edges():
    cfg = Config()
    assert gate_cells(cfg, landmark(fixed(10), 1000, fixed(1), 24)) == [0, 16]
    assert gate_cells(cfg, landmark(fixed(10), 1000, fixed(1), 23)) == [0]


def test_gate_cells_in_row_order():
    cfg = Config()
    lm = landmark(3 * CELL_64, 5 * CELL_64, 100, 100)
    assert gate_cells(cfg, lm) == [4 * 16 + 2, 4 * 16 + 3, 5 * 16 + 2, 5 * 16 + 3]


def test_gate_order_is_row_order_across_cells():
    cfg = Config()
    kps = [keypoint(row0_center(0), row0_center(0)),        # cell 0
           keypoint(row0_center(1), row0_center(0)),        # cell 1
           keypoint(row0_center(0), row0_center(1)),        # cell 16
           keypoint(row0_center(1), row0_center(1))]        # cell 17
    lms = [landmark(CELL_64, CELL_64, fixed(40), fixed(40))]
    assert candidate_keypoints(run_frame(cfg, kps, lms)) == [0, 1, 2, 3]


def test_gate_cells_clipped_at_grid():
    cfg = Config()
    top_right = landmark(16 * CELL_64 - 1, 16 * CELL_64 - 1, 2047, 2047)
    assert gate_cells(cfg, top_right) == [r * 16 + c for r in (14, 15) for c in (14, 15)]
    assert gate_cells(cfg, landmark(-100, 100, 200, 0)) == [0]
    assert gate_cells(cfg, landmark(-2000, 100, 100, 0)) == []
    assert gate_cells(cfg, landmark(100, -2000, 0, 100)) == []
    assert gate_cells(cfg, landmark(20000, 100, 100, 0)) == []
    assert gate_cells(cfg, landmark(100, 16 * CELL_64, 0, 0)) == []


def test_edge_landmark_with_negative_predicted_pixel():
    cfg = Config(gate_thr=fixed(30))
    kps = [keypoint(fixed(2), fixed(1))]
    lm = landmark(fixed(-3), fixed(-1), fixed(8), fixed(8), a=8192, c=8192)
    assert gate_cells(cfg, lm) == [0]
    assert mahalanobis(fixed(5), fixed(2), 8192, 0, 8192) == fixed(29)
    result = run_frame(cfg, kps, [lm])
    assert result.records == [pair(0, 0, 0), terminator(1)]


# ============================================================================
# Keypoint numbering and drops
# ============================================================================

def test_frames_are_independent_after_full_frame():
    cfg = Config(sx=3, sy=3, ratio=255)
    full = [keypoint(fixed(8 * (n % 16) + 4), fixed(8 * (n // 16) + 4), descriptor((0, 1)))
            for n in range(256)]
    sparse = [keypoint(fixed(8 * 15 + 4), fixed(8 * 15 + 4))]
    lms = [landmark(fixed(12), fixed(12), fixed(8), fixed(8))]

    alone = run_frame(cfg, sparse, lms)
    first = run_frame(cfg, full, lms)
    after = run_frame(cfg, sparse, lms)

    assert first.counters["cand_count"] > 0
    assert after.candidates == []
    assert after.records == [TERMINATOR_EMPTY]
    assert (after.records, after.candidates, after.conflict, after.counters,
            after.lm_results) == (alone.records, alone.candidates, alone.conflict,
                                  alone.counters, alone.lm_results)


def test_512_uniform_keypoints_no_drop():
    cfg = Config(sx=3, sy=3, ratio=255)
    kps = []
    for cell in range(256):
        column, row = cell % 16, cell // 16
        for offset in (2, 5):
            kps.append(keypoint(fixed(8 * column + offset), fixed(8 * row + offset),
                                descriptor((0, 2))))
    kps[300] = keypoint(kps[300].x, kps[300].y, descriptor((0, 1)))
    lms = [landmark(fixed(64), fixed(64), fixed(64), fixed(64))]
    result = run_frame(cfg, kps, lms)
    assert result.counters["kp_dropped"] == 0
    assert result.counters["cand_count"] == 512
    assert candidate_keypoints(result) == list(range(512))
    assert result.records == [pair(0, 300, 1), terminator(1)]


def test_1920_by_1080_frame_no_drop():
    cfg = Config(sx=7, sy=7, ratio=255)
    generator = random.Random(7)
    kps = [keypoint(generator.randrange(fixed(1920)), generator.randrange(fixed(1080)),
                    [generator.randrange(-128, 128) for _ in range(64)])
           for _ in range(512)]
    kps.sort(key=lambda k: cell_of(cfg, k.x, k.y))
    target = kps[417]
    lms = [landmark(target.x, target.y, 0, 0, desc=target.desc)]
    result = run_frame(cfg, kps, lms)
    assert result.counters["kp_dropped"] == 0
    assert result.lm_results[0]["best_kp"] == 417
    assert result.lm_results[0]["d1"] == 0


def test_out_of_order_and_outside_grid_drops_keep_numbering():
    cfg = Config(ratio=255)
    kps = [keypoint(row0_center(5), 512, descriptor((0, 9))),
           keypoint(3 * CELL_64 + 512, 512),                # cell 3 after 5, dropped
           keypoint(20000, 512),                            # column 19, dropped
           keypoint(row0_center(5) + 8, 512, descriptor((0, 1))),
           keypoint(row0_center(6), 512, descriptor((0, 5)))]
    lms = [landmark(row0_center(5), 512, 2047, 16)]
    assert gate_cells(cfg, lms[0]) == [3, 4, 5, 6, 7]
    result = run_frame(cfg, kps, lms)
    assert result.counters["kp_dropped"] == 2
    assert candidate_keypoints(result) == [0, 3, 4]
    assert result.conflict[1] is None and result.conflict[2] is None
    assert result.records == [pair(0, 3, 1), terminator(1)]


def test_over_512_keypoints_take_no_storage():
    cfg = Config(ratio=255)
    kps = [keypoint(fixed(1 + n % 60), fixed(1 + n // 60), descriptor((0, 3))) for n in range(512)]
    kps.append(keypoint(fixed(30), fixed(30)))              # number 512, exact match
    kps.append(keypoint(20000, 20000, beats=2))             # number 513, three faults
    lms = [landmark(fixed(32), fixed(32), fixed(32), fixed(32))]
    result = run_frame(cfg, kps, lms)
    assert result.counters["kp_dropped"] == 2
    assert candidate_keypoints(result) == list(range(512))
    assert len(result.conflict) == 512
    assert result.lm_results[0]["best_kp"] == 0
    assert result.lm_results[0]["d1"] == 9


def test_malformed_keypoint_keeps_number_and_is_never_candidate():
    cfg = Config(ratio=255)
    kps = [keypoint(2 * CELL_64 + 1000, 512, descriptor((0, 4))),
           keypoint(5 * CELL_64 + 10, 512, beats=2),        # exact match, malformed
           keypoint(3 * CELL_64 + 512, 512, descriptor((0, 3))),
           keypoint(4 * CELL_64 + 512, 512, beats=4),
           keypoint(5 * CELL_64 + 10, 512, descriptor((0, 2)))]
    lms = [landmark(3584, 512, 2047, 16)]
    assert gate_cells(cfg, lms[0]) == [1, 2, 3, 4, 5]
    result = run_frame(cfg, kps, lms)
    assert result.counters["kp_dropped"] == 2
    assert candidate_keypoints(result) == [0, 2, 4]
    assert result.records == [pair(0, 4, 4), terminator(1)]


# ============================================================================
# Landmark numbering and drops
# ============================================================================

def test_malformed_landmark_takes_no_number_and_no_candidates():
    cfg = Config(ratio=255)
    kps = [keypoint(row0_center(0), 512), keypoint(row0_center(8), 512)]
    near = landmark(row0_center(0), 512, 16, 16, desc=descriptor((0, 2)))
    stealer = landmark(row0_center(0), 512, 16, 16, beats=4)
    far = landmark(row0_center(8), 512, 16, 16, desc=descriptor((0, 3)))
    long_record = landmark(row0_center(8), 512, 16, 16, beats=6)
    result = run_frame(cfg, kps, [near, stealer, far, long_record])
    assert result.counters["lm_count"] == 4
    assert result.counters["lm_dropped"] == 2
    assert len(result.lm_results) == 2
    assert result.records == [pair(0, 0, 4), pair(1, 1, 9), terminator(2)]


def test_landmarks_beyond_256_discarded():
    cfg = Config(ratio=255)
    kps = [keypoint(fixed(10), fixed(10))]
    numbered = [landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((0, 10)))
                for _ in range(256)]
    late = [landmark(fixed(10), fixed(10), 16, 16) for _ in range(2)]
    late_malformed = [landmark(fixed(10), fixed(10), 16, 16, beats=1)]
    result = run_frame(cfg, kps, numbered + late + late_malformed)
    assert result.counters["lm_count"] == 259
    assert result.counters["lm_dropped"] == 3
    assert result.counters["cand_count"] == 256
    assert len(result.lm_results) == 256
    assert result.conflict[0] == (0, 100)
    assert result.records == [pair(0, 0, 100), terminator(1)]


# ============================================================================
# Tracking and ratio test
# ============================================================================

def test_ratio_one_candidate_passes_at_zero_ratio():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10)))]
    lms = [landmark(fixed(10), fixed(10), 16, 16)]
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.lm_results[0]["d2"] == NONE_DISTANCE
    assert result.records == [pair(0, 0, 100), terminator(1)]


def test_ratio_two_candidates_at_zero_ratio_fails():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
           keypoint(fixed(11), fixed(10), descriptor((0, 20)))]
    lms = [landmark(fixed(10), fixed(10), 16, 16)]
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.lm_results[0]["passed"] is False
    assert result.records == [TERMINATOR_EMPTY]


def test_ratio_boundary_without_division():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
           keypoint(fixed(11), fixed(10), descriptor((0, 20)))]
    lms = [landmark(fixed(10), fixed(10), 16, 16)]
    assert ratio_pass(2, 100, 400, 64)
    assert not ratio_pass(2, 100, 400, 63)
    assert run_frame(Config(ratio=64), kps, lms).records == [pair(0, 0, 100), terminator(1)]
    assert run_frame(Config(ratio=63), kps, lms).records == [TERMINATOR_EMPTY]


def test_ratio_no_candidate_fails():
    assert not ratio_pass(0, NONE_DISTANCE, NONE_DISTANCE, 255)
    result = run_frame(Config(ratio=255), [], [landmark(0, 0, 0, 0)])
    assert result.lm_results[0] == dict(valid=True, passed=False, best_kp=None,
                                        d1=NONE_DISTANCE, d2=NONE_DISTANCE, candidates=0)


def test_best_tie_keeps_first_candidate():
    kps = [keypoint(row0_center(0), 512, descriptor((0, 7))),
           keypoint(row0_center(1), 512, descriptor((0, 7))),
           keypoint(row0_center(1) + 1, 512, descriptor((0, 9)))]
    lms = [landmark(CELL_64, 512, 600, 16, desc=descriptor((0, 7)))]
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.lm_results[0]["best_kp"] == 0
    assert (result.lm_results[0]["d1"], result.lm_results[0]["d2"]) == (0, 0)
    assert result.records == [pair(0, 0, 0), terminator(1)]


def test_second_best_takes_equal_distance():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
           keypoint(fixed(11), fixed(10), descriptor((0, 10))),
           keypoint(fixed(12), fixed(10), descriptor((0, 12)))]
    lms = [landmark(fixed(10), fixed(10), 64, 64)]
    result = run_frame(Config(ratio=255), kps, lms)
    assert (result.lm_results[0]["d1"], result.lm_results[0]["d2"]) == (100, 100)
    assert result.records == [TERMINATOR_EMPTY]


# ============================================================================
# Conflict table
# ============================================================================

def test_conflict_tie_keeps_first_landmark():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10)))]
    lms = [landmark(fixed(10), fixed(10), 16, 16),
           landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((0, 20)))]
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.conflict[0] == (0, 100)
    assert result.records == [pair(0, 0, 100), terminator(1)]


def test_conflict_strictly_smaller_replaces():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10)))]
    lms = [landmark(fixed(10), fixed(10), 16, 16),
           landmark(fixed(10), fixed(10), 16, 16, desc=descriptor((0, 11)))]
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.conflict[0] == (1, 1)
    assert result.records == [pair(1, 0, 1), terminator(1)]


def test_conflict_takes_every_candidate_not_only_best():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
           keypoint(fixed(11), fixed(10), descriptor((0, 5)))]
    lms = [landmark(fixed(10), fixed(10), 64, 64),
           landmark(fixed(10), fixed(10), 64, 64, a=8192, desc=descriptor((0, 23)))]
    result = run_frame(Config(ratio=255), kps, lms)
    assert candidate_keypoints(result, 1) == [0]
    assert result.conflict[0] == (0, 100)
    assert result.records == [pair(0, 1, 25), terminator(1)]


def test_failing_landmark_still_claims_keypoint():
    kps = [keypoint(fixed(10), fixed(10), descriptor((0, 10))),
           keypoint(fixed(11), fixed(10), descriptor((0, 11)))]
    lms = [landmark(fixed(10), fixed(10), 64, 64),
           landmark(fixed(10), fixed(10), 64, 64, a=8192, desc=descriptor((0, -4)))]
    result = run_frame(Config(ratio=128), kps, lms)
    assert candidate_keypoints(result, 1) == [0]
    assert result.lm_results[0]["passed"] is False
    assert result.lm_results[1]["passed"] is True
    assert result.conflict[0] == (0, 100)
    assert result.records == [TERMINATOR_EMPTY]


def test_two_keypoints_of_one_conflict_word():
    filler = [keypoint(fixed(1), fixed(1)) for _ in range(40)]
    shared = [keypoint(fixed(500), fixed(500), descriptor((0, 1))),
              keypoint(fixed(501), fixed(500), descriptor((0, 2)))]
    lms = [landmark(fixed(500), fixed(500), 32, 32, desc=descriptor((0, 1))),
           landmark(fixed(500), fixed(500), 32, 32, desc=descriptor((0, 2))),
           landmark(fixed(500), fixed(500), 32, 32, desc=descriptor((0, 3)))]
    result = run_frame(Config(ratio=255), filler + shared, lms)
    assert result.candidates == [(0, 40, 0), (0, 41, 1), (1, 40, 1), (1, 41, 0),
                                 (2, 40, 4), (2, 41, 1)]
    assert (result.conflict[40], result.conflict[41]) == ((0, 0), (1, 0))
    assert result.records == [pair(0, 40, 0), pair(1, 41, 0), terminator(2)]


# ============================================================================
# Result stream and counters
# ============================================================================

def test_no_match_gives_terminator_alone():
    kps = [keypoint(fixed(10), fixed(10))]
    lms = [landmark(fixed(900), fixed(900), 16, 16)]
    result = run_frame(Config(ratio=255), kps, lms)
    assert result.records == [TERMINATOR_EMPTY]
    assert result.counters["match_count"] == 0
    assert result.counters["lm_count"] == 1


def test_empty_frame():
    result = run_frame(Config(), [], [])
    assert result.records == [TERMINATOR_EMPTY]
    assert result.pairs == [] and result.candidates == [] and result.lm_results == []
    assert result.conflict == [None] * 512
    assert result.counters == dict(kp_dropped=0, lm_count=0, lm_dropped=0,
                                   cand_count=0, match_count=0)


def test_result_record_fields_at_their_widths():
    kps = [keypoint(fixed(10), fixed(10)) for _ in range(511)]
    kps.append(keypoint(fixed(1020), fixed(1020), [-128] * 64))
    lms = [landmark(fixed(520), fixed(520), 0, 0) for _ in range(255)]
    lms.append(landmark(fixed(1020), fixed(1020), 0, 0, desc=[127] * 64))
    result = run_frame(Config(ratio=0), kps, lms)
    assert result.pairs == [(255, 511, 4161600)]
    assert result.records == [0x40FF01FF_003F8040, 0x80000001_00000000]
    assert result.counters["match_count"] == 1


def test_counters_saturate():
    outside = keypoint(20000, 0)
    result = run_frame(Config(), [outside] * (0xFFFFF + 3), [])
    assert result.counters["kp_dropped"] == 0xFFFFF


# ============================================================================
# Beat encoders
# ============================================================================

def test_keypoint_beats_layout():
    desc = [i - 32 for i in range(64)]
    beats = keypoint_beats(keypoint(0x7FFF, 0x1234, desc))
    assert [last for _, last in beats] == [0, 0, 1]
    assert beats[0][0] == 0x7FFF | (0x1234 << 16)
    assert beats[1][0] & 0xFF == 0xE0                       # byte 0 is -32
    assert (beats[1][0] >> (8 * 31)) & 0xFF == 0xFF         # byte 31 is -1
    assert beats[2][0] & 0xFF == 0x00                       # byte 32 is 0
    assert beats[2][0] >> (8 * 31) == 31                    # byte 63 is 31
    assert end_keypoint_beats() == [(1 << 255, 1)]


def test_landmark_beats_layout():
    lm = landmark(-48, 65535, 0x7FF, 1, a=-1, b=-32768, c=32767,
                  desc=[i - 32 for i in range(64)])
    beats = landmark_beats(lm)
    assert [last for _, last in beats] == [0, 0, 0, 0, 1]
    header = beats[0][0]
    assert header & 0x1FFFF == 0x1FFD0
    assert (header >> 17) & 0x7FF == 0x7FF
    assert (header >> 32) & 0x1FFFF == 0x0FFFF
    assert (header >> 49) & 0x7FF == 1
    assert (header >> 64) & 0xFFFF == 0xFFFF
    assert (header >> 80) & 0xFFFF == 0x8000
    assert (header >> 96) & 0xFFFF == 0x7FFF
    assert header >> 112 == 0
    assert beats[1][0] & 0xFF == 0xE0
    assert beats[4][0] >> (8 * 15) == 31
    assert end_landmark_beats() == [(1 << 127, 1)]


def test_malformed_record_beats():
    assert [last for _, last in keypoint_beats(keypoint(1, 2, beats=1))] == [1]
    assert [last for _, last in keypoint_beats(keypoint(1, 2, beats=5))] == [0, 0, 0, 0, 1]
    assert [last for _, last in landmark_beats(landmark(1, 2, 0, 0, beats=2))] == [0, 1]
    assert keypoint_beats(keypoint(1, 2, beats=5))[4][0] == 0


def test_inputs_out_of_range_are_refused():
    with pytest.raises(ValueError):
        keypoint(0x8000, 0)
    with pytest.raises(ValueError):
        landmark(0, 0, 0x800, 0)
    with pytest.raises(ValueError):
        keypoint(0, 0, [128] + [0] * 63)
    with pytest.raises(ValueError):
        Config(ratio=256)


def test_distance_is_exact():
    assert distance([127] * 64, [-128] * 64) == 64 * 255 * 255
    assert distance(descriptor((3, -5)), descriptor((3, 7))) == 144
