"""Hand-worked checks of the reference model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vse_model as model
from vse_model import ROW, Candidate


def row(y, c_even, c_odd, depth=0, changes=None):
    """One row of (y, c, depth), with changes giving single columns their own pixel."""
    pixels = [(y, c_even if x % 2 == 0 else c_odd, depth) for x in range(ROW)]
    for x, pixel in (changes or {}).items():
        pixels[x] = pixel
    return pixels


def frame(*rows):
    words = []
    for number, pixels in enumerate(rows):
        for x, (y, c, depth) in enumerate(pixels):
            words.append(model.pack_input(y, c, depth, x == ROW - 1, number == len(rows) - 1 and x == ROW - 1))
    return words


def unpack(word):
    return {"y": word & 0x3FF, "c": word >> 10 & 0x3FF, "hole": word >> 20 & 1, "eol": word >> 21 & 1, "eof": word >> 22 & 1}


class Disparity(unittest.TestCase):
    def test_rounding_and_clamp(self):
        self.assertEqual(model.disparity(64, 0x20, 48), 32)
        self.assertEqual(model.disparity(1, 0x20, 48), 1)
        self.assertEqual(model.disparity(1, 0x1F, 48), 0)
        self.assertEqual(model.disparity(48, 0x40, 48), 48)
        self.assertEqual(model.disparity(49, 0x40, 48), 48)
        self.assertEqual(model.disparity(255, 0xFF, 48), 48)


class SinglePixel(unittest.TestCase):
    # Left column 200 at depth 64 moves by (64 * 0x20 + 32) >> 6 = 32 to column 168.
    def setUp(self):
        left = row(100, 512, 512, changes={200: (900, 700, 64), 201: (100, 200, 0)})
        right = row(300, 512, 512)
        writes = [(0, model.BOUNDARY_THRESHOLD, 0xFF)]
        self.result = model.run(frame(left, row(100, 512, 512)), frame(right, right), writes)
        self.output = [unpack(word) for word in self.result.output]

    def test_target_takes_nearer_source(self):
        # depth 64 against the right's 0 is past the threshold 0x20, so the left wins alone
        self.assertEqual(self.output[168], {"y": 900, "c": 700, "hole": 0, "eol": 0, "eof": 0})
        self.assertEqual(self.output[169]["c"], 200)

    def test_source_column_from_right_only(self):
        self.assertEqual(self.output[200], {"y": 300, "c": 512, "hole": 0, "eol": 0, "eof": 0})

    def test_weighted_elsewhere(self):
        # (100 * 128 + 300 * 128 + 128) >> 8
        self.assertEqual(self.output[169]["y"], 200)
        self.assertEqual(self.output[ROW + 168], {"y": 200, "c": 512, "hole": 0, "eol": 0, "eof": 0})

    def test_markers_and_counts(self):
        self.assertEqual(len(self.output), 2 * ROW)
        self.assertEqual([x for x, pixel in enumerate(self.output) if pixel["eol"]], [ROW - 1, 2 * ROW - 1])
        self.assertEqual([x for x, pixel in enumerate(self.output) if pixel["eof"]], [2 * ROW - 1])
        self.assertEqual(self.result.registers["FRAME_COUNT"], 1)
        self.assertEqual(self.result.registers["HOLE_COUNT"], 0)


class SameSlot(unittest.TestCase):
    def words(self, depths):
        return [model.Word(x % 1024, x % 1024, depths.get(x, 0), 0, 0) for x in range(ROW)]

    def test_left_later_nearer_source_wins(self):
        # columns 10 and 11 at factor 1.0 and depths 0 and 1 both land on 10
        window = model.warp(self.words({11: 1}), [0] * ROW, 0x40, 48, right=False)
        self.assertEqual(window[10].y, 11)
        self.assertIsNone(window[11])

    def test_right_later_farther_source_loses(self):
        # columns 10 and 11 at depths 1 and 0 both land on 11
        window = model.warp(self.words({10: 1}), [0] * ROW, 0x40, 48, right=True)
        self.assertEqual(window[11].y, 10)
        self.assertIsNone(window[10])


class Blender(unittest.TestCase):
    def test_tie_at_threshold_is_weighted(self):
        left = Candidate(100, 200, 300, 90, 0)
        right = Candidate(300, 400, 500, 122, 0)
        self.assertEqual(model.blend(left, right, 0x80, 32), model.Blended(200, 300, 400, False))
        self.assertEqual(model.blend(left, right, 0x80, 31), model.Blended(300, 400, 500, False))

    def test_equal_depths_weighted(self):
        left = Candidate(0, 0, 0, 50, 0)
        right = Candidate(1023, 1023, 1023, 50, 0)
        # (1023 * 0x40 + 128) >> 8 = 256
        self.assertEqual(model.blend(left, right, 0x40, 0), model.Blended(256, 256, 256, False))

    def test_blended_depth(self):
        near = Candidate(100, 200, 300, 90, 0)
        far = Candidate(300, 400, 500, 40, 0)
        self.assertEqual(model.blend_with_depth(near, far, 0x80, 32)[1], 90)
        self.assertEqual(model.blend_with_depth(far, near, 0x80, 60)[1], 90)
        self.assertEqual(model.blend_with_depth(far, None, 0x80, 60)[1], 40)
        self.assertEqual(model.blend_with_depth(None, None, 0x80, 60), (model.HOLE, None))

    def test_mask_rules(self):
        masked = Candidate(10, 20, 30, 50, 1)
        clear = Candidate(40, 50, 60, 50, 0)
        self.assertEqual(model.blend(masked, clear, 0x80, 32), model.Blended(40, 50, 60, False))
        self.assertEqual(model.blend(clear, masked, 0x80, 32), model.Blended(40, 50, 60, False))
        self.assertEqual(model.blend(masked, None, 0x80, 32), model.Blended(10, 20, 30, False))
        self.assertEqual(model.blend(masked, masked, 0x80, 32), model.Blended(10, 20, 30, False))
        self.assertEqual(model.blend(None, None, 0x80, 32), model.HOLE)


class HoleAndPairChroma(unittest.TestCase):
    # At factor 1.0 the left object (columns 80..100, depth 1) leaves target 100 empty on its
    # right, and the right object (columns 100..120, depth 1) leaves it empty on its left.
    def setUp(self):
        left = row(100, 400, 440, changes={x: (100, 400 if x % 2 == 0 else 440, 1) for x in range(80, 101)})
        right = row(300, 600, 680, changes={x: (300, 600 if x % 2 == 0 else 680, 1) for x in range(100, 121)})
        writes = [(0, model.LEFT_FACTOR, 0x40), (0, model.RIGHT_FACTOR, 0x40)]
        self.result = model.run(frame(left, left), frame(right, right), writes)
        self.output = [unpack(word) for word in self.result.output]

    def test_hole(self):
        self.assertEqual(self.output[100]["hole"], 1)
        self.assertEqual(self.output[100]["y"], 0)
        self.assertEqual([x for x, pixel in enumerate(self.output) if pixel["hole"]], [100, ROW + 100])
        self.assertEqual(self.result.registers["HOLE_COUNT"], 2)

    def test_pair_takes_chroma_of_covered_pixel(self):
        # Pixel 101 blends left source 101 (Cb 400, Cr 440) with right source 100 (Cb 600, Cr 680).
        self.assertEqual(self.output[100]["c"], 500)
        self.assertEqual(self.output[101], {"y": 200, "c": 560, "hole": 0, "eol": 0, "eof": 0})

    def test_covered_pair_is_cosited_with_even_pixel(self):
        self.assertEqual(self.output[98]["c"], 500)
        self.assertEqual(self.output[99]["c"], 560)


class HoleFill(unittest.TestCase):
    def row(self, holes, depths=None):
        """Covered pixels with Y = x + 1, Cb = 1023 - x, Cr = x (both mod 1024) and depth 10 outside the holes."""
        pixels = [model.HOLE if x in holes else model.Blended(x % 1000 + 1, (1023 - x) % 1024, x % 1024, False)
                  for x in range(ROW)]
        depth = [None if x in holes else (depths or {}).get(x, 10) for x in range(ROW)]
        return model.fill_row(pixels, depth, model.pair_chroma(pixels))

    def test_runs_of_32_and_33(self):
        # Equal border depths give the left border 99, whose pair (98, 99) sends Cb 925 and Cr 98.
        pixels, chroma = self.row(set(range(100, 132)) | set(range(200, 233)))
        for x in range(100, 132):
            self.assertEqual((pixels[x].y, pixels[x].hole, chroma[x]), (100, False, 98 if x % 2 else 925))
        for x in range(200, 233):
            self.assertEqual(pixels[x], model.HOLE)
        self.assertEqual(chroma[200:232], [0] * 32)
        self.assertEqual(chroma[232:234], [790, 233])

    def test_row_ends_and_farther_border(self):
        # A run at a row end takes its only border, however near. The middle run takes 505 at
        # depth 20 over 499 at depth 40. Pixel 501 keeps the Cr of its partner 500, and the
        # pair (504, 505) the chroma of 505.
        holes = {0, 1, 2} | set(range(501, 505)) | set(range(1270, 1280))
        pixels, chroma = self.row(holes, {3: 200, 500: 40, 505: 20, 1269: 200})
        self.assertEqual([pixels[x].y for x in (0, 1, 2, 501, 504, 1270, 1279)], [4, 4, 4, 506, 506, 270, 270])
        self.assertFalse(any(pixel.hole for pixel in pixels))
        self.assertEqual(chroma[0:4], [1020, 3, 1020, 3])
        self.assertEqual(chroma[500:506], [523, 500, 518, 505, 518, 505])
        self.assertEqual(chroma[1270:1272], [779, 244])
        self.assertEqual(chroma[1278:1280], [779, 244])

    def test_fill_beside_covered_partner(self):
        # The hole on column 100 of HoleAndPairChroma has borders 99 and 101, both weighted at
        # depths 1 and 0, so both count as depth 1. The left border wins, with Y 200, and the
        # pair (100, 101) keeps the chroma of pixel 101.
        left = row(100, 400, 440, changes={x: (100, 400 if x % 2 == 0 else 440, 1) for x in range(80, 101)})
        right = row(300, 600, 680, changes={x: (300, 600 if x % 2 == 0 else 680, 1) for x in range(100, 121)})
        writes = [(0, model.LEFT_FACTOR, 0x40), (0, model.RIGHT_FACTOR, 0x40)]
        result = model.run(frame(left, left), frame(right, right), writes, fill=True)
        output = [unpack(word) for word in result.output]
        self.assertEqual(output[100], {"y": 200, "c": 500, "hole": 0, "eol": 0, "eof": 0})
        self.assertEqual(output[101], {"y": 200, "c": 560, "hole": 0, "eol": 0, "eof": 0})
        self.assertEqual(result.registers["HOLE_COUNT"], 0)


def gap_rows(runs, rows=2):
    """Depth rows of both views at factor 1.0 with a hole on every (start, length) run.

    A left object ending at column e with depth d leaves the left view's targets e - d to
    e - 1 empty, and a right object starting at s leaves s to s + d - 1 empty.
    """
    depths = ([0] * ROW, [0] * ROW)
    for start, length in runs:
        end = start + length
        for x in range(max(0, end - 2 * length - 4), end):
            depths[0][x] = length
        for x in range(start, min(ROW, start + 2 * length + 4)):
            depths[1][x] = length
    left = [(x * 37 % 1000 + 1, x * 11 % 1024, depths[0][x]) for x in range(ROW)]
    right = [(x * 53 % 1000 + 1, x * 7 % 1024, depths[1][x]) for x in range(ROW)]
    return frame(*[left] * rows), frame(*[right] * rows)


FLAT = [(0, model.LEFT_FACTOR, 0x40), (0, model.RIGHT_FACTOR, 0x40), (0, model.BOUNDARY_THRESHOLD, 0xFF)]


def hole_columns(words):
    return {x for x, word in enumerate(words) if word >> 20 & 1}


class FillLimit(unittest.TestCase):
    # Runs of 5 and 6 at the row start, of 5 and 6 in the middle and of 6 and 5 at the row end
    RUNS = [(0, 5), (300, 5), (500, 6), (ROW - 6, 6)]
    OTHER = [(0, 6), (300, 6), (500, 5), (ROW - 5, 5)]

    def runs(self, runs, limit, **options):
        left, right = gap_rows(runs)
        writes = FLAT + [(0, model.FILL_LIMIT, limit)]
        return model.run(left, right, writes, eco=True, **options)

    def test_runs_are_where_planned(self):
        left, right = gap_rows(self.RUNS)
        holes = hole_columns(model.run(left, right, FLAT).output[:ROW])
        self.assertEqual(holes, {x for start, length in self.RUNS for x in range(start, start + length)})

    def test_limit_fills_runs_of_limit_and_not_one_more(self):
        for runs in (self.RUNS, self.OTHER):
            result = self.runs(runs, 5)
            expected = {x for start, length in runs if length == 6 for x in range(start, start + length)}
            for row in range(2):
                self.assertEqual(hole_columns(result.output[row * ROW:(row + 1) * ROW]), expected)
            self.assertEqual(result.registers["HOLE_COUNT"], 2 * len(expected))

    def test_limit_zero_is_the_base_revision(self):
        left, right = gap_rows(self.RUNS)
        base = model.run(left, right, FLAT)
        for limit in (0, 0x40, 0xFFFFFFC0):
            result = model.run(left, right, FLAT + [(0, model.FILL_LIMIT, limit)], eco=True)
            self.assertEqual(result.output, base.output)
            self.assertEqual(result.registers["HOLE_COUNT"], base.registers["HOLE_COUNT"])

    def test_limit_32_and_above_is_the_final_revision(self):
        runs = [(0, 32), (200, 33), (400, 31), (ROW - 32, 32)]
        left, right = gap_rows(runs)
        final = model.run(left, right, FLAT, fill=True)
        self.assertEqual(hole_columns(final.output[:ROW]), set(range(200, 233)))
        self.assertEqual(model.run(left, right, FLAT, eco=True).output, final.output)
        for limit in range(32, 64):
            result = model.run(left, right, FLAT + [(0, model.FILL_LIMIT, limit)], eco=True)
            self.assertEqual(result.output, final.output)
            self.assertEqual(result.registers["HOLE_COUNT"], final.registers["HOLE_COUNT"])
            self.assertEqual(result.registers["FILL_LIMIT"], limit)

    def test_run_of_32_and_33_at_row_ends(self):
        for length, filled in ((32, True), (33, False)):
            runs = [(0, length), (ROW - length, length)]
            result = self.runs(runs, 32)
            holes = hole_columns(result.output[:ROW])
            self.assertEqual(holes, set() if filled else {x for start, n in runs for x in range(start, start + n)})

    def test_limit_one(self):
        result = self.runs([(0, 1), (300, 2), (500, 1), (ROW - 1, 1)], 1)
        self.assertEqual(hole_columns(result.output[:ROW]), {300, 301})

    def test_final_revision_ignores_0x08(self):
        left, right = gap_rows(self.RUNS)
        final = model.run(left, right, FLAT, fill=True)
        result = model.run(left, right, FLAT + [(0, model.FILL_LIMIT, 1)], fill=True)
        self.assertEqual(result.output, final.output)
        self.assertNotIn("FILL_LIMIT", result.registers)

    def test_registers(self):
        left, right = gap_rows(self.RUNS)
        self.assertEqual(model.run(left, right, FLAT, fill=True).registers["ID"] & 0xFF, 0x01)
        result = self.runs(self.RUNS, 0xFFFFFF85)
        self.assertEqual(result.registers["ID"], 0x56533002)
        self.assertEqual(result.registers["FILL_LIMIT"], 5)
        self.assertEqual(self.runs(self.RUNS, 0).registers["FILL_LIMIT"], 0)

    def test_each_frame_keeps_its_limit(self):
        # Frame 0 fills runs of 5 and frame 1 fills nothing. The tail row of frame 0, which
        # overlaps row 0 of frame 1, keeps frame 0's limit.
        left, right = gap_rows(self.RUNS)
        writes = FLAT + [(0, model.FILL_LIMIT, 5), (1, model.FILL_LIMIT, 0), (2, model.FILL_LIMIT, 6)]
        result = model.run(left * 3, right * 3, writes, eco=True)
        flushed = model.run(left * 3, right * 3, writes, eco=True, overlap=False)
        self.assertEqual(result.output, flushed.output)
        runs = {length: {x for start, n in self.RUNS if n == length for x in range(start, start + n)}
                for length in (5, 6)}
        expected = [runs[6], runs[6], runs[5] | runs[6], runs[5] | runs[6], set(), set()]
        for row, holes in enumerate(expected):
            self.assertEqual(hole_columns(result.output[row * ROW:(row + 1) * ROW]), holes)
        self.assertEqual(result.registers["FILL_LIMIT"], 6)


class MarkerErrors(unittest.TestCase):
    # Left: eol on column 5 and eof on column 9. Right: one full row. Then a clean frame.
    def setUp(self):
        left = frame(row(0, 0, 0))[:10]
        left[5] |= 1 << 28
        left[9] |= 1 << 29
        right = frame(row(300, 512, 512))
        self.result = model.run(left + frame(row(0, 0, 0)), right + frame(row(300, 512, 512)))
        self.output = [unpack(word) for word in self.result.output]

    def test_status_and_counts(self):
        registers = self.result.registers
        self.assertEqual(registers["STATUS"], model.EOL_ERR_L | model.EARLY_EOF_L | model.DROP_R)
        self.assertEqual(registers["DROP_COUNT"], ROW - 10)
        self.assertEqual(registers["FRAME_COUNT"], 2)

    def test_pad_pixels_are_black_sources(self):
        # Both views are padded after column 9, so the pad blends black with black.
        self.assertEqual(len(self.output), 2 * ROW)
        self.assertEqual(self.output[9], {"y": 150, "c": 256, "hole": 0, "eol": 0, "eof": 0})
        self.assertEqual(self.output[12], {"y": 0, "c": 0, "hole": 0, "eol": 0, "eof": 0})
        self.assertEqual(self.output[ROW - 1]["eof"], 1)

    def test_lost_eof(self):
        # The left loses its eof, so with DROP_ROWS 1 both streams drop their next frame.
        clean = frame(row(0, 0, 0))
        lost = clean[:-1] + [clean[-1] & ~(1 << 29)]
        left = clean + lost + frame(row(0, 0, 0), row(0, 0, 0)) + clean
        right = clean + clean + frame(row(0, 0, 0), row(0, 0, 0)) + clean
        result = model.run(left, right, [(0, model.DROP_ROWS, 1)])
        self.assertEqual(result.registers["STATUS"], model.DROP_L | model.DROP_R | model.LOST_EOF)
        self.assertEqual(result.registers["DROP_COUNT"], 4 * ROW)
        self.assertEqual(result.registers["FRAME_COUNT"], 3)


class Settings(unittest.TestCase):
    def test_each_frame_keeps_its_factor(self):
        # Column 500 at depth 10 lands on 490 at factor 1.0 in frame 0 and stays at factor 0 in frame 1.
        left = row(100, 512, 512, changes={500: (900, 512, 10)})
        right = row(300, 512, 512)
        writes = [(0, model.LEFT_FACTOR, 0x40), (0, model.BOUNDARY_THRESHOLD, 0xFF), (1, model.LEFT_FACTOR, 0)]
        output = model.run(frame(left) * 2, frame(right) * 2, writes).output
        self.assertEqual(output[490] & 0x3FF, 600)
        self.assertEqual(output[ROW + 500] & 0x3FF, 600)
        self.assertEqual(output[ROW + 490] & 0x3FF, 200)

    def test_flush_gives_same_output_as_overlap(self):
        left = frame(row(100, 400, 440, changes={x: (900, 512, 90) for x in range(300, 340)}), row(100, 400, 440))
        right = frame(row(300, 600, 680), row(300, 600, 680, changes={x: (800, 512, 70) for x in range(700, 760)}))
        overlapped = model.run(left * 3, right * 3)
        flushed = model.run(left * 3, right * 3, overlap=False)
        self.assertEqual(overlapped.output, flushed.output)
        self.assertEqual(overlapped.registers, flushed.registers)


if __name__ == "__main__":
    unittest.main()
