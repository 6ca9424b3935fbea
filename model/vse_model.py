"""Romansh-VSE reference model at step and pixel level."""

from collections import namedtuple
from dataclasses import dataclass, replace

ROW = 1280
LAST = ROW - 1
MASK32 = 0xFFFFFFFF
FILL_RUN = 32

# register addresses
ID = 0x00
COMMIT = 0x01
LEFT_FACTOR = 0x02
RIGHT_FACTOR = 0x03
BLEND_WEIGHT = 0x04
BOUNDARY_THRESHOLD = 0x05
BLEND_THRESHOLD = 0x06
DROP_ROWS = 0x07
FILL_LIMIT = 0x08
STATUS = 0x10
FRAME_COUNT = 0x11
HOLE_COUNT = 0x12
DROP_COUNT = 0x13

# status bits
EOL_ERR_L = 1 << 0
EOL_ERR_R = 1 << 1
EARLY_EOF_L = 1 << 2
EARLY_EOF_R = 1 << 3
DROP_L = 1 << 4
DROP_R = 1 << 5
LOST_EOF = 1 << 6

EOL_ERR = (EOL_ERR_L, EOL_ERR_R)
EARLY_EOF = (EARLY_EOF_L, EARLY_EOF_R)
DROP = (DROP_L, DROP_R)


@dataclass(frozen=True)
class Settings:
    left_factor: int = 0x20
    right_factor: int = 0x20
    blend_weight: int = 0x80
    boundary_threshold: int = 0x10
    blend_threshold: int = 0x20
    drop_rows: int = 360
    fill_limit: int = FILL_RUN


STAGING = {
    LEFT_FACTOR: ("left_factor", 0xFF),
    RIGHT_FACTOR: ("right_factor", 0xFF),
    BLEND_WEIGHT: ("blend_weight", 0xFF),
    BOUNDARY_THRESHOLD: ("boundary_threshold", 0xFF),
    BLEND_THRESHOLD: ("blend_threshold", 0xFF),
    DROP_ROWS: ("drop_rows", 0x3FF),
}

# Only the ECO revision has FILL_LIMIT, and the other two ignore writes to 0x08.
ECO_STAGING = {**STAGING, FILL_LIMIT: ("fill_limit", 0x3F)}

# revision byte of ID
REVISION = {False: 0x01, True: 0x02}

Pixel = namedtuple("Pixel", "y c depth eol eof")
Live = namedtuple("Live", "y c depth blank")
Word = namedtuple("Word", "y c depth mark mark_above")
Candidate = namedtuple("Candidate", "y cb cr depth mask")
Blended = namedtuple("Blended", "y cb cr hole")

BLANK = Live(0, 0, 0, True)
HOLE = Blended(0, 0, 0, True)


def pack_input(y, c, depth, eol=False, eof=False):
    return eof << 29 | eol << 28 | depth << 20 | c << 10 | y


def unpack_input(word):
    return Pixel(word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0xFF, bool(word >> 28 & 1), bool(word >> 29 & 1))


def pack_output(y, c, hole, eol, eof):
    return eof << 22 | eol << 21 | hole << 20 | c << 10 | y


def disparity(depth, factor, max_disp):
    return min(max_disp, (depth * factor + 32) >> 6)


# settings

def settings_for_frame(writes, frame, eco=False):
    staging = ECO_STAGING if eco else STAGING
    settings = Settings()
    for index, address, data in writes:
        if index <= frame and address in staging:
            name, mask = staging[address]
            settings = replace(settings, **{name: data & mask})
    return settings


def check_writes(writes):
    previous = 0
    for index, address, data in writes:
        if index < previous:
            raise ValueError("register writes must come in frame order")
        if address == STATUS:
            raise ValueError("a STATUS write depends on timing, not on frame order")
        previous = index


# step control

@dataclass
class Frame:
    rows: list
    settings: Settings
    clean: bool


class Stream:
    def __init__(self, words):
        self.words = words
        self.position = 0

    @property
    def done(self):
        return self.position == len(self.words)

    def take(self):
        if self.done:
            raise ValueError("a stream ends inside a frame or a drop")
        self.position += 1
        return unpack_input(self.words[self.position - 1])

    def drop_through_eof(self):
        count = 1
        while not self.take().eof:
            count += 1
        return count


def take_frames(left, right, writes, eco=False):
    """Splits both streams into frames in the order the step control takes them."""
    streams = (Stream(left), Stream(right))
    frames = []
    status = 0
    dropped = 0

    while not (streams[0].done and streams[1].done):
        settings = settings_for_frame(writes, len(frames), eco)
        rows = []
        row = ([], [])

        # run and pad
        while True:
            pixels = [stream.take() for stream in streams]
            column = len(row[0])
            for side, pixel in enumerate(pixels):
                if pixel.eol != (column == LAST):
                    status |= EOL_ERR[side]
                row[side].append(Live(pixel.y, pixel.c, pixel.depth, False))
            ends = [pixel.eof for pixel in pixels]
            if any(ends) and column < LAST:
                for side in (0, 1):
                    if ends[side]:
                        status |= EARLY_EOF[side]
                    row[side].extend([BLANK] * (LAST - column))
            if any(ends) or column == LAST:
                rows.append(row)
                row = ([], [])
            if any(ends):
                break

        frames.append(Frame(rows, settings, all(ends) and column == LAST))

        # drop through the other eof
        if ends[0] != ends[1]:
            waiting = 0 if ends[0] else 1
            dropping = 1 - waiting
            status |= DROP[dropping]
            limit = max(1, settings.drop_rows) * ROW
            count = 0
            while True:
                count += 1
                if streams[dropping].take().eof:
                    break
                # The partner's eof is taken as lost once the limit passes without an eof.
                if count == limit:
                    status |= LOST_EOF | DROP[waiting]
                    dropped += streams[waiting].drop_through_eof()
            dropped += count

    return frames, status, dropped


def live_rows(frames, overlap):
    """Yields (frame index, row number or None for FLUSH, live rows) in step order."""
    for index, frame in enumerate(frames):
        for number, row in enumerate(frame.rows):
            yield index, number, row
        following = index + 1 < len(frames)
        if not (overlap and frame.clean and following):
            yield index, None, ([BLANK] * ROW, [BLANK] * ROW)


# boundary detector

def live_marks(live, above, threshold):
    depths = [pixel.depth for pixel in live]
    marks = []
    for x, pixel in enumerate(live):
        neighbours = depths[max(0, x - 1):x] + depths[x + 1:x + 2]
        if above is not None:
            neighbours.append(above[x].depth)
        edge = any(abs(pixel.depth - depth) > threshold for depth in neighbours)
        marks.append(int(edge and not pixel.blank))
    return marks


def dilate(stored, below):
    columns = [word.mark_above | word.mark | mark for word, mark in zip(stored, below)]
    return [int(any(columns[max(0, x - 1):x + 2])) for x in range(ROW)]


# warp window

def warp(stored, mask, factor, max_disp, right):
    window = [None] * ROW
    for x, word in enumerate(stored):
        shift = disparity(word.depth, factor, max_disp)
        target = x + shift if right else x - shift
        if not 0 <= target <= LAST:
            continue
        slot = window[target]
        if slot is None or slot.depth <= word.depth:
            window[target] = Candidate(word.y, stored[x & ~1].c, stored[x | 1].c, word.depth, mask[x])
    return window


# blender

def blend_with_depth(left, right, weight, threshold):
    """Blended pixel and its depth, which is the winner's or, when weighted, the larger one."""
    if left and left.mask and right and not right.mask:
        left = None
    elif right and right.mask and left and not left.mask:
        right = None

    if left and right:
        if abs(left.depth - right.depth) > threshold:
            nearer = left if left.depth > right.depth else right
            return Blended(nearer.y, nearer.cb, nearer.cr, False), nearer.depth

        def mix(a, b):
            return (a * (256 - weight) + b * weight + 128) >> 8

        pixel = Blended(mix(left.y, right.y), mix(left.cb, right.cb), mix(left.cr, right.cr), False)
        return pixel, max(left.depth, right.depth)

    chosen = left or right
    if chosen:
        return Blended(chosen.y, chosen.cb, chosen.cr, False), chosen.depth
    return HOLE, None


def blend(left, right, weight, threshold):
    return blend_with_depth(left, right, weight, threshold)[0]


def synthesize_row(stored, below, settings, max_disp):
    """Blended pixels of one output row and their depths."""
    candidates = []
    for side, factor in enumerate((settings.left_factor, settings.right_factor)):
        mask = dilate(stored[side], below[side])
        candidates.append(warp(stored[side], mask, factor, max_disp, right=side == 1))
    merged = [blend_with_depth(left, right, settings.blend_weight, settings.blend_threshold)
              for left, right in zip(*candidates)]
    return [pixel for pixel, _ in merged], [depth for _, depth in merged]


# output 4:2:2

def pair_chroma(pixels):
    """C of every column. Y and the hole flag stay per pixel."""
    chroma = []
    for x in range(0, ROW, 2):
        even, odd = pixels[x], pixels[x + 1]
        # A pair with exactly one hole takes both chroma samples from its covered pixel.
        source = odd if even.hole and not odd.hole else even
        chroma += [source.cb, source.cr]
    return chroma


def pack_row(pixels, chroma, last_row):
    words = []
    for x, (pixel, c) in enumerate(zip(pixels, chroma)):
        eol = x == LAST
        words.append(pack_output(pixel.y, c, pixel.hole, eol, eol and last_row))
    return words


# hole filler of the final revision

def fill_row(pixels, depths, chroma, limit=FILL_RUN):
    """Fills every run of at most min(limit, FILL_RUN) holes in one 4:2:2 row from its farther border.

    Returns the pixels and the chroma after the fill. A filled pixel takes the source's Y and
    keeps no hole flag. The source's Cb and Cr are those of its own pair in the 4:2:2 row,
    because the filler works on 4:2:2 words. A limit of 0 fills nothing.
    """
    longest = min(limit, FILL_RUN)
    holes = [pixel.hole for pixel in pixels]
    pixels = list(pixels)
    chroma = list(chroma)
    start = 0
    while start < ROW:
        if not holes[start]:
            start += 1
            continue
        end = start
        while end < ROW and holes[end]:
            end += 1
        borders = [x for x in (start - 1, end) if 0 <= x < ROW]
        if borders and end - start <= longest:
            # min() keeps the first of equal depths, which is the left border.
            source = min(borders, key=lambda x: depths[x])
            cb, cr = chroma[source & ~1], chroma[source | 1]
            for x in range(start, end):
                pixels[x] = Blended(pixels[source].y, cb, cr, False)
                if holes[x ^ 1]:
                    chroma[x] = cr if x % 2 else cb
        start = end
    return pixels, chroma


# whole block

@dataclass
class Result:
    output: list
    registers: dict
    frames: list
    holes: list


def run(left, right, writes=(), max_disp=48, overlap=True, fill=False, eco=False):
    """Runs both input streams through the block.

    left and right are lists of 30-bit input words, writes a list of
    (frame, address, data) register writes, each in effect from its frame on.
    With overlap=False every tail row runs as FLUSH, which must give the same output.
    fill=True adds the hole filler of the final revision, and eco=True the ECO revision's
    FILL_LIMIT on top of it.
    """
    writes = list(writes)
    check_writes(writes)
    fill = fill or eco
    frames, status, dropped = take_frames(left, right, writes, eco)

    output = []
    holes = [0] * len(frames)
    stored = None
    stored_valid = False
    stored_frame = stored_number = None

    for index, number, live in live_rows(frames, overlap):
        flush = number is None
        first = number == 0
        threshold = frames[index].settings.boundary_threshold

        # line memory write with live marks
        upper = not (first or flush)
        if upper:
            assert stored_valid and stored_frame == index and stored_number == number - 1
        marks = []
        words = []
        for side in (0, 1):
            above = stored[side] if upper else None
            side_marks = live_marks(live[side], above, threshold)
            marks.append(side_marks)
            words.append([
                Word(pixel.y, pixel.c, pixel.depth, mark, above[x].mark if upper else 0)
                for x, (pixel, mark) in enumerate(zip(live[side], side_marks))
            ])

        # stored row to output
        if stored_valid:
            frame = frames[stored_frame]
            below = ([0] * ROW, [0] * ROW) if first or flush else marks
            pixels, depths = synthesize_row(stored, below, frame.settings, max_disp)
            chroma = pair_chroma(pixels)
            if fill:
                pixels, chroma = fill_row(pixels, depths, chroma, frame.settings.fill_limit)
            output.extend(pack_row(pixels, chroma, stored_number == len(frame.rows) - 1))
            holes[stored_frame] += sum(pixel.hole for pixel in pixels)

        stored = words
        stored_valid = not flush
        stored_frame, stored_number = index, number

    staging = settings_for_frame(writes, max((index for index, _, _ in writes), default=0), eco)
    names = [name for name, _ in (ECO_STAGING if eco else STAGING).values()]
    registers = {
        "ID": 0x5653 << 16 | (max_disp & 0xFF) << 8 | REVISION[eco],
        "COMMIT": int(any(index >= len(frames) for index, _, _ in writes)),
        **{name.upper(): getattr(staging, name) for name in names},
        "STATUS": status,
        "FRAME_COUNT": len(frames) & MASK32,
        "HOLE_COUNT": holes[-1] if holes else 0,
        "DROP_COUNT": dropped & MASK32,
    }
    return Result(output, registers, frames, holes)
