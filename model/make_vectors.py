#!/usr/bin/env python3
# ============================================================================
# make_vectors.py : tile vector generator for the testbench
# ============================================================================

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csc_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")

SEED_WORKLOAD = 0x4D41524241434831
SEED_MIXED    = 0x4D41524241434832
SEED_EDGE     = 0x4D41524241434833

TILE_COUNTS = {
    "tiles_workload.hex": 256,
    "tiles_mixed.hex":    128,
    "tiles_edge.hex":     32,
}

# Sum of widths for each code, from T = 160 + 16 * sum (code 8 is raw)
CODE_SUMS = {
    1: (0, 6),
    2: (7, 22),
    3: (23, 38),
    4: (39, 54),
    5: (55, 70),
    6: (71, 86),
    7: (87, 102),
    8: (103, 128),
}

# Positions whose residual is always zero
ANCHOR_POSITIONS = ((0, 0), (7, 0), (0, 7))


# ----------------------------------------------------------------------------
# Random source
# ----------------------------------------------------------------------------

class SplitMix64:
    """Own generator, so the files do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def pick(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# ----------------------------------------------------------------------------
# Tile construction
# ----------------------------------------------------------------------------

def group_positions(g):
    block = g // 4
    x0 = 4 * (block % 2)
    y0 = 4 * (block // 2)
    return [(x0 + i, y0 + j) for j in range(4) for i in range(4)
            if (x0 + i, y0 + j) not in ANCHOR_POSITIONS]


def tile_from_residuals(anchor_values, residuals):
    """Samples on the predicted plane of each channel plus the residuals.

    anchor_values[c] = (A0, A1, A2); residuals[y][x][c] is the signed residual.
    The anchor positions keep their anchors, whose residual is always zero.
    """
    samples = [[[0] * 4 for _ in range(8)] for _ in range(8)]
    for c in range(4):
        prediction = model.prediction_grid(*anchor_values[c])
        for y in range(8):
            for x in range(8):
                samples[y][x][c] = (prediction[y][x] + residuals[y][x][c]) % 256
        samples[0][0][c] = anchor_values[c][0]
        samples[0][7][c] = anchor_values[c][1]
        samples[7][0][c] = anchor_values[c][2]
    return model.samples_to_beats(samples)


def residuals_for_widths(rng, widths, extreme=False):
    """Residuals whose groups have exactly the given widths."""
    residuals = [[[0] * 4 for _ in range(8)] for _ in range(8)]
    for g, w in enumerate(widths):
        if w == 0:
            continue
        c = g % 4
        positions = group_positions(g)
        for x, y in positions:
            residuals[y][x][c] = model.unzigzag(rng.below(1 << w))
        x, y = rng.pick(positions)
        top = (1 << w) - 1 if extreme else rng.between(1 << (w - 1), (1 << w) - 1)
        residuals[y][x][c] = model.unzigzag(top)
    return residuals


def widths_for_sum(rng, total, low=0, high=8):
    widths = [low] * 16
    remaining = total - 16 * low
    while remaining > 0:
        g = rng.below(16)
        if widths[g] < high:
            widths[g] += 1
            remaining -= 1
    return widths


def natural_anchors(rng, margin):
    """Anchors whose plane stays within [margin, 255 - margin] over the tile."""
    while True:
        a0 = rng.between(margin, 255 - margin)
        a1 = rng.between(margin, 255 - margin)
        a2 = rng.between(margin, 255 - margin)
        if margin <= a1 + a2 - a0 <= 255 - margin:
            return a0, a1, a2


def any_anchors(rng):
    return rng.below(256), rng.below(256), rng.below(256)


def record(beats):
    tile = model.compress(beats)
    model.check_lossless(tile.beats, tile.sectors, tile.code)
    return tile


# ----------------------------------------------------------------------------
# Workload set: 4 sectors a tile
# ----------------------------------------------------------------------------

def workload_tiles(count):
    rng = SplitMix64(SEED_WORKLOAD)
    low, high = CODE_SUMS[4]
    tiles = []
    while len(tiles) < count:
        widths = [rng.pick((1, 2, 2, 3, 3, 3, 3, 3, 4, 4, 5)) for _ in range(16)]
        if not low <= sum(widths) <= high:
            continue
        anchor_values = [natural_anchors(rng, 20) for _ in range(4)]
        residuals = residuals_for_widths(rng, widths)
        tile = record(tile_from_residuals(anchor_values, residuals))
        assert tile.code == 4 and tile.widths == widths
        tiles.append(tile)
    return tiles


# ----------------------------------------------------------------------------
# Mixed set: every code, 16 tiles each
# ----------------------------------------------------------------------------

def mixed_tiles(count):
    rng = SplitMix64(SEED_MIXED)
    codes = [1 + (n % 8) for n in range(count)]
    rng.shuffle(codes)
    tiles = []
    for code in codes:
        low, high = CODE_SUMS[code]
        widths = widths_for_sum(rng, rng.between(low, high))
        rng.shuffle(widths)
        anchor_values = [any_anchors(rng) for _ in range(4)]
        residuals = residuals_for_widths(rng, widths)
        tile = record(tile_from_residuals(anchor_values, residuals))
        assert tile.code == code and tile.widths == widths
        tiles.append(tile)
    return tiles


# ----------------------------------------------------------------------------
# Edge set
# ----------------------------------------------------------------------------

def uniform_tile(pixel):
    return [sum(pixel << (32 * x) for x in range(8))] * 8


def zero_residuals():
    return [[[0] * 4 for _ in range(8)] for _ in range(8)]


def widths_tile(rng, widths, extreme=False, anchor_values=None):
    if anchor_values is None:
        anchor_values = [natural_anchors(rng, 8) for _ in range(4)]
    return tile_from_residuals(anchor_values, residuals_for_widths(rng, widths, extreme))


def edge_tiles():
    rng = SplitMix64(SEED_EDGE)
    beats = []

    # 0 to 7: fixed cases
    beats.append(uniform_tile(0xC0804020))
    beats.append(widths_tile(rng, [7] * 6 + [6] * 10))
    beats.append(widths_tile(rng, [7] * 7 + [6] * 9))
    beats.append(widths_tile(rng, [8] * 16))
    beats.append(widths_tile(rng, [6] * 16))
    steep = [(0, 255, 255), (255, 0, 0), (0, 255, 0), (255, 0, 255)]
    beats.append(tile_from_residuals(steep, zero_residuals()))
    beats.append(uniform_tile(0x00000000))
    beats.append(uniform_tile(0xFFFFFFFF))

    # 8: every width 0 to 8
    beats.append(widths_tile(rng, [g % 9 for g in range(16)], extreme=True))

    # 9: residuals -128 and 127 in one group, zero elsewhere
    residuals = zero_residuals()
    residuals[1][1][2] = -128
    residuals[2][3][2] = 127
    beats.append(tile_from_residuals([natural_anchors(rng, 8) for _ in range(4)], residuals))

    # 10: residuals alternate 127 and -128 over the whole tile
    residuals = [[[127 if (x + y + c) % 2 else -128 for c in range(4)]
                  for x in range(8)] for y in range(8)]
    beats.append(tile_from_residuals([any_anchors(rng) for _ in range(4)], residuals))

    # 11: plane wraps past 255
    wrap_up = [(250, 255, 255), (200, 255, 250), (128, 255, 255), (255, 255, 255)]
    beats.append(widths_tile(rng, [2] * 16, anchor_values=wrap_up))

    # 12: plane wraps below 0
    wrap_down = [(5, 0, 0), (60, 0, 5), (128, 0, 0), (0, 0, 0)]
    beats.append(widths_tile(rng, [2] * 16, anchor_values=wrap_down))

    # 13 to 24: T at both sides of every sector boundary
    for total in (6, 7, 22, 23, 38, 39, 54, 55, 70, 71, 86, 87):
        widths = widths_for_sum(rng, total)
        beats.append(widths_tile(rng, widths))

    # 25: uniform random pixels
    beats.append([rng.next() | (rng.next() << 64) | (rng.next() << 128) | (rng.next() << 192)
                  for _ in range(8)])

    # 26: opaque alpha over noisy color
    anchor_values = [natural_anchors(rng, 8) for _ in range(3)] + [(255, 255, 255)]
    beats.append(widths_tile(rng, [3, 4, 2, 0] * 4, anchor_values=anchor_values))

    # 27: width 1 everywhere, residuals -1 and 0
    beats.append(widths_tile(rng, [1] * 16, extreme=True))

    # 28: steepest planes with small noise
    beats.append(widths_tile(rng, [1, 2, 1, 2] * 4, anchor_values=steep))

    # 29: one residual -128 in the last field of the stream
    residuals = zero_residuals()
    residuals[7][7][3] = -128
    beats.append(tile_from_residuals([natural_anchors(rng, 8) for _ in range(4)], residuals))

    # 30: odd widths, so fields straddle sector boundaries
    beats.append(widths_tile(rng, [3, 5, 7, 5, 7, 3, 5, 7, 5, 3, 7, 5, 3, 7, 5, 3]))

    # 31: empty upper rows, full lower rows
    beats.append(widths_tile(rng, [0] * 8 + [8] * 8, extreme=True))

    tiles = [record(b) for b in beats]

    expected = {0: 1, 1: 7, 2: 8, 3: 8, 4: 7, 5: 1, 6: 1, 7: 1}
    for n, code in expected.items():
        assert tiles[n].code == code, "edge record %d has code %d" % (n, tiles[n].code)
    assert tiles[1].length == 1792 and tiles[2].length == 1808
    assert tiles[4].length == 1696
    return tiles


# ----------------------------------------------------------------------------
# File format
# ----------------------------------------------------------------------------

def record_words(tile):
    words = list(tile.beats)
    summary = tile.code | (tile.length << 16)
    for g, w in enumerate(tile.widths):
        summary |= w << (32 + 4 * g)
    words.append(summary)
    words.extend(tile.sectors + [0] * (8 - len(tile.sectors)))
    return words


def write_file(path, tiles):
    with open(path, "w", newline="\n") as handle:
        for tile in tiles:
            for word in record_words(tile):
                handle.write("%064x\n" % word)


def generate(out):
    sets = {
        "tiles_workload.hex": workload_tiles(TILE_COUNTS["tiles_workload.hex"]),
        "tiles_mixed.hex":    mixed_tiles(TILE_COUNTS["tiles_mixed.hex"]),
        "tiles_edge.hex":     edge_tiles(),
    }
    os.makedirs(out, exist_ok=True)
    for name, tiles in sets.items():
        assert len(tiles) == TILE_COUNTS[name]
        write_file(os.path.join(out, name), tiles)
    return sets


def code_distribution(tiles):
    counts = [0] * 9
    for tile in tiles:
        counts[tile.code] += 1
    return counts[1:]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate the Marbach-CSC tile vectors.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="folder of the .hex files")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        sets = generate(arguments.out)
        total = sum(len(tiles) for tiles in sets.values())
        print("make_vectors: %d tiles in %d files written to %s, all lossless"
              % (total, len(sets), arguments.out))
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        differing = []
        for name in TILE_COUNTS:
            committed = os.path.join(arguments.out, name)
            if not os.path.isfile(committed):
                differing.append(name + " (missing)")
            elif not filecmp.cmp(committed, os.path.join(scratch, name), shallow=False):
                differing.append(name)
    if differing:
        print("make_vectors: %s differ from the generator, run model/make_vectors.py"
              % ", ".join(differing), file=sys.stderr)
        return 1
    print("make_vectors: %d files in %s match the generator" % (len(TILE_COUNTS), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
