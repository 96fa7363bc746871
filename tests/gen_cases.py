#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench vector sets from the reference model
# =============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gpm_model as model  # noqa: E402

SIZE = model.CTU_SIZE


def clip(value):
    return min(1023, max(0, value))


# -----------------------------------------------------------------------------
# Content
# -----------------------------------------------------------------------------

def smooth_ctu(rng):
    level = rng.randint(250, 750)
    slope_x = rng.randint(-24, 24)
    slope_y = rng.randint(-24, 24)
    bow_x = rng.randint(-40, 40)
    twist = rng.randint(-40, 40)
    image = []
    for y in range(SIZE):
        row = []
        for x in range(SIZE):
            value = (level + (slope_x * x + slope_y * y) // 8 + bow_x * (x - 32) * (x - 32) // 1024
                     + twist * (x - 32) * (y - 32) // 1024)
            row.append(value)
        image.append(row)
    return image


def add_edge(rng, image):
    nx = rng.randint(-8, 8)
    ny = rng.randint(-8, 8)
    if nx == 0 and ny == 0:
        nx = 8
    px = rng.randint(4, SIZE - 4)
    py = rng.randint(4, SIZE - 4)
    step = rng.choice((-1, 1)) * rng.randint(60, 250)
    soft = rng.choice((0, 0, 1, 2)) * max(abs(nx), abs(ny))
    for y in range(SIZE):
        for x in range(SIZE):
            distance = (x - px) * nx + (y - py) * ny
            if soft:
                image[y][x] += step * min(max(distance + soft, 0), 2 * soft) // (2 * soft)
            elif distance > 0:
                image[y][x] += step


def natural_ctu(rng):
    image = smooth_ctu(rng)
    for _ in range(rng.randint(2, 4)):
        add_edge(rng, image)
    return [[clip(value + rng.randint(-3, 3)) for value in row] for row in image]


def random_ctu(rng):
    return [[rng.randint(0, 1023) for _ in range(SIZE)] for _ in range(SIZE)]


def natural_pair(rng, source):
    """Candidates close to the source, each with its larger error on one side of a split line."""
    height = len(source)
    width = len(source[0])
    weights = model.weight_map(rng.randrange(64), width, height)
    error0 = rng.choice((-1, 1)) * rng.randint(15, 90)
    error1 = rng.choice((-1, 1)) * rng.randint(15, 90)
    noise = rng.randint(1, 4)
    candidate0 = []
    candidate1 = []
    for y in range(height):
        row0 = []
        row1 = []
        for x in range(width):
            side_a = weights[y][x] >= 4
            value = source[y][x]
            row0.append(clip(value + rng.randint(-noise, noise) + (0 if side_a else error0)))
            row1.append(clip(value + rng.randint(-noise, noise) + (error1 if side_a else 0)))
        candidate0.append(row0)
        candidate1.append(row1)
    return candidate0, candidate1


def random_pair(rng, width, height):
    return ([[rng.randint(0, 1023) for _ in range(width)] for _ in range(height)],
            [[rng.randint(0, 1023) for _ in range(width)] for _ in range(height)])


def flat(value, width, height):
    return [[value] * width for _ in range(height)]


# -----------------------------------------------------------------------------
# Vector set
# -----------------------------------------------------------------------------

class VectorSet:

    def __init__(self, name, first_id=0):
        self.name = name
        self.next_id = first_id
        self.ctus = []
        self.source = []
        self.requests = []
        self.pred = []
        self.pair_lengths = []

    def add_ctu(self, image):
        self.ctus.append(image)
        for index, data in enumerate(model.image_to_beats(image, SIZE, SIZE)):
            self.source.append((int(index == 0), data))
        return image

    def take_id(self):
        cu_id = self.next_id
        self.next_id = (self.next_id + 1) % 128
        return cu_id

    def add_cu(self, x, y, width, height, last, candidates):
        request = model.Request.make(x, y, width, height, last, self.take_id())
        blocks = [model.image_to_beats(image, width, height) for image in candidates]
        beats = model.pair_beats(request.id, blocks[0], blocks[1])
        self.add_request(request, beats)
        return request, beats

    def add_illegal(self, x, y, width, height, last, rng, lengths=(4, 4), scramble=False):
        request = model.Request.make(x, y, width, height, last, self.take_id())
        blocks = [[rng.getrandbits(160) for _ in range(length)] for length in lengths]
        beats = model.pair_beats(request.id, blocks[0], blocks[1])
        if scramble:
            # tags of an illegal pair are not checked, only its last bits frame it
            beats = [(model.pred_tag(1 - (tag & 1), (tag >> 1) & 1, request.id ^ 0x15), data)
                     for tag, data in beats]
        self.add_request(request, beats)
        return request

    def add_request(self, request, beats):
        self.requests.append(request)
        self.pred.extend(beats)
        self.pair_lengths.append(len(beats))

    def region(self, request):
        return model.cu_region(self.ctus[-1], request)

    def expected(self):
        return model.Preselector().run(self.source, self.requests, self.pred)

    def files(self):
        results = self.expected()
        lines = {
            "src.hex": ["%01x%040x" % beat for beat in self.source],
            "cu.hex": ["%06x" % request.pack() for request in self.requests],
            "pred.hex": ["%03x%040x" % beat for beat in self.pred],
            "res.hex": ["%016x" % word for word in results],
        }
        counts = [len(lines[name]) for name in ("src.hex", "cu.hex", "pred.hex", "res.hex")]
        lines["counts.hex"] = ["%08x" % count for count in counts]
        return {name: "".join(line + "\n" for line in text) for name, text in lines.items()}, counts, results

    def predicted_cycles(self):
        occupancy = model.stream_occupancy(self.requests, self.pair_lengths)
        legal = [request for request in self.requests if model.is_legal(request)]
        start = model.CTU_BEATS
        if legal:
            start += model.vote_rank_cycles(legal[0].width, legal[0].height)
        return occupancy, start + occupancy + 8


# -----------------------------------------------------------------------------
# Sets
# -----------------------------------------------------------------------------

def three_depths(vectors, rng):
    """One 64x64, four 32x32 and sixteen 16x16 CUs of the last CTU, last flag on the 21st."""
    layout = [(0, 0, 64)]
    layout += [(x, y, 32) for y in (0, 32) for x in (0, 32)]
    layout += [(x, y, 16) for y in range(0, 64, 16) for x in range(0, 64, 16)]
    for number, (x, y, side) in enumerate(layout):
        request = model.Request.make(x, y, side, side, 0, 0)
        vectors.add_cu(x, y, side, side, number == len(layout) - 1, natural_pair(rng, vectors.region(request)))


def build_workload():
    rng = random.Random(20261)
    vectors = VectorSet("workload", first_id=100)
    for _ in range(3):
        vectors.add_ctu(natural_ctu(rng))
        three_depths(vectors, rng)
    return vectors


def build_cu64():
    rng = random.Random(20262)
    vectors = VectorSet("cu64", first_id=0)
    for _ in range(3):
        image = vectors.add_ctu(natural_ctu(rng))
        vectors.add_cu(0, 0, 64, 64, True, natural_pair(rng, image))
    return vectors


def add_natural_cu(vectors, rng, x, y, width, height, last=False):
    request = model.Request.make(x, y, width, height, last, 0)
    return vectors.add_cu(x, y, width, height, last, natural_pair(rng, vectors.region(request)))


def build_mixed():
    rng = random.Random(20263)
    vectors = VectorSet("mixed", first_id=40)

    # CTU 0, ended by an illegal 64x8 with the last flag
    vectors.add_ctu(natural_ctu(rng))
    add_natural_cu(vectors, rng, 0, 0, 8, 8)
    add_natural_cu(vectors, rng, 8, 0, 8, 16)
    add_natural_cu(vectors, rng, 16, 0, 16, 8)
    add_natural_cu(vectors, rng, 32, 0, 32, 8)
    vectors.add_illegal(0, 0, 8, 64, False, rng)
    add_natural_cu(vectors, rng, 0, 16, 8, 32)
    add_natural_cu(vectors, rng, 48, 0, 16, 64)
    vectors.add_illegal(4, 4, 4, 8, False, rng, scramble=True)
    add_natural_cu(vectors, rng, 0, 48, 64, 16)
    add_natural_cu(vectors, rng, 0, 0, 32, 64)
    vectors.add_illegal(8, 8, 12, 16, False, rng)
    vectors.add_illegal(48, 48, 32, 32, False, rng)
    add_natural_cu(vectors, rng, 0, 32, 64, 32)
    add_natural_cu(vectors, rng, 20, 12, 16, 32)
    add_natural_cu(vectors, rng, 28, 44, 32, 16)
    vectors.add_illegal(0, 56, 64, 8, True, rng)

    # CTU 1
    vectors.add_ctu(natural_ctu(rng))
    add_natural_cu(vectors, rng, 4, 52, 16, 8)
    add_natural_cu(vectors, rng, 52, 20, 8, 16)
    vectors.add_illegal(0, 0, 4, 4, False, rng)
    add_natural_cu(vectors, rng, 0, 0, 64, 64)
    vectors.add_illegal(56, 8, 16, 16, False, rng, lengths=(2, 6), scramble=True)
    add_natural_cu(vectors, rng, 12, 36, 32, 8)
    vectors.add_illegal(8, 52, 8, 16, False, rng)
    add_natural_cu(vectors, rng, 36, 12, 8, 32)
    add_natural_cu(vectors, rng, 56, 56, 8, 8)
    add_natural_cu(vectors, rng, 24, 24, 16, 16, last=True)
    return vectors


# mode, edge kind, partition A brighter
EDGE_TILES = [
    (36, "hard", True),
    (0, "blended", False),
    (50, "blended", True),
    (39, "blended", False),
    (10, "blended", True),
    (47, "blended", False),
    (25, "blended", True),
    (62, "blended", False),
]


def edge_candidates(bright_a, width, height, swap):
    value_a, value_b = ((model.EDGE_BRIGHT, model.EDGE_DARK) if bright_a
                        else (model.EDGE_DARK, model.EDGE_BRIGHT))
    pair = [flat(value_a, width, height), flat(value_b, width, height)]
    return pair[::-1] if swap else pair


def add_edge_cu64(vectors, mode, bright_a, swap):
    vectors.add_ctu(model.edge_image(mode, 64, 64, bright_a, "blended"))
    vectors.add_cu(0, 0, 64, 64, True, edge_candidates(bright_a, 64, 64, swap))


def build_edges():
    vectors = VectorSet("edges", first_id=64)

    # CTU 0, slope 1/4 line of angle 14, distance 1
    add_edge_cu64(vectors, 33, True, False)

    # CTU 1, eight 32x16 tiles, each with its own split line
    image = [[0] * SIZE for _ in range(SIZE)]
    tiles = []
    for number, (mode, kind, bright_a) in enumerate(EDGE_TILES):
        x = 32 * (number % 2)
        y = 16 * (number // 2)
        tile = model.edge_image(mode, 32, 16, bright_a, kind)
        for r in range(16):
            image[y + r][x: x + 32] = tile[r]
        tiles.append((x, y, bright_a))
    vectors.add_ctu(image)
    for number, (x, y, bright_a) in enumerate(tiles):
        vectors.add_cu(x, y, 32, 16, number == len(tiles) - 1, edge_candidates(bright_a, 32, 16, number % 3 == 1))

    # CTU 2, slope 1/4 line of angle 30, distance 1
    add_edge_cu64(vectors, 61, False, True)
    return vectors


def build_tagerr():
    rng = random.Random(20265)
    vectors = VectorSet("tagerr", first_id=20)
    vectors.add_ctu(natural_ctu(rng))
    add_natural_cu(vectors, rng, 0, 0, 32, 32)

    # wrong CU id on beat 3 of candidate 1
    request, beats = add_natural_cu(vectors, rng, 32, 0, 16, 16)
    position = len(vectors.pred) - len(beats) + request.beats + 3
    tag, data = vectors.pred[position]
    vectors.pred[position] = (tag ^ (1 << 2), data)

    add_natural_cu(vectors, rng, 32, 32, 32, 32, last=True)
    return vectors


def random_request_shape(rng):
    while True:
        width = rng.choice(model.LEGAL_SIDES)
        height = rng.choice(model.LEGAL_SIDES)
        if (width, height) not in ((8, 64), (64, 8)) and width * height <= 1024:
            return width, height


def build_random():
    rng = random.Random(20266)
    vectors = VectorSet("random", first_id=120)
    for count in (4, 3):
        vectors.add_ctu(random_ctu(rng))
        for number in range(count):
            width, height = random_request_shape(rng)
            x = 4 * rng.randint(0, (SIZE - width) // 4)
            y = 4 * rng.randint(0, (SIZE - height) // 4)
            vectors.add_cu(x, y, width, height, number == count - 1, random_pair(rng, width, height))
    return vectors


SETS = {
    "workload": build_workload,
    "cu64": build_cu64,
    "mixed": build_mixed,
    "edges": build_edges,
    "tagerr": build_tagerr,
    "random": build_random,
}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def summary(vectors, counts, results):
    occupancy, cycles = vectors.predicted_cycles()
    errors = sum((word >> 16) & 1 for word in results) // 8
    print("%-9s src %4d  cu %3d  pred %5d  res %4d  error CUs %d  occupancy %6d  predicted cycles %6d"
          % (vectors.name, counts[0], counts[1], counts[2], counts[3], errors, occupancy, cycles))


def main(argv):
    parser = argparse.ArgumentParser(description="Generate the testbench vector sets.")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"), help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder")
    parser.add_argument("sets", nargs="*", default=list(SETS), help="sets to generate")
    args = parser.parse_args(argv)

    differences = []
    for name in args.sets:
        vectors = SETS[name]()
        files, counts, results = vectors.files()
        folder = os.path.join(args.out, name)
        if args.check:
            for file_name, text in sorted(files.items()):
                path = os.path.join(folder, file_name)
                if not os.path.exists(path) or open(path).read() != text:
                    differences.append(path)
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in sorted(files.items()):
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
        summary(vectors, counts, results)
    for path in differences:
        print("DIFFERS " + path)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
