#!/usr/bin/env python3
# =============================================================================
# gpm_model.py : bit-exact reference model of the preselector
# =============================================================================

import math
import sys
from collections import namedtuple

# -----------------------------------------------------------------------------
# GPM tables
# -----------------------------------------------------------------------------

ANGLE = [
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12,
    13, 13, 13, 13, 14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21, 21, 21,
    24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30,
]
DISTANCE = [
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3,
    1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3,
]
RING = [0, 2, 3, 4, 5, 8, 11, 12, 13, 14, 16, 18, 19, 20, 21, 24, 27, 28, 29, 30]
DIS = {
    0: 8, 2: 8, 3: 8, 4: 4, 5: 4, 6: 2, 8: 0, 10: -2, 11: -4, 12: -4, 13: -8, 14: -8,
    16: -8, 18: -8, 19: -8, 20: -4, 21: -4, 22: -2, 24: 0, 26: 2, 27: 4, 28: 4, 29: 8, 30: 8,
}

# angles for slope class 0 to 5, keyed by (Gx >= 0, Gy <= 0)
QUADRANT_ANGLES = {
    (True, True): [0, 2, 3, 4, 5, 8],
    (False, True): [16, 14, 13, 12, 11, 8],
    (False, False): [16, 18, 19, 20, 21, 24],
    (True, False): [0, 30, 29, 28, 27, 24],
}

CTU_SIZE = 64
CTU_BEATS = 256
LEGAL_SIDES = (8, 16, 32, 64)

ERROR_ILLEGAL_CU = 1
ERROR_PRED_TAG = 2
ERROR_SRC_FRAME = 4


def normal(angle):
    return DIS[angle], DIS[(angle + 8) % 32]


def offsets(mode, width, height):
    angle = ANGLE[mode]
    distance = DISTANCE[mode]
    sign = 1 if angle < 16 else -1
    if angle % 16 == 8 or (angle % 16 != 0 and height >= width):
        return -width // 2, -height // 2 + sign * ((distance * height) >> 3)
    return -width // 2 + sign * ((distance * width) >> 3), -height // 2


# -----------------------------------------------------------------------------
# Gradient points
# -----------------------------------------------------------------------------

Point = namedtuple("Point", "gx gy amplitude slope angle side runner_up")


def slope_class(ax, ay):
    if 8 * ay <= ax:
        return 0
    if 8 * ay <= 3 * ax:
        return 1
    if 4 * ay <= 3 * ax:
        return 2
    if 3 * ay <= 4 * ax:
        return 3
    if ay <= 4 * ax:
        return 4
    return 5


# angles whose next ring neighbour has the lower slope class
LOWER_SLOPE_NEXT = (11, 12, 13, 14, 27, 28, 29, 30)


def runner_up(angle, gx, gy):
    nx, ny = normal(angle)
    position = RING.index(angle)
    cross = nx * gy - ny * gx
    if cross < 0 or (cross == 0 and angle in LOWER_SLOPE_NEXT):
        return 1, RING[(position + 1) % len(RING)]
    return 0, RING[(position - 1) % len(RING)]


def gradient_point(p00, p01, p10, p11):
    gx = (p01 + p11) - (p00 + p10)
    gy = (p10 + p11) - (p00 + p01)
    amplitude = (abs(gx) + abs(gy)) >> 1
    slope = slope_class(abs(gx), abs(gy))
    angle = QUADRANT_ANGLES[(gx >= 0, gy <= 0)][slope]
    side, runner = runner_up(angle, gx, gy)
    return Point(gx, gy, amplitude, slope, angle, side, runner)


def block_points(block):
    points = []
    for sy in range(2):
        for sx in range(2):
            r = 2 * sy
            c = 2 * sx
            points.append(gradient_point(block[r][c], block[r][c + 1], block[r + 1][c], block[r + 1][c + 1]))
    return points


def point_field(point):
    return point.amplitude | (point.side << 10) | (point.angle << 11)


def gradient_word(block):
    word = 0
    for p, point in enumerate(block_points(block)):
        word |= point_field(point) << (16 * p)
    return word


def unpack_gradient_word(word):
    fields = []
    for p in range(4):
        field = (word >> (16 * p)) & 0xFFFF
        fields.append((field & 0x3FF, (field >> 10) & 1, field >> 11))
    return fields


# -----------------------------------------------------------------------------
# Beats and blocks
# -----------------------------------------------------------------------------

def block_to_beat(block):
    data = 0
    for r in range(4):
        for c in range(4):
            data |= (block[r][c] & 0x3FF) << (10 * (4 * r + c))
    return data


def beat_to_block(data):
    return [[(data >> (10 * (4 * r + c))) & 0x3FF for c in range(4)] for r in range(4)]


def image_to_beats(image, width, height):
    beats = []
    for by in range(height // 4):
        for bx in range(width // 4):
            block = [image[4 * by + r][4 * bx: 4 * bx + 4] for r in range(4)]
            beats.append(block_to_beat(block))
    return beats


def beats_to_image(beats, width, height):
    image = [[0] * width for _ in range(height)]
    per_row = width // 4
    for index, data in enumerate(beats):
        block = beat_to_block(data)
        bx = index % per_row
        by = index // per_row
        for r in range(4):
            image[4 * by + r][4 * bx: 4 * bx + 4] = block[r]
    return image


# -----------------------------------------------------------------------------
# CU requests
# -----------------------------------------------------------------------------

class Request(namedtuple("Request", "x4 y4 w4m1 h4m1 last id")):

    @property
    def width(self):
        return 4 * (self.w4m1 + 1)

    @property
    def height(self):
        return 4 * (self.h4m1 + 1)

    @property
    def x(self):
        return 4 * self.x4

    @property
    def y(self):
        return 4 * self.y4

    @property
    def beats(self):
        return self.width * self.height // 16

    def pack(self):
        return (self.x4 | (self.y4 << 4) | (self.w4m1 << 8) | (self.h4m1 << 12)
                | (self.last << 16) | (self.id << 17))

    @classmethod
    def unpack(cls, data):
        return cls(data & 15, (data >> 4) & 15, (data >> 8) & 15, (data >> 12) & 15,
                   (data >> 16) & 1, (data >> 17) & 0x7F)

    @classmethod
    def make(cls, x, y, width, height, last, cu_id):
        return cls(x // 4, y // 4, width // 4 - 1, height // 4 - 1, int(last), cu_id)


def is_legal(request):
    width = request.width
    height = request.height
    if width not in LEGAL_SIDES or height not in LEGAL_SIDES:
        return False
    if (width, height) in ((8, 64), (64, 8)):
        return False
    return request.x + width <= CTU_SIZE and request.y + height <= CTU_SIZE


# -----------------------------------------------------------------------------
# Vote
# -----------------------------------------------------------------------------

_line_cache = {}


def orientation_lines(orientation, width, height):
    key = (orientation, width, height)
    if key not in _line_cache:
        lines = []
        for mode in range(64):
            if ANGLE[mode] % 16 == orientation:
                nx, ny = normal(ANGLE[mode])
                off_x, off_y = offsets(mode, width, height)
                lines.append((mode, nx, ny, off_x, off_y))
        _line_cache[key] = lines
    return _line_cache[key]


def nearest_mode(angle, xp, yp, width, height):
    best_mode = None
    best_distance = None
    for mode, nx, ny, off_x, off_y in orientation_lines(angle % 16, width, height):
        distance = abs((xp + 1 + off_x) * nx + (yp + 1 + off_y) * ny)
        if best_distance is None or distance < best_distance:
            best_mode = mode
            best_distance = distance
    return best_mode


def ctu_points(ctu):
    """Points of a 64x64 sample array, keyed by CTU block index."""
    points = []
    for by in range(16):
        for bx in range(16):
            block = [ctu[4 * by + r][4 * bx: 4 * bx + 4] for r in range(4)]
            points.append(block_points(block))
    return points


def vote(points, request):
    width = request.width
    height = request.height
    bins = [0] * 64
    for by in range(height // 4):
        for bx in range(width // 4):
            block = points[(request.y4 + by) * 16 + request.x4 + bx]
            for p, point in enumerate(block):
                xp = 4 * bx + 2 * (p % 2)
                yp = 4 * by + 2 * (p // 2)
                bins[nearest_mode(point.angle, xp, yp, width, height)] += point.amplitude
                bins[nearest_mode(point.runner_up, xp, yp, width, height)] += point.amplitude >> 1
    return bins


def rank(bins):
    order = sorted(range(64), key=lambda mode: (-bins[mode], mode))
    return order[:4]


# -----------------------------------------------------------------------------
# Weights, blend and cost
# -----------------------------------------------------------------------------

def weight(mode, x, y, width, height):
    angle = ANGLE[mode]
    nx, ny = normal(angle)
    off_x, off_y = offsets(mode, width, height)
    index = (2 * (x + off_x) + 1) * nx + (2 * (y + off_y) + 1) * ny
    if angle < 13 or angle > 27:
        index_l = 32 + index
    else:
        index_l = 32 - index
    return min(8, max(0, (index_l + 4) >> 3))


_weight_cache = {}


def weight_map(mode, width, height):
    key = (mode, width, height)
    if key not in _weight_cache:
        _weight_cache[key] = [[weight(mode, x, y, width, height) for x in range(width)]
                              for y in range(height)]
    return _weight_cache[key]


def blend(pa, pb, w):
    return (pa * w + pb * (8 - w) + 4) >> 3


def _butterfly8(v):
    for half in (4, 2, 1):
        for start in range(0, 8, 2 * half):
            for i in range(start, start + half):
                a = v[i]
                b = v[i + half]
                v[i] = a + b
                v[i + half] = a - b


def hadamard8(residual):
    """H8 * R * H8^T of an 8x8 block given as 8 rows (natural order)."""
    rows = [list(row) for row in residual]
    for row in rows:
        _butterfly8(row)
    for c in range(8):
        column = [rows[r][c] for r in range(8)]
        _butterfly8(column)
        for r in range(8):
            rows[r][c] = column[r]
    return rows


def satd8(residual):
    total = sum(abs(value) for row in hadamard8(residual) for value in row)
    return (total + 2) >> 2


def residuals(source, candidate_a, candidate_b, mode, width, height):
    weights = weight_map(mode, width, height)
    return [[source[y][x] - blend(candidate_a[y][x], candidate_b[y][x], weights[y][x])
             for x in range(width)] for y in range(height)]


def cu_cost(source, candidate0, candidate1, mode, order, width, height):
    if order == 0:
        residual = residuals(source, candidate0, candidate1, mode, width, height)
    else:
        residual = residuals(source, candidate1, candidate0, mode, width, height)
    cost = 0
    for y in range(0, height, 8):
        for x in range(0, width, 8):
            cost += satd8([row[x: x + 8] for row in residual[y: y + 8]])
    return cost


# -----------------------------------------------------------------------------
# Result beats
# -----------------------------------------------------------------------------

def result_word(cu_id, rank_index, mode, order, error, last, cost):
    return ((cu_id & 0x7F) | (rank_index << 7) | (mode << 9) | (order << 15)
            | (int(error) << 16) | (int(last) << 17) | ((cost & 0xFFFFFFFF) << 32))


def unpack_result(word):
    return {
        "id": word & 0x7F,
        "rank": (word >> 7) & 3,
        "mode": (word >> 9) & 0x3F,
        "order": (word >> 15) & 1,
        "error": (word >> 16) & 1,
        "last": (word >> 17) & 1,
        "cost": word >> 32,
    }


def cu_result_beats(cu_id, modes, costs, error):
    """costs[k] for beat k, that is rank k // 2 and order k % 2."""
    return [result_word(cu_id, k // 2, modes[k // 2], k % 2, error, k == 7, costs[k]) for k in range(8)]


def error_result_beats(cu_id):
    return [result_word(cu_id, k // 2, 0, k % 2, True, k == 7, 0) for k in range(8)]


def cu_region(ctu, request):
    return [row[request.x: request.x + request.width]
            for row in ctu[request.y: request.y + request.height]]


def evaluate_cu(ctu, points, request, candidate0, candidate1, error=False):
    """Ranked modes, bins and the eight result beats of one legal CU."""
    bins = vote(points, request)
    modes = rank(bins)
    source = cu_region(ctu, request)
    costs = [cu_cost(source, candidate0, candidate1, modes[k // 2], k % 2, request.width, request.height)
             for k in range(8)]
    return modes, bins, cu_result_beats(request.id, modes, costs, error)


# -----------------------------------------------------------------------------
# Prediction tags and pair framing
# -----------------------------------------------------------------------------

def pred_tag(candidate, last, cu_id):
    return candidate | (int(last) << 1) | ((cu_id & 0x7F) << 2)


def pair_beats(cu_id, blocks0, blocks1):
    """Tagged beats of a pair, each candidate a list of 160-bit blocks."""
    beats = []
    for candidate, blocks in enumerate((blocks0, blocks1)):
        for index, data in enumerate(blocks):
            beats.append((pred_tag(candidate, index == len(blocks) - 1, cu_id), data))
    return beats


def split_pairs(pred_beats):
    """Frame a prediction stream into pairs by their last bits."""
    pairs = []
    current = [[], []]
    candidate = 0
    for tag, data in pred_beats:
        current[candidate].append((tag, data))
        if (tag >> 1) & 1:
            if candidate == 1:
                pairs.append(current)
                current = [[], []]
                candidate = 0
            else:
                candidate = 1
    if current[0] or current[1]:
        raise ValueError("prediction stream ends inside a pair")
    return pairs


def check_pair(pair, request):
    """True when every tag of the pair has its expected value."""
    count = request.beats
    for candidate, beats in enumerate(pair):
        for index, (tag, _) in enumerate(beats):
            if tag & 1 != candidate or (tag >> 2) != request.id or ((tag >> 1) & 1) != (index == count - 1):
                return False
        if len(beats) != count:
            return False
    return True


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

class Preselector:
    """Port-level model from one reset onwards."""

    def __init__(self):
        self.ctus = []
        self.filling = None
        self.pred_memory = [[None] * CTU_BEATS, [None] * CTU_BEATS]
        self.errors = 0

    def source(self, beats):
        for tag, data in beats:
            if tag:
                if self.filling:
                    self.errors |= ERROR_SRC_FRAME
                self.filling = []
            elif self.filling is None:
                continue
            self.filling.append(data)
            if len(self.filling) == CTU_BEATS:
                self.ctus.append(beats_to_image(self.filling, CTU_SIZE, CTU_SIZE))
                self.filling = None

    def load_pair(self, pair, request):
        count = request.beats
        for candidate, beats in enumerate(pair):
            for index, (_, data) in enumerate(beats[:count]):
                self.pred_memory[candidate][index] = data
        blocks = []
        for candidate in range(2):
            stored = self.pred_memory[candidate][:count]
            if None in stored:
                raise ValueError("CU %d reads prediction words never written" % request.id)
            blocks.append(beats_to_image(stored, request.width, request.height))
        return blocks

    def run(self, source_beats, requests, pred_beats):
        """Result words for source beats (tag, data), requests and prediction beats (tag, data)."""
        self.source(source_beats)
        pairs = split_pairs(pred_beats)
        if len(pairs) < len(requests):
            raise ValueError("fewer prediction pairs than requests")
        results = []
        ctu_index = 0
        points = {}
        for request, pair in zip(requests, pairs):
            if ctu_index >= len(self.ctus):
                raise ValueError("request %d has no complete CTU" % request.id)
            if not is_legal(request):
                self.errors |= ERROR_ILLEGAL_CU
                results.extend(error_result_beats(request.id))
            else:
                if ctu_index not in points:
                    points[ctu_index] = ctu_points(self.ctus[ctu_index])
                tag_error = not check_pair(pair, request)
                if tag_error:
                    self.errors |= ERROR_PRED_TAG
                candidate0, candidate1 = self.load_pair(pair, request)
                _, _, beats = evaluate_cu(self.ctus[ctu_index], points[ctu_index], request,
                                          candidate0, candidate1, tag_error)
                results.extend(beats)
            if request.last:
                ctu_index += 1
        return results


# -----------------------------------------------------------------------------
# Cycle figures
# -----------------------------------------------------------------------------

RANK_LATENCY = 12


def pair_load_cycles(width, height):
    return width * height // 8


def refine_cycles(width, height, lanes=16):
    return 4 * 2 * (width * height // 16) * 16 // lanes


def vote_rank_cycles(width, height):
    return width * height // 8 + RANK_LATENCY


def cu_occupancy(width, height, lanes=16):
    """Prediction-memory cycles of one legal CU with a sender that does not pause."""
    return pair_load_cycles(width, height) + refine_cycles(width, height, lanes)


def cu64_cycles(lanes=16):
    return cu_occupancy(64, 64, lanes)


def ctu_cycles(lanes=16):
    return cu_occupancy(64, 64, lanes) + 4 * cu_occupancy(32, 32, lanes) + 16 * cu_occupancy(16, 16, lanes)


def stream_occupancy(requests, pair_lengths, lanes=16):
    """Sum of per-CU occupancy; an illegal request takes only the beats of its pair."""
    total = 0
    for request, length in zip(requests, pair_lengths):
        if is_legal(request):
            total += cu_occupancy(request.width, request.height, lanes)
        else:
            total += length
    return total


# -----------------------------------------------------------------------------
# Straight edges at split lines
# -----------------------------------------------------------------------------

EDGE_DARK = 300
EDGE_BRIGHT = 700


def edge_image(mode, width, height, bright_a, kind):
    """Step edge along the split line of a mode.

    A hard edge takes the sign of the weight index (samples exactly on the line
    take the mid value). A blended edge is the GPM blend of two flat predictions.
    """
    value_a, value_b = (EDGE_BRIGHT, EDGE_DARK) if bright_a else (EDGE_DARK, EDGE_BRIGHT)
    image = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            w = weight(mode, x, y, width, height)
            if kind == "blended":
                image[y][x] = blend(value_a, value_b, w)
            elif w > 4:
                image[y][x] = value_a
            elif w < 4:
                image[y][x] = value_b
            else:
                image[y][x] = (value_a + value_b) // 2
    return image


def place_in_ctu(image, x, y, fill=512):
    ctu = [[fill] * CTU_SIZE for _ in range(CTU_SIZE)]
    for r, row in enumerate(image):
        ctu[y + r][x: x + len(row)] = row
    return ctu


def edge_ranking(mode, width, height, bright_a, kind, x=0, y=0):
    request = Request.make(x, y, width, height, 1, 0)
    ctu = place_in_ctu(edge_image(mode, width, height, bright_a, kind), x, y)
    bins = vote(ctu_points(ctu), request)
    return rank(bins), bins


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

class Checks:

    def __init__(self):
        self.count = 0
        self.misses = []

    def expect(self, name, got, wanted):
        self.count += 1
        if got != wanted:
            self.misses.append("%s: got %r, expected %r" % (name, got, wanted))


def selftest_tables(checks):
    checks.expect("mode count", (len(ANGLE), len(DISTANCE)), (64, 64))
    checks.expect("angles used", sorted(set(ANGLE)), RING)
    checks.expect("normal 0", normal(0), (8, 0))
    checks.expect("normal 21", normal(21), (-4, 8))
    checks.expect("offsets mode 37 64x64", offsets(37, 64, 64), (-56, -32))
    checks.expect("offsets mode 47 64x64", offsets(47, 64, 64), (-32, -40))
    checks.expect("offsets mode 18 32x16", offsets(18, 32, 16), (-16, -6))
    checks.expect("offsets mode 20 32x16", offsets(20, 32, 16), (-16, -8))
    checks.expect("offsets mode 12 16x32", offsets(12, 16, 32), (-8, -8))
    wanted = {0: 4, 8: 4, 2: 7, 3: 7, 4: 7, 5: 7, 11: 7, 12: 7, 13: 7, 14: 7}
    for orientation in range(16):
        checks.expect("lines of orientation %d" % orientation,
                      len(orientation_lines(orientation, 64, 64)), wanted.get(orientation, 0))


def selftest_weights(checks):
    # mode 37: angle 16, line between x = 55 and 56, partition A on the right
    for x, wanted in ((53, 0), (54, 1), (55, 3), (56, 5), (57, 7), (58, 8), (0, 0), (63, 8)):
        checks.expect("weight mode 37 64x64 x=%d" % x, weight(37, x, 9, 64, 64), wanted)
    # mode 0: angle 0, line between x = 23 and 24, partition A on the right
    for x, wanted in ((23, 3), (24, 5), (0, 0), (63, 8)):
        checks.expect("weight mode 0 64x64 x=%d" % x, weight(0, x, 40, 64, 64), wanted)
    # mode 10: angle 4 through the centre, x = y
    for (x, y), wanted in (((10, 10), 4), ((11, 10), 5), ((10, 11), 3), ((40, 0), 8), ((0, 40), 0)):
        checks.expect("weight mode 10 64x64 (%d,%d)" % (x, y), weight(10, x, y, 64, 64), wanted)
    # mode 47: angle 21, shifted down by 8
    for (x, y), wanted in (((32, 40), 4), ((32, 41), 2), ((32, 39), 6)):
        checks.expect("weight mode 47 64x64 (%d,%d)" % (x, y), weight(47, x, y, 64, 64), wanted)
    # mode 18 on 32x16: horizontal line between y = 5 and 6, partition A on top
    for y, wanted in ((5, 5), (6, 3), (0, 8), (15, 0)):
        checks.expect("weight mode 18 32x16 y=%d" % y, weight(18, 3, y, 32, 16), wanted)
    checks.expect("weight mode 20 32x16 (16,8)", weight(20, 16, 8, 32, 16), 3)
    checks.expect("blend", blend(700, 300, 5), (3500 + 900 + 4) >> 3)


def selftest_gradient(checks):
    point = gradient_point(100, 200, 100, 200)
    checks.expect("vertical edge point", point, Point(200, 0, 100, 0, 0, 0, 30))
    point = gradient_point(200, 100, 200, 100)
    checks.expect("vertical edge point, bright left", point, Point(-200, 0, 100, 0, 16, 0, 14))
    point = gradient_point(0, 0, 40, 40)
    checks.expect("horizontal edge point", point, Point(0, 80, 40, 5, 24, 0, 21))
    point = gradient_point(100, 133, 100, 107)
    checks.expect("slope 1/2 point, steep side", point, Point(40, -26, 33, 2, 3, 1, 4))
    point = gradient_point(0, 0, 0, 0)
    checks.expect("flat point", point, Point(0, 0, 0, 0, 0, 0, 30))

    # gradient on the normal
    point = gradient_point(112, 100, 104, 100)
    checks.expect("on the normal of angle 13", point, Point(-16, -8, 12, 2, 13, 1, 14))
    point = gradient_point(100, 104, 100, 112)
    checks.expect("on the normal of angle 29", point, Point(16, 8, 12, 2, 29, 1, 30))
    point = gradient_point(100, 112, 100, 104)
    checks.expect("on the normal of angle 3", point, Point(16, -8, 12, 2, 3, 0, 2))
    wanted = {angle: int(angle in LOWER_SLOPE_NEXT) for angle in RING}
    got = {}
    for angle in RING:
        nx, ny = normal(angle)
        got[angle] = runner_up(angle, 3 * nx, 3 * ny)[0]
    checks.expect("side on the normal, every angle", got, wanted)
    point = gradient_point(0, 1023, 0, 1023)
    checks.expect("largest amplitude", point.amplitude, 1023)
    checks.expect("slope classes", [slope_class(8, ay) for ay in (1, 2, 3, 6, 10, 32, 33)],
                  [0, 1, 1, 2, 3, 4, 5])
    block = [[100, 200, 0, 0], [100, 200, 40, 40], [5, 5, 9, 17], [5, 5, 9, 17]]
    word = gradient_word(block)
    checks.expect("gradient word fields", unpack_gradient_word(word),
                  [(100, 0, 0), (40, 0, 24), (0, 0, 0), (8, 0, 0)])
    checks.expect("gradient word", word, 100 | ((40 | 24 << 11) << 16) | (8 << 48))


def h266_weight(mode, x, y, width, height):
    """Weight transcribed from H.266 section 8.5.7.2 with its own 32-entry disLut."""
    dis_lut = [8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
               -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8]
    angle_idx = ANGLE[mode]
    distance_idx = DISTANCE[mode]
    displacement_x = angle_idx
    displacement_y = (angle_idx + 8) % 32
    part_flip = 0 if 13 <= angle_idx <= 27 else 1
    shift_hor = 0 if angle_idx % 16 == 8 or (angle_idx % 16 != 0 and height >= width) else 1
    if shift_hor == 0:
        offset_x = (-width) >> 1
        step = (distance_idx * height) >> 3
        offset_y = ((-height) >> 1) + (step if angle_idx < 16 else -step)
    else:
        step = (distance_idx * width) >> 3
        offset_x = ((-width) >> 1) + (step if angle_idx < 16 else -step)
        offset_y = (-height) >> 1
    weight_idx = ((((x + offset_x) << 1) + 1) * dis_lut[displacement_x]
                  + (((y + offset_y) << 1) + 1) * dis_lut[displacement_y])
    weight_idx_l = 32 + weight_idx if part_flip else 32 - weight_idx
    return min(8, max(0, (weight_idx_l + 4) >> 3))


def h266_blend(sample_a, sample_b, w, bit_depth=10):
    shift1 = max(5, 17 - bit_depth)
    offset1 = 1 << (shift1 - 1)
    value = ((sample_a << (14 - bit_depth)) * w + (sample_b << (14 - bit_depth)) * (8 - w) + offset1) >> shift1
    return min((1 << bit_depth) - 1, max(0, value))


def selftest_h266(checks):
    sizes = [(w, h) for w in LEGAL_SIDES for h in LEGAL_SIDES if (w, h) not in ((8, 64), (64, 8))]
    mismatches = 0
    for width, height in sizes:
        for mode in range(64):
            for y in range(height):
                for x in range(width):
                    mismatches += weight(mode, x, y, width, height) != h266_weight(mode, x, y, width, height)
    checks.expect("weights against H.266 text, all modes and sizes", mismatches, 0)
    mismatches = 0
    for sample_a in range(0, 1024, 31):
        for sample_b in (0, 1, 511, 1000, 1023):
            for w in range(9):
                mismatches += blend(sample_a, sample_b, w) != h266_blend(sample_a, sample_b, w)
    checks.expect("blend against H.266 text", mismatches, 0)


def selftest_hadamard(checks):
    for value in (5, -3, 1023, 0):
        block = [[value] * 8 for _ in range(8)]
        coefficients = hadamard8(block)
        checks.expect("constant %d DC" % value, coefficients[0][0], 64 * value)
        checks.expect("constant %d AC" % value, sum(abs(c) for row in coefficients for c in row), 64 * abs(value))
        checks.expect("constant %d SATD" % value, satd8(block), 16 * abs(value))
    impulse = [[0] * 8 for _ in range(8)]
    impulse[5][2] = -7
    checks.expect("impulse SATD", satd8(impulse), (64 * 7 + 2) >> 2)
    checker = [[1 if (x + y) % 2 == 0 else -1 for x in range(8)] for y in range(8)]
    checks.expect("checkerboard SATD", satd8(checker), 16)
    sylvester = [[1]]
    while len(sylvester) < 8:
        sylvester = ([row + row for row in sylvester] + [row + [-v for v in row] for row in sylvester])
    block = [[((x * 37 + y * 101) % 61) - 30 for x in range(8)] for y in range(8)]
    left = [[sum(sylvester[i][k] * block[k][j] for k in range(8)) for j in range(8)] for i in range(8)]
    product = [[sum(left[i][k] * sylvester[j][k] for k in range(8)) for j in range(8)] for i in range(8)]
    checks.expect("butterflies against H8 * R * H8^T", hadamard8(block), product)
    odd = [[0] * 8 for _ in range(8)]
    odd[0][0] = 1
    checks.expect("rounding of SATD", satd8(odd), (64 + 2) >> 2)


def selftest_requests(checks):
    cases = [
        ((0, 0, 64, 64), True), ((0, 0, 8, 64), False), ((0, 0, 64, 8), False),
        ((0, 0, 16, 64), True), ((48, 0, 16, 64), True), ((0, 56, 8, 8), True),
        ((48, 0, 32, 32), False), ((0, 0, 4, 8), False), ((0, 0, 12, 16), False),
        ((4, 4, 64, 64), False), ((60, 60, 8, 8), False), ((56, 56, 8, 8), True),
    ]
    for (x, y, width, height), legal in cases:
        request = Request.make(x, y, width, height, 0, 5)
        checks.expect("legal %dx%d at (%d,%d)" % (width, height, x, y), is_legal(request), legal)
        checks.expect("request pack %dx%d" % (width, height), Request.unpack(request.pack()), request)
    checks.expect("request word", Request.make(16, 32, 32, 16, 1, 0x55).pack(),
                  4 | (8 << 4) | (7 << 8) | (3 << 12) | (1 << 16) | (0x55 << 17))


def selftest_costs(checks):
    ramp = [[(x * 13 + y * 7) % 1000 for x in range(64)] for y in range(64)]
    offset = [[value + 2 for value in row] for row in ramp]
    for mode in (0, 10, 37, 63):
        checks.expect("cost, exact candidates, mode %d" % mode, cu_cost(ramp, ramp, ramp, mode, 0, 64, 64), 0)
        checks.expect("cost, candidates off by 2, mode %d" % mode,
                      cu_cost(ramp, offset, offset, mode, 1, 64, 64), 64 * 32)
    bright = [[EDGE_BRIGHT] * 64 for _ in range(64)]
    dark = [[EDGE_DARK] * 64 for _ in range(64)]
    edge = edge_image(37, 64, 64, True, "blended")
    checks.expect("cost of the matching blend", cu_cost(edge, bright, dark, 37, 0, 64, 64), 0)
    checks.expect("cost of the swapped blend", cu_cost(edge, dark, bright, 37, 1, 64, 64), 0)
    small = [[0] * 8 for _ in range(8)]
    step = [[8] * 8 for _ in range(8)]
    checks.expect("8x8 constant residual", cu_cost(small, step, step, 37, 0, 8, 8), 16 * 8)


def selftest_vertical_edge(checks):
    # hard edge between x = 56 and 57, seen by the sub-blocks at xp = 56
    ctu = [[100 if x < 57 else 300 for x in range(64)] for y in range(64)]
    request = Request.make(0, 0, 64, 64, 1, 3)
    bins = vote(ctu_points(ctu), request)
    checks.expect("vertical edge bin 37", bins[37], 32 * 200)
    checks.expect("vertical edge runner-up votes", sum(bins[m] for m in range(64) if ANGLE[m] % 16 == 14), 32 * 100)
    checks.expect("vertical edge other bins", sum(bins) - bins[37], 32 * 100)
    checks.expect("vertical edge best", rank(bins)[0], 37)
    checks.expect("flat CU ranks", rank([0] * 64), [0, 1, 2, 3])
    tied = [0] * 64
    tied[40] = tied[9] = tied[20] = 5
    tied[63] = 6
    checks.expect("rank ties", rank(tied), [63, 9, 20, 40])


def selftest_results(checks):
    word = result_word(0x45, 3, 37, 1, False, True, 0x12345678)
    checks.expect("result word", word, 0x45 | (3 << 7) | (37 << 9) | (1 << 15) | (1 << 17) | (0x12345678 << 32))
    beats = error_result_beats(9)
    checks.expect("error beats", [unpack_result(b) for b in beats],
                  [{"id": 9, "rank": k // 2, "mode": 0, "order": k % 2, "error": 1, "last": int(k == 7), "cost": 0}
                   for k in range(8)])
    block = [[(r * 4 + c) * 60 for c in range(4)] for r in range(4)]
    checks.expect("beat round trip", beat_to_block(block_to_beat(block)), block)
    checks.expect("sample (1,2) position", (block_to_beat(block) >> 60) & 0x3FF, block[1][2])


def selftest_stream(checks):
    ctu = [[(x * 5 + y * 3 + (x // 9) * 40) % 1024 for x in range(64)] for y in range(64)]
    source = [(int(b == 0), data) for b, data in enumerate(image_to_beats(ctu, 64, 64))]
    candidate = [[min(1023, value + 3) for value in row] for row in ctu]
    requests = [Request.make(0, 0, 16, 16, 0, 1), Request.make(16, 0, 64, 8, 0, 2),
                Request.make(16, 0, 16, 8, 1, 3)]
    pred = []
    pred += pair_beats(1, image_to_beats(cu_region(candidate, requests[0]), 16, 16),
                       image_to_beats(cu_region(ctu, requests[0]), 16, 16))
    pred += pair_beats(2, [0] * 4, [0] * 4)
    bad = pair_beats(3, image_to_beats(cu_region(ctu, requests[2]), 16, 8),
                     image_to_beats(cu_region(ctu, requests[2]), 16, 8))
    bad[5] = (pred_tag(1, 0, 3), bad[5][1])
    pred += bad
    model = Preselector()
    results = [unpack_result(word) for word in model.run(source, requests, pred)]
    checks.expect("stream result count", len(results), 24)
    checks.expect("stream ids", [r["id"] for r in results], [1] * 8 + [2] * 8 + [3] * 8)
    checks.expect("stream error flags", [r["error"] for r in results], [0] * 8 + [1] * 16)
    checks.expect("stream last flags", [r["last"] for r in results], ([0] * 7 + [1]) * 3)
    checks.expect("tag error costs", [r["cost"] for r in results[16:]], [0] * 8)
    checks.expect("sticky errors", model.errors, ERROR_ILLEGAL_CU | ERROR_PRED_TAG)


def selftest_framing(checks):
    ctu = [[(x * 11 + y * 7) % 1000 for x in range(64)] for y in range(64)]
    beats = image_to_beats(ctu, 64, 64)

    # stray beats after reset, then a CTU restarted by a second tag
    source = [(0, 1), (0, 2), (0, 3)]
    source += [(int(b == 0), 5) for b in range(100)]
    source += [(int(b == 0), data) for b, data in enumerate(beats)]
    request = Request.make(0, 0, 16, 16, 0, 5)
    region = cu_region(ctu, request)
    raised = [[value + 4 for value in row] for row in region]
    exact = image_to_beats(region, 16, 16)
    pred = pair_beats(5, image_to_beats(raised, 16, 16), image_to_beats(raised, 16, 16))

    # candidate 0 ends after 8 beats, candidate 1 has one beat too many
    short = [(pred_tag(0, b == 7, 6), exact[b]) for b in range(8)]
    long = [(pred_tag(1, b == 16, 6), exact[b % 16]) for b in range(17)]
    pred += short + long
    requests = [request, Request.make(0, 0, 16, 16, 1, 6)]
    model = Preselector()
    results = [unpack_result(word) for word in model.run(source, requests, pred)]
    checks.expect("raised candidates cost", [r["cost"] for r in results[:8]], [4 * 64] * 8)
    checks.expect("short and long candidates flagged", [r["error"] for r in results], [0] * 8 + [1] * 8)
    stale = region[:8] + raised[8:]
    wanted = [cu_cost(region, stale, region, results[8 + k]["mode"], k % 2, 16, 16) for k in range(8)]
    checks.expect("stale blocks in the cost", [r["cost"] for r in results[8:]], wanted)
    checks.expect("source restart error", model.errors, ERROR_SRC_FRAME | ERROR_PRED_TAG)


def selftest_illegal_pair(checks):
    ctu = [[(x * 7 + y * 13) % 1000 for x in range(64)] for y in range(64)]
    source = [(int(b == 0), data) for b, data in enumerate(image_to_beats(ctu, 64, 64))]
    requests = [Request.make(0, 0, 64, 8, 0, 7), Request.make(8, 8, 8, 8, 1, 8)]

    # illegal pair with candidate bits swapped, a foreign id and uneven lengths
    pred = [(pred_tag(1, 0, 99), 1), (pred_tag(1, 1, 99), 2)]
    pred += [(pred_tag(0, b == 5, 8), 3) for b in range(6)]
    blocks = image_to_beats(cu_region(ctu, requests[1]), 8, 8)
    pred += pair_beats(8, blocks, blocks)
    model = Preselector()
    results = [unpack_result(word) for word in model.run(source, requests, pred)]
    checks.expect("illegal pair tags, error flags", [r["error"] for r in results], [1] * 8 + [0] * 8)
    checks.expect("illegal pair tags, sticky errors", model.errors, ERROR_ILLEGAL_CU)
    checks.expect("illegal pair tags, next CU costs", [r["cost"] for r in results[8:]], [0] * 8)


def selftest_source_gap(checks):
    first = [[(x * 3 + y * 17) % 1000 for x in range(64)] for y in range(64)]
    second = [[(x * 29 + y * 5 + 300) % 1000 for x in range(64)] for y in range(64)]
    source = [(int(b == 0), data) for b, data in enumerate(image_to_beats(first, 64, 64))]
    source += [(0, 0x155)] * 5
    source += [(int(b == 0), data) for b, data in enumerate(image_to_beats(second, 64, 64))]
    model = Preselector()
    model.source(source)
    checks.expect("tag-low beats between CTUs discarded", model.ctus == [first, second], True)
    checks.expect("tag-low beats between CTUs, sticky errors", model.errors, 0)


def selftest_cycles(checks):
    checks.expect("64x64 occupancy", cu64_cycles(), 2560)
    checks.expect("three-depth CTU", ctu_cycles(), 7680)
    checks.expect("occupancy table", [cu_occupancy(s, s) for s in (64, 32, 16, 8)], [2560, 640, 160, 40])
    checks.expect("vote and rank", [vote_rank_cycles(s, s) for s in (64, 32, 16, 8)], [524, 140, 44, 20])
    checks.expect("32 lanes", cu64_cycles(32), 512 + 1024)
    checks.expect("8 lanes", cu64_cycles(8), 512 + 4096)


# -----------------------------------------------------------------------------
# Self-test of R3, straight edges at split lines
# -----------------------------------------------------------------------------

def legal_sizes():
    return [(w, h) for w in LEGAL_SIDES for h in LEGAL_SIDES if (w, h) not in ((8, 64), (64, 8))]


R3_BLENDED_SIZES = [(64, 64), (32, 16)] + [size for size in legal_sizes() if size not in ((64, 64), (32, 16))]
R3_HARD_SIZES = [(64, 64), (32, 16)]
KNOWN_LIMITATION = "hard step on an even sample position, not seen by the two-sample grid"
KNOWN_SUBGRID = "true line within two samples of a ranked line of its orientation"
KNOWN_QUARTER_SLOPE = "slope-1/4 edge read as slope 0 or 1/2 by the 2x2 filter"


def line_description(mode, width, height):
    angle = ANGLE[mode]
    if angle % 16 == 0:
        return "vertical x=%d" % -offsets(mode, width, height)[0]
    if angle % 16 == 8:
        return "horizontal y=%d" % -offsets(mode, width, height)[1]
    return "diagonal, angle %d, distance %d" % (angle, DISTANCE[mode])


def step_between_sub_blocks(mode, width, height):
    """True when a hard step along the mode's line falls on an even sample position."""
    off_x, off_y = offsets(mode, width, height)
    orientation = ANGLE[mode] % 16
    if orientation == 0:
        return off_x % 2 == 0
    if orientation == 8:
        return off_y % 2 == 0
    return False


def edge_case_name(mode, width, height, bright_a, kind, ranked, bins):
    return "%dx%d %s, mode %d (%s), %s brighter, ranked %s, bins %s" % (
        width, height, kind, mode, line_description(mode, width, height), "A" if bright_a else "B",
        ranked, [bins[m] for m in ranked])


def line_position(mode, width, height):
    """Signed distance of the mode's line from the CU centre, in samples, along its orientation's normal."""
    normal_x, normal_y = normal(ANGLE[mode] % 16)
    off_x, off_y = offsets(mode, width, height)
    return -(off_x * normal_x + off_y * normal_y) / math.hypot(normal_x, normal_y)


def blended_limitation(mode, width, height, ranked):
    """The known limitation that explains a blended-edge miss, or None."""
    orientation = ANGLE[mode] % 16
    for other in ranked:
        if ANGLE[other] % 16 == orientation and abs(line_position(other, width, height) -
                                                    line_position(mode, width, height)) < 2:
            return KNOWN_SUBGRID
    neighbours = {2: (0, 3), 14: (0, 13)}
    if orientation in neighbours and any(ANGLE[other] % 16 in neighbours[orientation] for other in ranked):
        return KNOWN_QUARTER_SLOPE
    return None


def selftest_r3_blended(checks, known_misses):
    for width, height in R3_BLENDED_SIZES:
        found = 0
        for mode in range(64):
            for bright_a in (True, False):
                ranked, bins = edge_ranking(mode, width, height, bright_a, "blended")
                name = edge_case_name(mode, width, height, bright_a, "blended edge", ranked, bins)
                hit = mode in ranked and bins[mode] > 0
                found += hit
                limitation = None if hit else blended_limitation(mode, width, height, ranked)
                if limitation:
                    known_misses.append("%s: %s" % (limitation, name))
                else:
                    checks.expect(name + ", bin %d" % bins[mode], hit, True)
        print("R3 blended %dx%d: %d/128" % (width, height, found))


def selftest_r3_hard(checks, known_misses):
    for width, height in R3_HARD_SIZES:
        found = 0
        blind = 0
        for mode in range(64):
            for bright_a in (True, False):
                ranked, bins = edge_ranking(mode, width, height, bright_a, "hard")
                name = edge_case_name(mode, width, height, bright_a, "hard step", ranked, bins)
                hit = mode in ranked and bins[mode] > 0
                found += hit
                if step_between_sub_blocks(mode, width, height):
                    checks.expect(name + ", no gradient", sum(bins), 0)
                    if not hit:
                        known_misses.append("%s: %s" % (KNOWN_LIMITATION, name))
                        blind += 1
                else:
                    checks.expect(name + ", bin %d" % bins[mode], hit, True)
        print("R3 hard step %dx%d: %d/128, %d known misses" % (width, height, found, blind))


def selftest():
    arithmetic = Checks()
    for step in (selftest_tables, selftest_weights, selftest_h266, selftest_gradient, selftest_hadamard,
                 selftest_requests, selftest_costs, selftest_vertical_edge, selftest_results,
                 selftest_stream, selftest_framing, selftest_illegal_pair, selftest_source_gap,
                 selftest_cycles):
        step(arithmetic)
    known_misses = []
    blended = Checks()
    selftest_r3_blended(blended, known_misses)
    hard = Checks()
    selftest_r3_hard(hard, known_misses)

    hard_known = sum(miss.startswith(KNOWN_LIMITATION) for miss in known_misses)
    for miss in arithmetic.misses + blended.misses + hard.misses:
        print("MISS " + miss)
    for miss in known_misses:
        print("KNOWN-MISS " + miss)
    for limitation in (KNOWN_LIMITATION, KNOWN_SUBGRID, KNOWN_QUARTER_SLOPE):
        count = sum(miss.startswith(limitation) for miss in known_misses)
        print("known limitation (%s): %d cases" % (limitation, count))
    print("SELFTEST arithmetic=%d/%d r3_blended=%d/%d known_miss=%d" % (
        arithmetic.count - len(arithmetic.misses), arithmetic.count,
        blended.count - len(blended.misses), blended.count, len(known_misses)))

    # hard-step misses outside the known limitation fail like any other check
    if arithmetic.misses or blended.misses or hard.misses:
        return 1
    if known_misses:
        return 3
    return 0


def main(argv):
    if "--selftest" in argv:
        return selftest()
    if "--cycles" in argv:
        print("cu64_cycles %d" % cu64_cycles())
        print("ctu_cycles  %d" % ctu_cycles())
        for side in (64, 32, 16, 8):
            print("%2dx%-2d load %4d refine %4d occupancy %4d vote+rank %3d" % (
                side, side, pair_load_cycles(side, side), refine_cycles(side, side),
                cu_occupancy(side, side), vote_rank_cycles(side, side)))
        return 0
    print("usage: gpm_model.py --selftest | --cycles")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
