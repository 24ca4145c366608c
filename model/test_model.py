#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model and its vectors
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csc_model as model
import make_vectors

CASES = make_vectors.DEFAULT_OUT
WORDS_PER_TILE = 17


def read_records(name):
    with open(os.path.join(CASES, name)) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) % WORDS_PER_TILE:
        raise ValueError("%s does not hold whole records" % name)
    return [words[n:n + WORDS_PER_TILE] for n in range(0, len(words), WORDS_PER_TILE)]


def constant_beats(pixel):
    return [sum(pixel << (32 * x) for x in range(8))] * 8


# ----------------------------------------------------------------------------
# Plane, residuals and widths
# ----------------------------------------------------------------------------

class PlaneTest(unittest.TestCase):

    def test_gradient(self):
        self.assertEqual(model.gradient(7, 0), 256)
        self.assertEqual(model.gradient(0, 1), -37)
        self.assertEqual(model.gradient(255, 0), 9325)
        self.assertEqual(model.gradient(0, 255), -9326)

    def test_prediction(self):
        gx, gy = model.plane(10, 17, 9)
        self.assertEqual((gx, gy), (256, -37))
        self.assertEqual(model.predict(10, gx, gy, 3, 5), 12)
        self.assertEqual(model.predict(10, gx, gy, 0, 0), 10)

    def test_prediction_wraps(self):
        gx, gy = model.plane(250, 255, 255)
        self.assertEqual(model.predict(250, gx, gy, 7, 7), 4)

    def test_far_anchors_predicted_exactly(self):
        for a0 in range(256):
            for a1 in range(256):
                g = model.gradient(a1, a0)
                self.assertEqual(model.predict(a0, g, 0, 7, 0), a1)
                self.assertEqual(model.predict(a0, 0, g, 0, 7), a1)

    def test_zigzag(self):
        self.assertEqual(model.zigzag(0), 0)
        self.assertEqual(model.zigzag(-1), 1)
        self.assertEqual(model.zigzag(1), 2)
        self.assertEqual(model.zigzag(127), 254)
        self.assertEqual(model.zigzag(-128), 255)
        for s in range(-128, 128):
            z = model.zigzag(s)
            hardware = (((s & 0x7F) << 1) ^ (0xFF if s < 0 else 0)) & 0xFF
            self.assertEqual(z, hardware)
            self.assertEqual(model.unzigzag(z), s)

    def test_residual(self):
        self.assertEqual(model.residual(0, 255), 1)
        self.assertEqual(model.residual(255, 0), -1)
        self.assertEqual(model.residual(200, 72), -128)
        self.assertEqual(model.residual(199, 72), 127)

    def test_widths(self):
        self.assertEqual([model.width_of(z) for z in (0, 1, 2, 3, 4, 127, 128, 255)],
                         [0, 1, 2, 2, 3, 7, 8, 8])

    def test_groups(self):
        self.assertEqual(model.group_of(0, 0, 0), 0)
        self.assertEqual(model.group_of(4, 0, 1), 5)
        self.assertEqual(model.group_of(3, 4, 2), 10)
        self.assertEqual(model.group_of(7, 7, 3), 15)


# ----------------------------------------------------------------------------
# Stream, sectors and codes
# ----------------------------------------------------------------------------

class StreamTest(unittest.TestCase):

    def test_constant_tile(self):
        tile = model.compress(constant_beats(0xC0804020))
        self.assertEqual((tile.length, tile.code, len(tile.sectors)), (160, 1, 1))
        anchors = 0
        for c, value in enumerate((0x20, 0x40, 0x80, 0xC0)):
            for j in range(3):
                anchors |= value << (8 * (3 * c + j))
        self.assertEqual(tile.sectors, [anchors])

    def test_code_limits(self):
        self.assertEqual(model.tile_code(model.stream_length([0] * 16)), 1)
        self.assertEqual(model.stream_length([6] * 16), 1696)
        self.assertEqual(model.tile_code(1696), 7)
        self.assertEqual(model.tile_code(1792), 7)
        self.assertEqual(model.tile_code(1808), 8)
        self.assertEqual(model.stream_length([8] * 16), 2208)
        self.assertEqual(model.tile_code(2208), 8)
        for code in range(1, 8):
            self.assertEqual(model.tile_code(256 * code), code)
            self.assertEqual(model.tile_code(256 * code + 16), min(code + 1, 8))

    def test_last_field(self):
        samples = [[[0x40] * 4 for _ in range(8)] for _ in range(8)]
        samples[7][7][3] = 0xC0
        tile = model.compress(model.samples_to_beats(samples))
        self.assertEqual(tile.widths, [0] * 15 + [8])
        self.assertEqual((tile.length, tile.code), (288, 2))
        self.assertEqual(tile.sectors[1], 0xFF << 24)

    def test_field_order(self):
        widths = [1] * 16
        offsets = [(o, x, y, c) for o, x, y, c, w in model.field_layout(widths)]
        self.assertEqual(offsets[0], (160, 0, 0, 0))
        self.assertEqual(offsets[4], (164, 0, 0, 1))
        self.assertEqual(offsets[16], (176, 4, 0, 0))
        self.assertEqual(offsets[-1], (160 + 255, 7, 7, 3))

    def test_raw_tile(self):
        beats = [(0x0123456789ABCDEF * (y + 3)) ** 4 & model.BEAT_MASK for y in range(8)]
        samples = model.beats_to_samples(beats)
        for c in range(4):
            samples[0][0][c] = 0
            samples[0][7][c] = 0
            samples[7][0][c] = 0
        for y in range(8):
            for x in range(8):
                if (x, y) not in ((0, 0), (7, 0), (0, 7)):
                    samples[y][x][0] = 0x80
                    samples[y][x][1] = 0x7F
        beats = model.samples_to_beats(samples)
        tile = model.compress(beats)
        self.assertEqual(tile.widths[0::4], [8] * 4)
        self.assertEqual(tile.code, 8)
        self.assertEqual(tile.sectors, beats)


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

class VectorTest(unittest.TestCase):

    def check_file(self, name, codes=None):
        records = read_records(name)
        self.assertEqual(len(records), make_vectors.TILE_COUNTS[name])
        for words in records:
            beats = words[:8]
            tile = model.compress(beats)
            summary = tile.code | (tile.length << 16)
            for g, w in enumerate(tile.widths):
                summary |= w << (32 + 4 * g)
            self.assertEqual(words[8], summary)
            self.assertEqual(words[9:], tile.sectors + [0] * (8 - tile.code))
            model.check_lossless(beats, words[9:9 + tile.code], tile.code)
            if codes is not None:
                self.assertIn(tile.code, codes)
        return records

    def test_workload(self):
        self.check_file("tiles_workload.hex", codes=(4,))

    def test_mixed(self):
        records = self.check_file("tiles_mixed.hex")
        seen = [words[8] & 0xF for words in records]
        for code in range(1, 9):
            self.assertGreaterEqual(seen.count(code), 4)

    def test_edge(self):
        records = self.check_file("tiles_edge.hex")
        summary = [(words[8] & 0xF, (words[8] >> 16) & 0xFFF) for words in records]
        self.assertEqual(summary[:8], [(1, 160), (7, 1792), (8, 1808), (8, 2208),
                                       (7, 1696), (1, 160), (1, 160), (1, 160)])
        self.assertEqual(records[6][:8], [0] * 8)
        self.assertEqual(records[7][:8], [model.BEAT_MASK] * 8)
        widths = set()
        for words in records:
            widths.update((words[8] >> (32 + 4 * g)) & 0xF for g in range(16))
        self.assertEqual(widths, set(range(9)))

    def test_flipped_bit_rejected(self):
        words = read_records("tiles_workload.hex")[0]
        sectors = words[9:13]
        model.check_lossless(words[:8], sectors, 4)
        for position in range(0, 1024, 7):
            broken = list(sectors)
            broken[position // 256] ^= 1 << (position % 256)
            with self.assertRaises(model.DecodeError):
                model.check_lossless(words[:8], broken, 4)

    def test_wrong_code_rejected(self):
        words = read_records("tiles_workload.hex")[0]
        with self.assertRaises(model.DecodeError):
            model.check_lossless(words[:8], words[9:14], 5)


# ----------------------------------------------------------------------------
# Addresses and configuration
# ----------------------------------------------------------------------------

class AddressTest(unittest.TestCase):

    def test_sector_addresses(self):
        self.assertEqual(model.tile_base(0x12345678FF, 2), 0x1234567A00)
        self.assertEqual(model.sector_address(0x1000, 0, 7), (0x1000 + 224) >> 5)
        self.assertEqual(model.tile_base((1 << 40) - 256, 1), 0)
        self.assertEqual(model.sector_address((1 << 40) - 256, 0, 7), (1 << 35) - 1)
        self.assertEqual(model.sector_address((1 << 40) - 512, (1 << 24) - 1, 0),
                         (((1 << 40) - 512 + 256 * ((1 << 24) - 1)) % (1 << 40)) >> 5)

    def test_line_addresses(self):
        self.assertEqual(model.line_address(0x100F, 31), 0x100)
        self.assertEqual(model.line_address(0x100F, 32), 0x101)
        self.assertEqual(model.line_slot(33), 1)
        self.assertEqual(model.line_address((1 << 40) - 16, 32), 0)
        self.assertEqual(model.line_address((1 << 40) - 16, 31), (1 << 36) - 1)

    def test_config_packet(self):
        beat = model.encode_config(True, False, True, 0xABCDEF12FF, 0x123456789F)
        fields = model.decode_config(beat | (0xFF << 8) | (1 << 255))
        self.assertEqual(fields, {"load_surface": True, "load_metadata": False, "flush": True,
                                  "surface_base": 0xABCDEF1200, "metadata_base": 0x1234567890})
        self.assertEqual(model.encode_config(load_metadata=True, metadata_base=0x10), 2 | (0x10 << 128))


# ----------------------------------------------------------------------------
# Metadata memory
# ----------------------------------------------------------------------------

class MetadataTest(unittest.TestCase):

    def test_merge(self):
        line = model.merge_code(0, 31, 8)
        self.assertEqual(line, 8 << 124)
        line = model.merge_code(line, 31, 3)
        self.assertEqual(model.line_codes(line)[31], 3)

    def test_set_index(self):
        self.assertEqual(model.set_index(0x0101), 0)
        self.assertEqual(model.set_index(0x1234), 0x26)

    def test_later_code_stays(self):
        default = 0x5 * int("1" * 32, 16)
        memory = model.MetadataMemory({0x40: 0}, default)
        memory.run([(0x40, 0, 4), (0x41, 2, 7), (0x40, 0, 8)])
        image = memory.flush()
        self.assertEqual(image[0x40], 8)
        self.assertEqual(model.line_codes(image[0x41]), [5, 5, 7] + [5] * 29)

    def test_cache_against_plain_image(self):
        rng = make_vectors.SplitMix64(12345)
        lines = [0x000, 0x101, 0x202, 0x303, 0x404, 0x001, 0x100, 0x7FF00]
        initial = {line: rng.next() | (rng.next() << 64) for line in lines[:4]}
        merges = [(rng.pick(lines), rng.below(32), rng.between(1, 8)) for _ in range(400)]
        memory = model.MetadataMemory(initial, 0)
        before = memory.run(merges)
        self.assertEqual(memory.image(), model.metadata_after_flush(initial, 0, merges))
        self.assertNotEqual(before, memory.image())
        self.assertEqual(memory.flush(), model.metadata_after_flush(initial, 0, merges))
        self.assertTrue(any(kind == "write" for kind, line, data in memory.requests))

        more = [(rng.pick(lines), rng.below(32), rng.between(1, 8)) for _ in range(100)]
        memory.run(more)
        self.assertEqual(memory.flush(), model.metadata_after_flush(initial, 0, merges + more))

    def test_run_keeps_dirty_lines(self):
        memory = model.MetadataMemory({}, 0)
        image = memory.run([(0x10, 0, 1), (0x11, 1, 2)])
        self.assertEqual(image, {})
        self.assertEqual(memory.flush(), {0x10: 1, 0x11: 2 << 4})


if __name__ == "__main__":
    unittest.main()
