#!/usr/bin/env python3
"""Writes every case folder under tests/cases, tests/cases/final for the final revision and tests/cases/eco for the ECO revision, from the reference model."""

import math
import random
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vse_model as model
from vse_model import LAST, ROW

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FINAL_CASES = CASES / "final"
ECO_CASES = CASES / "eco"


def read_max_disp(top="rtl/romansh_vse.sv"):
    path = ROOT / top
    if not path.exists():
        sys.exit(f"{path.relative_to(ROOT)} is missing, so MAX_DISP is unknown")
    match = re.search(r"parameter\s+int\s+MAX_DISP\s*=\s*(\d+)", path.read_text())
    if not match:
        sys.exit(f"{path.relative_to(ROOT)}: no line 'parameter int MAX_DISP = N'")
    return int(match.group(1))


MAX_DISP = read_max_disp()


# streams and markers

def stream(rows):
    words = []
    for number, row in enumerate(rows):
        for x, (y, c, depth) in enumerate(row):
            last = number == len(rows) - 1 and x == LAST
            words.append(model.pack_input(y, c, depth, x == LAST, last))
    return words


EOL, EOF = 28, 29


def set_flag(words, index, bit, value):
    words[index] = words[index] | 1 << bit if value else words[index] & ~(1 << bit)


def cut(words, length):
    """Ends a frame early: keeps length pixels, the last with eof and with eol only on column 1279."""
    words = words[:length]
    set_flag(words, -1, EOF, True)
    set_flag(words, -1, EOL, (length - 1) % ROW == LAST)
    return words


def without_eof(words):
    words = list(words)
    set_flag(words, -1, EOF, False)
    return words


class Case:
    def __init__(self, name, about, seed):
        self.name = name
        self.about = about
        self.random = random.Random(seed)
        self.left = []
        self.right = []
        self.writes = []

    def write(self, frame, address, data):
        self.writes.append((frame, address, data))

    def settings(self, frame):
        return model.settings_for_frame(self.writes, frame)

    def add(self, left_rows, right_rows):
        self.left += stream(left_rows)
        self.right += stream(right_rows)


# content

def clip(value, low=0, high=1023):
    return max(low, min(high, int(round(value))))


def pattern(rows, pixel):
    return [[pixel(x, r) for x in range(ROW)] for r in range(rows)]


def texture(x, r, offset=0):
    return (x * 37 + r * 101 + offset) % 1024


def natural_scene(rng, rows, objects=3, pair=True, edges=False):
    """Rows of layers, each a list of (y, cb, cr, depth) or None per virtual column.

    Layer 0 is a smooth far background that also lies behind every object, so that a
    camera sees background through gaps that the virtual view does not show.
    """
    base = rng.randint(14, 34)
    slope = rng.uniform(-12, 20)
    period = rng.uniform(40, 120)
    phase = rng.uniform(0, 2 * math.pi)

    # objects, nearest last
    shapes = []
    for _ in range(objects):
        centre = rng.randint(120, ROW - 120)
        shapes.append([centre, rng.randint(30, 140), rng.randint(70, 110)])
    if pair:
        first = shapes[0]
        gap = rng.randint(6, 24)
        width = rng.randint(30, 80)
        shapes.append([first[0] + first[1] + gap + width, width, first[2] + rng.randint(-10, 10)])
    if edges:
        shapes.append([rng.randint(10, 40), rng.randint(40, 70), rng.randint(80, 120)])
        shapes.append([LAST - rng.randint(10, 40), rng.randint(40, 70), rng.randint(80, 120)])
    for shape in shapes:
        top = rng.randint(0, max(0, rows - 2))
        shape += [top, rng.randint(top, rows - 1), rng.randint(560, 900), rng.randint(300, 720), rng.randint(300, 720)]
    shapes.sort(key=lambda shape: shape[2])

    scene = []
    for r in range(rows):
        background = []
        for x in range(ROW):
            depth = base + slope * x / ROW + r
            y = 420 + 160 * math.sin(2 * math.pi * x / period + phase + 0.3 * r) + rng.randint(-8, 8)
            cb = 512 + 90 * math.sin(x / 170 + phase)
            cr = 512 + 70 * math.cos(x / 130 + phase)
            background.append((clip(y), clip(cb), clip(cr), clip(depth, 0, 255)))
        layers = [background]
        for centre, half, near, top, bottom, luma, blue, red in shapes:
            width = half - 6 * abs(r - (top + bottom) / 2)
            if not top <= r <= bottom:
                continue
            layer = [None] * ROW
            for x in range(max(0, math.ceil(centre - width)), min(ROW, math.floor(centre + width) + 1)):
                depth = near + 3 * math.sin(x / 25)
                y = luma + 60 * math.sin(x / 7 + r)
                layer[x] = (clip(y), blue, clip(red + 20 * math.sin(x / 50)), clip(depth, 0, 255))
            layers.append(layer)
        scene.append(layers)
    return scene


def composite(layers):
    row = list(layers[0])
    for layer in layers[1:]:
        row = [point or below for point, below in zip(layer, row)]
    return row


def project(layers, factor, right):
    """One camera's row: forward warp of every layer, cracks and row ends filled from their farther border."""
    view = [None] * ROW
    for layer in layers:
        for u, point in enumerate(layer):
            if point is None:
                continue
            shift = model.disparity(point[3], factor, MAX_DISP)
            x = u - shift if right else u + shift
            if 0 <= x <= LAST and (view[x] is None or view[x][3] <= point[3]):
                view[x] = point

    x = 0
    while x < ROW:
        if view[x] is not None:
            x += 1
            continue
        end = x
        while end < ROW and view[end] is None:
            end += 1
        borders = [point for point in (view[x - 1] if x else None, view[end] if end < ROW else None) if point]
        fill = min(borders, key=lambda point: point[3])
        view[x:end] = [fill] * (end - x)
        x = end

    return [(point[0], view[x & ~1][1] if x % 2 == 0 else view[x & ~1][2], point[3]) for x, point in enumerate(view)]


def views(scene, settings):
    left = [project(row, settings.left_factor, False) for row in scene]
    right = [project(row, settings.right_factor, True) for row in scene]
    return left, right


def natural_frame(case, frame, rows, **options):
    return views(natural_scene(case.random, rows, **options), case.settings(frame))


# cases

def workload():
    case = Case("workload", "Three back-to-back frames of five rows with near objects over a far background, giving holes and occlusions.", 1)
    case.write(0, model.LEFT_FACTOR, 0x20)
    case.write(0, model.RIGHT_FACTOR, 0x20)
    case.write(0, model.BLEND_WEIGHT, 0x80)
    for frame in range(3):
        case.add(*natural_frame(case, frame, 5))
    return case


def disparity_zero():
    case = Case("disparity_zero", "Zero disparity from zero factors and from small depths, with blend weights 0x80, 0x00 and 0xFF.", 2)
    for frame, weight in enumerate((0x80, 0x00, 0xFF)):
        case.write(frame, model.LEFT_FACTOR, 0)
        case.write(frame, model.RIGHT_FACTOR, 0)
        case.write(frame, model.BLEND_WEIGHT, weight)
        scene = [composite(layers) for layers in natural_scene(case.random, 2)]
        left = [[(y, row[x & ~1][1] if x % 2 == 0 else row[x & ~1][2], depth) for x, (y, cb, cr, depth) in enumerate(row)] for row in scene]
        right = [[(clip(y + 40), (c + 24) % 1024, clip(depth + case.random.randint(-2, 2), 0, 255)) for y, c, depth in row] for row in left]
        case.add(left, right)

    # Depths 0 and 1 both round to disparity 0 at factor 0x1F.
    case.write(3, model.LEFT_FACTOR, 0x1F)
    case.write(3, model.RIGHT_FACTOR, 0x1F)
    case.write(3, model.BLEND_WEIGHT, 0x80)
    case.add(pattern(2, lambda x, r: (texture(x, r), texture(x, r, 300), (x // 5 + r) % 2)),
             pattern(2, lambda x, r: (texture(x, r, 500), texture(x, r, 700), (x // 3) % 2)))
    return case


def max_disp_and_clamp():
    case = Case("max_disp_and_clamp", "Depths and factors whose disparity reaches and exceeds MAX_DISP, and rounding across the depth range.", 3)
    case.write(0, model.BOUNDARY_THRESHOLD, 0xFF)
    near = MAX_DISP
    depths = [0, 5, near - 2, near - 1, near, near + 1, near + 2, 64, 100, 255]

    # factor 1.0 gives disparity = depth
    case.write(0, model.LEFT_FACTOR, 0x40)
    case.write(0, model.RIGHT_FACTOR, 0x40)
    orders = [depths, depths[::-1]]
    case.add(pattern(2, lambda x, r: (texture(x, r), texture(x, r, 200), orders[r][(x // 40) % len(depths)])),
             pattern(2, lambda x, r: (texture(x, r, 600), texture(x, r, 800), orders[1 - r][(x // 40) % len(depths)])))

    # factors 4.0 and 2.0 clamp from small depths on
    case.write(1, model.LEFT_FACTOR, 0xFF)
    case.write(1, model.RIGHT_FACTOR, 0x80)
    half = [0, 1, near // 2 - 1, near // 2, near // 2 + 1, 40, 128, 255]
    case.add(pattern(2, lambda x, r: (texture(x, r, 50), texture(x, r, 250), half[(x // 32 + r) % len(half)])),
             pattern(2, lambda x, r: (texture(x, r, 650), texture(x, r, 850), half[(x // 32 + r + 3) % len(half)])))

    # rounding at small factors over every depth
    case.write(2, model.LEFT_FACTOR, 0x03)
    case.write(2, model.RIGHT_FACTOR, 0x05)
    case.add(pattern(2, lambda x, r: (texture(x, r, 90), texture(x, r, 290), (x + 128 * r) % 256)),
             pattern(2, lambda x, r: (texture(x, r, 690), texture(x, r, 890), (x * 3 + r) % 256)))
    return case


def row_ends():
    case = Case("row_ends", "Near depths at both row ends, so that left and right targets fall off the row and pile up on columns 0 and 1279.", 4)

    def ends(level):
        def depth(x, r):
            edge = min(x, LAST - x)
            if edge >= 100:
                return 10
            return (level, level + 12, min(edge, 60))[r]
        return depth

    for frame, (factor, level) in enumerate(((0x40, MAX_DISP), (0xFF, 30))):
        case.write(frame, model.LEFT_FACTOR, factor)
        case.write(frame, model.RIGHT_FACTOR, factor)
        depth = ends(level)
        case.add(pattern(3, lambda x, r: (texture(x, r), texture(x, r, 100), depth(x, r))),
                 pattern(3, lambda x, r: (texture(x, r, 400), texture(x, r, 600), depth(x, r))))
    return case


def same_slot_and_ties():
    case = Case("same_slot_and_ties", "Runs of sources landing on one target in both windows, and equal left and right depths in the blender.", 5)

    def left_depth(x, r):
        for start in (200, 500, 800):
            if start + 7 * r <= x < start + 7 * r + 40:
                return x - start - 7 * r
        return 20

    def right_depth(x, r):
        for start in (300, 600, 900):
            if start + 5 * r <= x < start + 5 * r + 40:
                return 40 - (x - start - 5 * r)
        return 20

    for frame, factor in enumerate((0x40, 0x20)):
        case.write(frame, model.LEFT_FACTOR, factor)
        case.write(frame, model.RIGHT_FACTOR, factor)
        case.write(frame, model.BOUNDARY_THRESHOLD, 0xFF)
        case.add(pattern(3, lambda x, r: (texture(x, r), texture(x, r, 111), left_depth(x, r))),
                 pattern(3, lambda x, r: (texture(x, r, 555), texture(x, r, 777), right_depth(x, r))))
    return case


def masks():
    case = Case("masks", "Dilated boundary masks on the left candidate only, the right only, both, and beside a missing candidate.", 6)

    # aligned views, edges placed by view
    case.write(0, model.LEFT_FACTOR, 0)
    case.write(0, model.RIGHT_FACTOR, 0)

    def left_depth(x, r):
        if 300 <= x < 340 or 900 <= x < 940:
            return 80
        if 1100 <= x < 1160 and 1 <= r <= 2:
            return 90
        return 50

    def right_depth(x, r):
        if 600 <= x < 640 or 900 <= x < 940:
            return 80
        return 50

    case.add(pattern(4, lambda x, r: (200 + x % 16, 300 + x % 32, left_depth(x, r))),
             pattern(4, lambda x, r: (800 + x % 16, 700 - x % 32, right_depth(x, r))))

    # right disocclusion beside a left edge
    case.write(1, model.RIGHT_FACTOR, 0x40)

    def left_object(x, r):
        return 60 if 505 <= x < 560 else 20

    def right_object(x, r):
        return 20 if 500 <= x < 600 else 0

    case.add(pattern(4, lambda x, r: (texture(x, r), texture(x, r, 40), left_object(x, r))),
             pattern(4, lambda x, r: (texture(x, r, 512), texture(x, r, 640), right_object(x, r))))
    return case


def blend_threshold():
    case = Case("blend_threshold", "Left minus right depth at the blend threshold and one either side, both signs, for thresholds 0x20, 0x00 and 0xFE.", 7)
    for frame, (threshold, weight, floor) in enumerate(((0x20, 0x80, 100), (0x00, 0x40, 100), (0xFE, 0xC0, 0))):
        case.write(frame, model.LEFT_FACTOR, 0)
        case.write(frame, model.RIGHT_FACTOR, 0)
        case.write(frame, model.BOUNDARY_THRESHOLD, 0xFF)
        case.write(frame, model.BLEND_THRESHOLD, threshold)
        case.write(frame, model.BLEND_WEIGHT, weight)
        offsets = [sign * (threshold + step) for sign in (1, -1) for step in (-1, 0, 1)] + [0]
        offsets = [offset for offset in offsets if abs(offset) <= 255]

        def depths(x, r, offsets=offsets, floor=floor):
            offset = offsets[(x // 64 + r * 3) % len(offsets)]
            return floor + max(0, offset), floor + max(0, -offset)

        case.add(pattern(2, lambda x, r: (100 + texture(x, r) // 4, texture(x, r, 10), depths(x, r)[0])),
                 pattern(2, lambda x, r: (900 - texture(x, r) // 4, texture(x, r, 20), depths(x, r)[1])))
    return case


def eol_errors():
    case = Case("eol_errors", "An eol on column 500, a missing eol inside a frame and a missing eol on the eof pixel, which set the status bits and leave the output unchanged.", 8)
    frames = [natural_frame(case, frame, 2) for frame in range(4)]
    left = [stream(rows) for rows, _ in frames]
    right = [stream(rows) for _, rows in frames]
    set_flag(left[0], 500, EOL, True)
    set_flag(right[1], LAST, EOL, False)
    set_flag(left[2], 2 * ROW - 1, EOL, False)
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def early_eof():
    case = Case("early_eof", "Early eof on both streams in one step, on the left alone and on the right alone, each padded and followed by a flush.", 9)
    frames = [natural_frame(case, frame, 2) for frame in range(5)]
    left = [stream(rows) for rows, _ in frames]
    right = [stream(rows) for _, rows in frames]
    left[1] = cut(left[1], ROW + 640)
    right[1] = cut(right[1], ROW + 640)
    left[2] = cut(left[2], 701)
    right[3] = cut(right[3], ROW + 101)
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def one_sided_eof():
    case = Case("one_sided_eof", "Eof on one stream only, at column 1279 in both directions and with the other eof inside a row, so that the other stream is dropped through its eof.", 10)
    frames = [natural_frame(case, frame, 3) for frame in range(5)]
    left = [stream(rows[:2]) for rows, _ in frames]
    right = [stream(rows[:2]) for _, rows in frames]
    right[1] = stream(frames[1][1])
    left[2] = stream(frames[2][0])
    right[3] = cut(stream(frames[3][1]), 2 * ROW + 301)
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def lost_eof():
    case = Case("lost_eof", "A lost left eof with DROP_ROWS 1, so that the right eof ends the frame and both streams then drop their next frame.", 11)
    case.write(0, model.DROP_ROWS, 1)
    frames = [natural_frame(case, frame, 2) for frame in range(4)]
    left = [stream(rows) for rows, _ in frames]
    right = [stream(rows) for _, rows in frames]
    left[1] = without_eof(left[1])
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def lost_eof_limit():
    case = Case("lost_eof_limit", "With DROP_ROWS 2 a drop whose eof is exactly its 2560th pixel stays a plain drop, and a longer one takes the partner's eof as lost.", 12)
    case.write(0, model.DROP_ROWS, 2)
    frames = [natural_frame(case, frame, 4) for frame in range(5)]
    left = [stream(frames[0][0][:2]), stream(frames[1][0][:2]), stream(frames[2][0][:2]),
            stream(frames[3][0][:3]), stream(frames[4][0][:2])]
    right = [stream(frames[0][1][:2]), stream(frames[1][1]), without_eof(stream(frames[2][1][:2])),
             stream(frames[3][1][:3]), stream(frames[4][1][:2])]
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def drop_rows_zero():
    case = Case("drop_rows_zero", "DROP_ROWS 0 is taken as 1, so a drop of 1000 pixels stays plain and a drop past 1280 pixels takes the partner's eof as lost.", 13)
    case.write(0, model.DROP_ROWS, 0)
    frames = [natural_frame(case, frame, 3) for frame in range(5)]
    left = [stream(rows[:2]) for rows, _ in frames]
    right = [stream(rows[:2]) for _, rows in frames]
    right[1] = cut(stream(frames[1][1]), 2 * ROW + 1000)
    right[2] = without_eof(right[2])
    case.left = sum(left, [])
    case.right = sum(right, [])
    return case


def commit():
    case = Case("commit", "Factors, weight and both thresholds change for frame 1 and again for frame 2, and each frame keeps its own settings to its last output row.", 14)
    case.write(0, model.LEFT_FACTOR, 0x20)
    case.write(0, model.RIGHT_FACTOR, 0x20)
    changes = [
        {model.LEFT_FACTOR: 0x18, model.RIGHT_FACTOR: 0x2C, model.BLEND_WEIGHT: 0x40,
         model.BOUNDARY_THRESHOLD: 0x08, model.BLEND_THRESHOLD: 0x10},
        # Bits above a field are ignored.
        {model.LEFT_FACTOR: 0xFFFFFF30, model.RIGHT_FACTOR: 0x14, model.BLEND_WEIGHT: 0xD0,
         model.BOUNDARY_THRESHOLD: 0x30, model.BLEND_THRESHOLD: 0x06},
    ]
    for frame, change in enumerate(changes, start=1):
        for address, data in change.items():
            case.write(frame, address, data)
    for frame in range(3):
        case.add(*natural_frame(case, frame, 4))
    return case


def back_to_back_content():
    case = Case("back_to_back_content", "Back-to-back frames of unlike content, so that row 0 and row 1 show any use of the previous frame's rows.", 15)

    # far frame with a comb of left edges in its last row
    def far_left(x, r):
        return 60 if r == 2 and (x // 16) % 2 else 10

    case.add(pattern(3, lambda x, r: (100 + x % 50, texture(x, r), far_left(x, r))),
             pattern(3, lambda x, r: (120 + x % 40, texture(x, r, 30), 10)))

    # near left view, far right view
    case.add(pattern(3, lambda x, r: (900 - x % 60, texture(x, r, 60), 150 + (x // 200) % 2)),
             pattern(3, lambda x, r: (850 - x % 30, texture(x, r, 90), 12)))

    case.add(*natural_frame(case, 2, 3))
    return case


def row_turns():
    case = Case("row_turns", "Two frames of eight and seven rows with near objects at both row ends, for many row turns.", 16)
    case.add(*natural_frame(case, 0, 8, edges=True))
    case.add(*natural_frame(case, 1, 7, edges=True))
    return case


def boundary_threshold():
    case = Case("boundary_threshold", "Depth steps at the boundary threshold and one either side, across and down the rows, and against pad pixels.", 17)
    case.write(0, model.LEFT_FACTOR, 0)
    case.write(0, model.RIGHT_FACTOR, 0)
    case.write(0, model.BLEND_THRESHOLD, 0xFF)

    def steps(threshold):
        def depth(x, r):
            base = 50
            if r == 0:
                for index, step in enumerate((threshold - 1, threshold, threshold + 1)):
                    if 100 + 100 * index <= x < 150 + 100 * index:
                        return base + step
                    if 400 + 100 * index <= x < 450 + 100 * index:
                        return base - step
            if r == 1 and x % 97 == 0:
                return base + 1
            if r >= 2:
                # a ramp across the columns, then a level step down from row 1
                lift = threshold + 1 if r == 2 else 2 * threshold + 1
                if x >= 1000:
                    return base + lift
                if x >= 960:
                    return base + round(lift * (x - 960) / 40)
            return base
        return depth

    for frame, threshold in enumerate((0x10, 0x00)):
        case.write(frame, model.BOUNDARY_THRESHOLD, threshold)
        edges = steps(threshold)
        marked = pattern(4, lambda x, r: (200 + x % 8, 300 + x % 24, edges(x, r)))
        flat = pattern(4, lambda x, r: (800 - x % 8, 700 - x % 24, 50))
        case.add(*((marked, flat) if frame == 0 else (flat, marked)))

    # Pad pixels compare as depth 0: the left pixel before them is marked, the right one is not.
    case.write(2, model.BOUNDARY_THRESHOLD, 0x10)
    case.left += cut(stream(pattern(2, lambda x, r: (300 + x % 8, 400, 40))), ROW + 800)
    case.right += cut(stream(pattern(2, lambda x, r: (700 - x % 8, 600, 10))), ROW + 800)
    return case


def pair_chroma():
    case = Case("pair_chroma", "Holes of one to four pixels starting on even and odd columns, for the chroma of pairs with one covered pixel.", 18)
    case.write(0, model.LEFT_FACTOR, 0x40)
    case.write(0, model.RIGHT_FACTOR, 0x40)
    case.write(1, model.BLEND_WEIGHT, 0x30)

    def sites(shift):
        starts = [100, 201, 300, 401, 500, 601, 700, 801, 900, 1001]
        return [(start + shift, length) for start, length in zip(starts, (1, 1, 2, 2, 3, 3, 4, 4, 1, 2))]

    for shift in (0, 17):
        places = sites(shift)

        def left_depth(x, r, places=places):
            for start, length in places:
                if start - 20 <= x < start + length:
                    return length
            return 0

        def right_depth(x, r, places=places):
            for start, length in places:
                if start <= x <= start + 20:
                    return length
            return 0

        case.add(pattern(2, lambda x, r: (texture(x, r), (x * 13 + r) % 1024, left_depth(x, r))),
                 pattern(2, lambda x, r: (texture(x, r, 333), (x * 29 + 7) % 1024, right_depth(x, r))))
    return case


def one_row_frames():
    case = Case("one_row_frames", "Four frames of one row, each with its own factors, weight and thresholds, where row 0 is also the last row.", 19)
    settings = [(0x20, 0x20, 0x80, 0x10, 0x20), (0x10, 0x30, 0x20, 0x08, 0x04),
                (0x38, 0x0C, 0xE0, 0x20, 0x40), (0x00, 0x40, 0x90, 0x10, 0x00)]
    addresses = (model.LEFT_FACTOR, model.RIGHT_FACTOR, model.BLEND_WEIGHT, model.BOUNDARY_THRESHOLD, model.BLEND_THRESHOLD)
    for frame, values in enumerate(settings):
        previous = settings[frame - 1] if frame else None
        for index, (address, value) in enumerate(zip(addresses, values)):
            if previous is None or previous[index] != value:
                case.write(frame, address, value)
        case.add(*natural_frame(case, frame, 1, objects=2))
    return case


def reset_values():
    case = Case("reset_values", "Writes to read-only and unused addresses only, so every setting keeps its reset value.", 20)
    for address in (model.ID, 0x08, model.FRAME_COUNT, model.HOLE_COUNT, model.DROP_COUNT, 0xFF):
        case.write(0, address, 0xFFFFFFFF)
    for frame in range(2):
        case.add(*natural_frame(case, frame, 3))
    return case


# Core resets at the end of frame 0

def frame_end_reset():
    case = Case("frame_end_reset", "Three frames of two rows with their own factors and weight, which the core_reset run cuts with a core reset at the end of frame 0.", 22)
    case.write(0, model.LEFT_FACTOR, 0x30)
    case.write(0, model.RIGHT_FACTOR, 0x28)
    case.write(0, model.BLEND_WEIGHT, 0x60)
    for frame in range(3):
        case.add(*natural_frame(case, frame, 2))
    return case


def first_frame_end(words):
    return next(index for index, word in enumerate(words) if word >> EOF & 1) + 1


def resumed(name, before, rest, about, writes=()):
    """Builder of the streams of case before from the first pixel that a core reset left untaken.

    rest gives the pixels of frame 0 that each stream still has to send, so a negative number
    means that pixels of frame 1 were taken as well.
    """
    def build():
        first = before()
        case = Case(name, about, 0)
        case.left = first.left[first_frame_end(first.left) - rest[0]:]
        case.right = first.right[first_frame_end(first.right) - rest[1]:]
        for write in writes:
            case.write(*write)
        return case
    build.__name__ = name
    return build


FRAME_END_RESETS = [
    resumed("frame_end_reset_8", frame_end_reset, (8, 8),
            "frame_end_reset after a core reset that left the last 8 pixels of frame 0 untaken: an 8-pixel frame with eol on column 7, then frames 1 and 2, all with the reset settings."),
    resumed("frame_end_reset_2", frame_end_reset, (2, 2),
            "frame_end_reset after a core reset that left the last 2 pixels of frame 0 untaken: a 2-pixel frame, then frames 1 and 2 with the reset settings."),
    resumed("frame_end_reset_1", frame_end_reset, (1, 1),
            "frame_end_reset after a core reset that left only the eof pixel of frame 0 untaken: a frame of that one pixel, then frames 1 and 2 with the reset settings."),
    resumed("frame_end_reset_0", frame_end_reset, (0, 0),
            "frame_end_reset after a core reset that came with or after the eof pixel of frame 0: frames 1 and 2 with the reset settings."),
    resumed("frame_end_reset_next", frame_end_reset, (-1, -1),
            "frame_end_reset after a core reset that also took the first pixel of frame 1: frame 1 from its column 1, so every row ends one column early, then frame 2, with the reset settings."),
    resumed("frame_end_reset_skew", frame_end_reset, (0, 2),
            "frame_end_reset after a core reset that took the left eof of frame 0 while the right stream still had 2 pixels of it. With DROP_ROWS 1 the left drop through frame 1 takes the right eof as lost, and both restart at frame 2.",
            [(0, model.DROP_ROWS, 1)]),
]


def hole_runs():
    case = Case("hole_runs", "Runs of 1, 2, 31, 32, 33 and 40 holes at both row ends and in the middle from even and odd columns, with the farther border on either side, equal border depths and two runs beside one covered pixel.", 21)
    case.write(0, model.LEFT_FACTOR, 0x40)
    case.write(0, model.RIGHT_FACTOR, 0x40)
    case.write(0, model.BOUNDARY_THRESHOLD, 0xFF)
    case.write(0, model.BLEND_THRESHOLD, 0xFF)
    case.write(1, model.BLEND_THRESHOLD, 0x20)
    case.write(1, model.BLEND_WEIGHT, 0x40)

    rows = []
    for number, length in enumerate(HOLE_LENGTHS):
        row = HoleRow()
        row.row_start(length)
        for parity in (0, 1):
            row.middle(row.place(length, parity), length, *SITES[length, parity])
        for first, size in SPLITS.get(number, ()):
            row.split(row.place(size), first, size)
        row.row_end(HOLE_LENGTHS[-1 - number])
        rows.append(row)

    case.add(*hole_views(rows[:3], 0))
    case.add(*hole_views(rows[3:], 3))
    check_hole_runs(case, rows)
    return case


def hole_views(rows, offset):
    left = [[(texture(x, r + offset), texture(x, r + offset, 200), row.depth[0][x]) for x in range(ROW)]
            for r, row in enumerate(rows)]
    right = [[(texture(x, r + offset, 500), texture(x, r + offset, 700), row.depth[1][x]) for x in range(ROW)]
             for r, row in enumerate(rows)]
    return left, right


# Which view also misses the column before and after a middle run (None, "left" or "right"),
# by length and parity of the first column. The other view then covers that border alone, with
# the background's depth of 0 or its object's, so this chooses the border depths.
HOLE_LENGTHS = (1, 2, 31, 32, 33, 40)
SITES = {
    (1, 0): (None, None), (1, 1): (None, "right"),
    (2, 0): ("left", "right"), (2, 1): (None, "left"),
    (31, 0): ("right", "left"), (31, 1): ("right", None),
    (32, 0): (None, "right"), (32, 1): (None, None),
    (33, 0): ("left", None), (33, 1): ("right", "right"),
    (40, 0): ("left", "left"), (40, 1): (None, "left"),
}

# Two runs on either side of one covered pixel, by row: (first run, both runs and the pixel)
SPLITS = {0: [(2, 6)], 1: [(31, 32)], 2: [(1, 34)]}


class HoleRow:
    """Depths of one row of both views at factor 1.0, over a background of depth 0."""

    def __init__(self):
        self.depth = ([0] * ROW, [0] * ROW)
        self.runs = []
        self.cursor = 0

    def place(self, size, parity=None):
        """First column of the next run, with room for both views' objects around it."""
        start = self.cursor + size + 8
        if parity is not None and start % 2 != parity:
            start += 1
        self.cursor = start + 2 * size + 22
        return start

    def object(self, side, start, end, depth):
        for x in range(max(0, start), min(ROW, end)):
            self.depth[side][x] = depth

    # A left object ending at column e with depth d leaves the left view's targets e - d to
    # e - 1 empty, and a right object starting at s leaves s to s + d - 1 empty.
    def left_gap(self, start, end):
        depth = end - start
        self.object(0, end - depth - 4, end, depth)

    def right_gap(self, start, end):
        depth = end - start
        self.object(1, start, start + depth + 4, depth)

    def plan(self, start, length, source):
        self.runs.append((start, length, source if length <= model.FILL_RUN else None))

    def row_start(self, length):
        self.object(0, 0, length, length)
        self.right_gap(0, length)
        self.plan(0, length, length)
        self.cursor = 2 * length + 12

    def row_end(self, length):
        if self.cursor > ROW - 3 * length - 12:
            sys.exit("hole_runs: the runs of a row do not fit")
        self.left_gap(ROW - length, ROW)
        self.object(1, ROW - length, ROW, length)
        self.plan(ROW - length, length, ROW - length - 1)

    def middle(self, start, length, before, after):
        end = start + length
        self.left_gap(start - (before == "left"), end + (after == "left"))
        self.right_gap(start - (before == "right"), end + (after == "right"))
        left_depth = 0 if before == "left" else length + (after == "left")
        right_depth = 0 if after == "right" else length + (before == "right")
        self.plan(start, length, start - 1 if left_depth <= right_depth else end)

    # The right view's first object pixel lands alone inside both gaps, with a depth smaller
    # than either outer border's, so it is the source of both runs.
    def split(self, start, first, length):
        end = start + length + 1
        self.left_gap(start, end)
        self.right_gap(start + 1, end)
        self.depth[1][start] = first
        pixel = start + first
        self.plan(start, first, pixel)
        self.plan(pixel + 1, end - pixel - 1, pixel)


def check_hole_runs(case, rows):
    """Stops the generator unless the blended rows have exactly the planned runs and sources."""
    flagged = model.run(case.left, case.right, case.writes, MAX_DISP).output
    filled = model.run(case.left, case.right, case.writes, MAX_DISP, fill=True).output
    for number, row in enumerate(rows):
        words = flagged[number * ROW:(number + 1) * ROW]
        after = filled[number * ROW:(number + 1) * ROW]
        runs = []
        for x in range(ROW):
            if words[x] >> 20 & 1:
                if runs and runs[-1][0] + runs[-1][1] == x:
                    runs[-1][1] += 1
                else:
                    runs.append([x, 1])
        planned = sorted([start, length] for start, length, _ in row.runs)
        if runs != planned:
            sys.exit(f"hole_runs: row {number} has runs {runs}, planned {planned}")
        for start, length, source in row.runs:
            borders = [x for x in (start - 1, start + length) if 0 <= x < ROW]
            if source is None:
                if not all(after[x] >> 20 & 1 for x in range(start, start + length)):
                    sys.exit(f"hole_runs: row {number}, run {start}+{length} is filled")
                continue
            if len(borders) == 2 and words[borders[0]] & 0x3FF == words[borders[1]] & 0x3FF:
                sys.exit(f"hole_runs: row {number}, run {start}+{length} has borders of equal Y")
            y = words[source] & 0x3FF
            if any(after[x] & 0x3FF != y or after[x] >> 20 & 1 for x in range(start, start + length)):
                sys.exit(f"hole_runs: row {number}, run {start}+{length} is not filled from column {source}")


# ECO revision

FLAT = ((model.LEFT_FACTOR, 0x40), (model.RIGHT_FACTOR, 0x40), (model.BOUNDARY_THRESHOLD, 0xFF),
        (model.BLEND_THRESHOLD, 0xFF))


def limit_rows(lengths, rows):
    """Rows with the first two lengths at the row start and end, in turn, and every length in the middle."""
    made = []
    for number in range(rows):
        row = HoleRow()
        row.row_start(lengths[number % 2])
        for length in lengths:
            row.middle(row.place(length, number % 2), length, None, None)
        row.row_end(lengths[(number + 1) % 2])
        made.append(row)
    return made


def every_length(longest):
    """Rows with a run of every length up to longest from an even and from an odd column."""
    made = [HoleRow()]
    for length in range(1, longest + 1):
        for parity in (0, 1):
            if made[-1].cursor + 3 * length + 32 > ROW:
                made.append(HoleRow())
            row = made[-1]
            row.middle(row.place(length, parity), length, None, None)
    return made


def limit_case(name, about, seed, frames, repeat=False):
    """One frame of hole rows for each (limit written or None, rows) of frames, at factor 1.0.

    With repeat, every frame has the content of frame 0.
    """
    case = Case(name, about, seed)
    for address, data in FLAT:
        case.write(0, address, data)
    planned = []
    offset = 0
    for frame, (limit, rows) in enumerate(frames):
        if limit is not None:
            case.write(frame, model.FILL_LIMIT, limit)
        case.add(*hole_views(rows, 0 if repeat else offset))
        planned += [(frame, row) for row in rows]
        offset += len(rows)
    check_limit_runs(case, planned)
    return case


def fill_limits():
    # 1 is written with all bits above the field set.
    frames = [(0, limit_rows((1, 32), 2)), (0xFFFFFFC1, limit_rows((1, 2), 2)), (31, limit_rows((31, 32), 2)),
              (32, limit_rows((32, 33), 2)), (33, limit_rows((32, 33, 34), 2)), (63, limit_rows((32, 33, 63, 64), 2)),
              (32, every_length(33))]
    return limit_case("fill_limits", "FILL_LIMIT 0, 1, 31, 32, 33 and 63, one frame each, with runs of the limit and one more at both row ends and in the middle, then every run length from 1 to 33 at limit 32.", 30, frames)


def limit_staging():
    frames = [(4, limit_rows((4, 5, 6), 1)), (None, limit_rows((5, 4, 6), 1)), (None, limit_rows((4, 5, 6), 1)),
              (63, limit_rows((5, 4, 6), 1))]
    return limit_case("limit_staging", "FILL_LIMIT 4 for frame 0 and 63 from frame 3. The bench writes the 63 while frame 1 runs and commits it while frame 2 runs, so frames 1 and 2 keep 4.", 31, frames)


def limit_overlap():
    frames = [(5, limit_rows((5, 6), 2)), (0, limit_rows((6, 5), 2)), (6, limit_rows((6, 7), 2))]
    return limit_case("limit_overlap", "FILL_LIMIT 5, 0 and 6 in three back-to-back frames, whose tail rows overlap the next frame's row 0, with runs of 5, 6 and 7.", 32, frames)


def limit_edge():
    frames = [(6, limit_rows((5, 6), 1)), (5, limit_rows((5, 6), 1))]
    return limit_case("limit_edge", "One row of runs of 5 and 6 twice, with FILL_LIMIT 6 and then 5. The bench sweeps a write of 5 over the frame start while a commit of 6 is pending, and a commit of either.", 33, frames, repeat=True)


def limit_reset():
    frames = [(0, limit_rows((3, 30), 2)), (None, limit_rows((30, 3), 2)), (None, limit_rows((31, 2), 2))]
    return limit_case("limit_reset", "FILL_LIMIT 0 in three frames of two rows, which a core reset cuts on the eof of frame 0.", 34, frames)


def limit_reset_after():
    case = resumed("limit_reset_0", limit_reset, (0, 0), "")()
    case.about = "limit_reset from frame 1 on after a core reset on the eof of frame 0: the factors and thresholds are written again and FILL_LIMIT is back at 32."
    for address, data in FLAT:
        case.write(0, address, data)
    return case


limit_reset_after.__name__ = "limit_reset_0"


def check_limit_runs(case, rows):
    """Stops the generator unless the blended rows, given with their frames, have exactly the
    planned runs, and the ECO revision fills those of at most the frame's limit and no other."""
    flagged = model.run(case.left, case.right, case.writes, MAX_DISP).output
    filled = model.run(case.left, case.right, case.writes, MAX_DISP, eco=True)
    for number, (frame, row) in enumerate(rows):
        longest = min(filled.frames[frame].settings.fill_limit, model.FILL_RUN)
        before = flagged[number * ROW:(number + 1) * ROW]
        after = filled.output[number * ROW:(number + 1) * ROW]
        holes = {x for x in range(ROW) if before[x] >> 20 & 1}
        planned = {x for start, length, _ in row.runs for x in range(start, start + length)}
        if holes != planned:
            sys.exit(f"{case.name}: row {number} has other runs than planned")
        kept = {x for start, length, _ in row.runs if length > longest for x in range(start, start + length)}
        if {x for x in range(ROW) if after[x] >> 20 & 1} != kept:
            sys.exit(f"{case.name}: row {number} is not filled up to the limit {longest}")


BUILDERS = [
    workload, disparity_zero, max_disp_and_clamp, row_ends, same_slot_and_ties, masks, blend_threshold,
    eol_errors, early_eof, one_sided_eof, lost_eof, lost_eof_limit, drop_rows_zero, commit,
    back_to_back_content, row_turns, boundary_threshold, pair_chroma, one_row_frames, reset_values,
    frame_end_reset, *FRAME_END_RESETS,
]
FINAL_BUILDERS = BUILDERS + [hole_runs]
ECO_BUILDERS = [fill_limits, limit_staging, limit_overlap, limit_edge, limit_reset, limit_reset_after]


# files

def lines(values, width=8):
    return "".join(f"{value:0{width}x}\n" for value in values)


def save(case, result, root):
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    registers = result.registers
    files = {
        "left.hex": lines(case.left),
        "right.hex": lines(case.right),
        "settings.hex": "".join(f"{frame:02x} {address:02x} {data:08x}\n" for frame, address, data in case.writes),
        "expected.hex": lines(result.output),
        "status.hex": lines(registers[name] for name in ("STATUS", "FRAME_COUNT", "HOLE_COUNT", "DROP_COUNT")),
        "counts.hex": lines((len(case.left), len(case.right), len(result.output))),
        "about.txt": case.about + "\n",
    }
    for name, text in files.items():
        (folder / name).write_text(text)


def write_cases(root, builders, names, fill, eco=False):
    print(f"{'case':22} {'left':>6} {'right':>6} {'output':>6} {'frames':>6} {'holes':>6} {'status':>6} {'dropped':>7}")
    for builder in builders:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        result = model.run(case.left, case.right, case.writes, MAX_DISP, fill=fill, eco=eco)
        save(case, result, root)
        registers = result.registers
        print(f"{case.name:22} {len(case.left):6} {len(case.right):6} {len(result.output):6} "
              f"{registers['FRAME_COUNT']:6} {sum(result.holes):6} {registers['STATUS']:6x} {registers['DROP_COUNT']:7}")


def main():
    global MAX_DISP
    names = sys.argv[1:]
    print(f"base revision, MAX_DISP {MAX_DISP}")
    write_cases(CASES, BUILDERS, names, fill=False)

    # The case builders read MAX_DISP, so the final cases follow the final top's default.
    MAX_DISP = read_max_disp("rtl_final/romansh_vse.sv")
    print(f"final revision, MAX_DISP {MAX_DISP}, in {FINAL_CASES.relative_to(ROOT)}")
    write_cases(FINAL_CASES, FINAL_BUILDERS, names, fill=True)

    # The ECO revision keeps the final top and its default.
    print(f"ECO revision, MAX_DISP {MAX_DISP}, in {ECO_CASES.relative_to(ROOT)}")
    write_cases(ECO_CASES, ECO_BUILDERS, names, fill=True, eco=True)


if __name__ == "__main__":
    main()
