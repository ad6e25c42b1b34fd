# ============================================================================
# fmu_model.py
# Bit-exact reference model of one matcher frame
# ============================================================================

from dataclasses import dataclass

# ============================================================================
# Constants
# ============================================================================

GRID_SIZE        = 16
CELL_COUNT       = GRID_SIZE * GRID_SIZE
KEYPOINT_LIMIT   = 512
LANDMARK_LIMIT   = 256
DESCRIPTOR_BYTES = 64
KEYPOINT_BEATS   = 3
LANDMARK_BEATS   = 5

COUNTER_MAX      = 0xFFFFF
DISTANCE_NONE    = 0x3FFFFF
Q7_4_MIN         = -2048
Q7_4_MAX         = 2047

COUNTER_NAMES = ("kp_dropped", "lm_count", "lm_dropped", "cand_count", "match_count")


# ============================================================================
# Frame inputs and result
# ============================================================================

def _check_range(name, value, low, high):
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low}..{high}")


def _check_beats(beats):
    if not isinstance(beats, int) or beats < 1:
        raise ValueError(f"beats = {beats!r} must be at least 1")


def _check_descriptor(descriptor):
    if len(descriptor) != DESCRIPTOR_BYTES:
        raise ValueError(f"descriptor has {len(descriptor)} bytes, not {DESCRIPTOR_BYTES}")
    for byte in descriptor:
        _check_range("descriptor byte", byte, -128, 127)


@dataclass
class Config:
    sx:       int = 6
    sy:       int = 6
    gate_thr: int = 0
    ratio:    int = 0

    def __post_init__(self):
        _check_range("sx", self.sx, 0, 7)
        _check_range("sy", self.sy, 0, 7)
        _check_range("gate_thr", self.gate_thr, 0, 0xFFFF)
        _check_range("ratio", self.ratio, 0, 255)


@dataclass
class Keypoint:
    x:     int
    y:     int
    desc:  list
    beats: int = KEYPOINT_BEATS

    def __post_init__(self):
        _check_range("x", self.x, 0, 0x7FFF)
        _check_range("y", self.y, 0, 0x7FFF)
        _check_descriptor(self.desc)
        _check_beats(self.beats)


@dataclass
class Landmark:
    u:     int
    v:     int
    hw_x:  int
    hw_y:  int
    a:     int
    b:     int
    c:     int
    desc:  list
    beats: int = LANDMARK_BEATS

    def __post_init__(self):
        _check_range("u", self.u, -65536, 65535)
        _check_range("v", self.v, -65536, 65535)
        _check_range("hw_x", self.hw_x, 0, 0x7FF)
        _check_range("hw_y", self.hw_y, 0, 0x7FF)
        _check_range("a", self.a, -32768, 32767)
        _check_range("b", self.b, -32768, 32767)
        _check_range("c", self.c, -32768, 32767)
        _check_descriptor(self.desc)
        _check_beats(self.beats)


@dataclass
class FrameResult:
    records:    list
    pairs:      list
    counters:   dict
    lm_results: list
    candidates: list
    conflict:   list


# ============================================================================
# Arithmetic helpers
# ============================================================================

def cell_of(cfg, x, y):
    column = x >> (4 + cfg.sx)
    row = y >> (4 + cfg.sy)
    if column >= GRID_SIZE or row >= GRID_SIZE:
        return None
    return row * GRID_SIZE + column


def _cell_span(center, half_width, shift):
    low = max((center - half_width) >> shift, 0)
    high = min((center + half_width) >> shift, GRID_SIZE - 1)
    return range(low, high + 1)


def gate_cells(cfg, lm):
    columns = _cell_span(lm.u, lm.hw_x, 4 + cfg.sx)
    rows = _cell_span(lm.v, lm.hw_y, 4 + cfg.sy)
    return [row * GRID_SIZE + column for row in rows for column in columns]


def saturate_q7_4(v):
    if v > Q7_4_MAX:
        return Q7_4_MAX, True
    if v < Q7_4_MIN:
        return Q7_4_MIN, True
    return v, False


def mahalanobis(dx, dy, a, b, c):
    # Python's >> floors toward minus infinity, as the datapath does
    xx = (dx * dx) >> 4
    xy = (dx * dy) >> 4
    yy = (dy * dy) >> 4
    return ((a * xx) >> 13) + ((2 * b * xy) >> 13) + ((c * yy) >> 13)


def distance(desc_a, desc_b):
    return sum((p - q) * (p - q) for p, q in zip(desc_a, desc_b, strict=True))


def ratio_pass(n, d1, d2, r):
    if n == 0:
        return False
    if n == 1:
        return True
    return 256 * d1 <= r * d2


def pair_record(landmark, keypoint, dist):
    return dist | (keypoint << 32) | (landmark << 48) | (1 << 62)


def terminator_record(pair_count):
    return (pair_count << 32) | (1 << 63)


# ============================================================================
# Beat encoders
# ============================================================================

def _pack_bytes(descriptor):
    word = 0
    for i, byte in enumerate(descriptor):
        word |= (byte & 0xFF) << (8 * i)
    return word


def _frame_beats(words, beats):
    # A malformed record keeps its first beats, padded with zero beats
    words = (words + [0] * beats)[:beats]
    return [(word, int(i == beats - 1)) for i, word in enumerate(words)]


def keypoint_beats(kp):
    header = kp.x | (kp.y << 16)
    words = [header, _pack_bytes(kp.desc[0:32]), _pack_bytes(kp.desc[32:64])]
    return _frame_beats(words, kp.beats)


def end_keypoint_beats():
    return [(1 << 255, 1)]


def landmark_beats(lm):
    header = ((lm.u & 0x1FFFF)
              | (lm.hw_x << 17)
              | ((lm.v & 0x1FFFF) << 32)
              | (lm.hw_y << 49)
              | ((lm.a & 0xFFFF) << 64)
              | ((lm.b & 0xFFFF) << 80)
              | ((lm.c & 0xFFFF) << 96))
    words = [header] + [_pack_bytes(lm.desc[16 * i:16 * i + 16]) for i in range(4)]
    return _frame_beats(words, lm.beats)


def end_landmark_beats():
    return [(1 << 127, 1)]


# ============================================================================
# Frame
# ============================================================================

def _count(counters, name):
    counters[name] = min(counters[name] + 1, COUNTER_MAX)


def _load(cfg, keypoints, counters):
    stored = []
    cell_members = [[] for _ in range(CELL_COUNT)]
    last_cell = -1

    for number, keypoint in enumerate(keypoints):
        cell = cell_of(cfg, keypoint.x, keypoint.y)
        kept = (number < KEYPOINT_LIMIT
                and keypoint.beats == KEYPOINT_BEATS
                and cell is not None
                and cell >= last_cell)
        if kept:
            last_cell = cell
            cell_members[cell].append(number)
        else:
            _count(counters, "kp_dropped")
        if number < KEYPOINT_LIMIT:
            stored.append(keypoint if kept else None)

    return stored, cell_members


def _number_landmarks(landmarks, counters):
    numbered = []
    for landmark in landmarks:
        _count(counters, "lm_count")
        if landmark.beats != LANDMARK_BEATS or len(numbered) == LANDMARK_LIMIT:
            _count(counters, "lm_dropped")
            continue
        numbered.append(landmark)
    return numbered


def _gate_survivors(cfg, landmark, stored, cell_members):
    for cell in gate_cells(cfg, landmark):
        for number in cell_members[cell]:
            keypoint = stored[number]
            dx, x_saturated = saturate_q7_4(keypoint.x - landmark.u)
            dy, y_saturated = saturate_q7_4(keypoint.y - landmark.v)
            if x_saturated or y_saturated:
                continue
            if mahalanobis(dx, dy, landmark.a, landmark.b, landmark.c) > cfg.gate_thr:
                continue
            yield number, keypoint


def run_frame(cfg, keypoints, landmarks):
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    stored, cell_members = _load(cfg, keypoints, counters)
    numbered = _number_landmarks(landmarks, counters)

    candidates = []
    conflict = [None] * KEYPOINT_LIMIT
    lm_results = []

    # Match
    for index, landmark in enumerate(numbered):
        count = 0
        best = None
        d1 = DISTANCE_NONE
        d2 = DISTANCE_NONE
        for number, keypoint in _gate_survivors(cfg, landmark, stored, cell_members):
            dist = distance(keypoint.desc, landmark.desc)
            candidates.append((index, number, dist))
            _count(counters, "cand_count")
            count += 1

            # Best and second
            if dist < d1:
                d2 = d1
                d1 = dist
                best = number
            elif dist < d2:
                d2 = dist

            # Conflict table
            entry = conflict[number]
            if entry is None or dist < entry[1]:
                conflict[number] = (index, dist)

        lm_results.append(dict(valid=True,
                               passed=ratio_pass(count, d1, d2, cfg.ratio),
                               best_kp=best,
                               d1=d1,
                               d2=d2,
                               candidates=count))

    # Final pass
    records = []
    pairs = []
    for index, result in enumerate(lm_results):
        if not result["passed"]:
            continue
        entry = conflict[result["best_kp"]]
        if entry[0] != index:
            continue
        pairs.append((index, result["best_kp"], result["d1"]))
        records.append(pair_record(index, result["best_kp"], result["d1"]))
        _count(counters, "match_count")
    records.append(terminator_record(len(pairs)))

    return FrameResult(records=records,
                       pairs=pairs,
                       counters=counters,
                       lm_results=lm_results,
                       candidates=candidates,
                       conflict=conflict)
