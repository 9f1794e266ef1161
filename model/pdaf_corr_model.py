"""Correlator partition model."""

import re
from pathlib import Path
from typing import NamedTuple

ROOT = Path(__file__).resolve().parents[1]

LINE_ACC_BITS = 16
ROW_MODULO = 128
WINDOW_QUADS = 64
BEATS = 17


class Left(NamedTuple):
    valid: int = 0
    first: int = 0
    last: int = 0
    first_row: int = 0
    last_row: int = 0
    frame: int = 0
    long: int = 0
    short: int = 0
    long_mask: int = 0
    short_mask: int = 0


class Right(NamedTuple):
    valid: int = 0
    first: int = 0
    last: int = 0
    long: int = 0
    short: int = 0
    long_mask: int = 0
    short_mask: int = 0


class Line(NamedTuple):
    """One chain line: left markers and the quads of both groups."""
    first_row: int
    last_row: int
    frame: int
    left: list
    right: list
    start: int = 0


class Curve(NamedTuple):
    column: int
    row: int
    lost: int
    long_costs: list
    short_costs: list


# Sizing

def shifts_from_package(path="rtl/pdaf_pkg.sv"):
    path = Path(path)
    if not path.is_absolute() and not path.exists():
        path = ROOT / path
    match = re.search(r"\bSHIFTS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"{path}: no SHIFTS parameter")
    shifts = int(match.group(1))
    if shifts % 2 or not 16 <= shifts <= 32:
        raise ValueError(f"{path}: SHIFTS = {shifts} is outside 16 to 32 or odd")
    return shifts


def cost_width(shifts):
    return 256 // (shifts // 2)


def cost_scale(shifts):
    return max(0, 21 - cost_width(shifts))


def lane_offset(k, j, shifts):
    """Right quad offset q of lane j in partition k."""
    return k * shifts // 2 + j // 2 - shifts


def lane_shift(k, j, shifts):
    return k * shifts + j - 2 * shifts


# Chain word

def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_left(left):
    if not left.valid:
        return 0
    word = 1
    word |= (left.first & 1) << 1
    word |= (left.last & 1) << 2
    word |= (left.first_row & 1) << 3
    word |= (left.last_row & 1) << 4
    word |= (left.frame & 1) << 5
    word |= (left.long & 0x3FF) << 6
    word |= (left.short & 0x3FFF) << 16
    word |= (left.long_mask & 1) << 30
    word |= (left.short_mask & 1) << 31
    return word


def pack_right(right):
    if not right.valid:
        return 0
    word = 1
    word |= (right.first & 1) << 1
    word |= (right.last & 1) << 2
    word |= (right.long & 0x3FF) << 3
    word |= (right.short & 0x3FFF) << 13
    word |= (right.long_mask & 1) << 27
    word |= (right.short_mask & 1) << 28
    return word << 32


def pack_chain(left=Left(), right=Right()):
    return pack_left(left) | pack_right(right)


def unpack_chain(word):
    left = Left(*(_field(word, low, width) for low, width in
                  ((0, 1), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (6, 10), (16, 14), (30, 1), (31, 1))))
    right = Right(*(_field(word, low, width) for low, width in
                    ((32, 1), (33, 1), (34, 1), (35, 10), (45, 14), (59, 1), (60, 1))))
    return left, right


LEFT_BITS = (1 << 32) - 1
RIGHT_BITS = ((1 << 29) - 1) << 32


def left_part(word):
    return word & LEFT_BITS


def right_part(word):
    return word & RIGHT_BITS


# Stream building and parsing

def right_lead(k, shifts):
    """Cycles by which right quad x precedes left quad x at partition k's input."""
    return (k - 1) * shifts // 2


def edge_masked(quads, shifts):
    """Set both left masks on the first and last SHIFTS + 1 quads."""
    width = len(quads)
    return [(q[0], q[1], 1, 1) if x <= shifts or x >= width - shifts - 1 else q for x, q in enumerate(quads)]


def build_stream(lines, k, shifts, length=None):
    """Chain words per cycle at partition k's input. Line.start is the cycle of left quad 0."""
    lead = right_lead(k, shifts)
    end = 0
    for line in lines:
        end = max(end, line.start + len(line.left), line.start - lead + len(line.right))
    if length is None:
        length = end
    words = [0] * length
    for line in lines:
        width = len(line.left)
        for x, (long, short, long_mask, short_mask) in enumerate(line.left):
            cycle = line.start + x
            if words[cycle] & LEFT_BITS:
                raise ValueError(f"left groups overlap in cycle {cycle}")
            words[cycle] |= pack_left(Left(1, int(x == 0), int(x == width - 1), line.first_row, line.last_row,
                                           line.frame, long, short, long_mask, short_mask))
        for x, (long, short, long_mask, short_mask) in enumerate(line.right):
            cycle = line.start - lead + x
            if cycle < 0:
                raise ValueError(f"right group of the line at {line.start} starts before cycle 0")
            if words[cycle] & RIGHT_BITS:
                raise ValueError(f"right groups overlap in cycle {cycle}")
            words[cycle] |= pack_right(Right(1, int(x == 0), int(x == width - 1), long, short,
                                             long_mask, short_mask))
    return words


def stream_to_lines(words, k, shifts, drop_partial=False):
    """Complete lines of a stream at partition k's input, in order.

    A line that is not ended by its last quad, or whose groups are not in consecutive cycles at the
    partition's offset, raises ValueError, since the partition's result for it is not defined. With
    drop_partial, lines cut off at the end of the stream (by a reset) are dropped instead.
    """
    lead = right_lead(k, shifts)
    lefts = []
    rights = []
    current = None
    for cycle, word in enumerate(words):
        left, right = unpack_chain(word)
        if left.valid:
            if left.first:
                if current is not None:
                    raise ValueError(f"left line at cycle {current[0]} has no last quad")
                current = (cycle, (left.first_row, left.last_row, left.frame), [])
            elif current is None:
                raise ValueError(f"left quad outside a line in cycle {cycle}")
            elif (left.first_row, left.last_row, left.frame) != current[1]:
                raise ValueError(f"left line markers change in cycle {cycle}")
            if cycle != current[0] + len(current[2]):
                raise ValueError(f"gap in the left line at cycle {cycle}")
            current[2].append((left.long, left.short, left.long_mask, left.short_mask))
            if left.last:
                lefts.append(current)
                current = None
    if current is not None and not drop_partial:
        raise ValueError(f"left line at cycle {current[0]} is not complete")

    current = None
    for cycle, word in enumerate(words):
        left, right = unpack_chain(word)
        if right.valid:
            if right.first:
                if current is not None:
                    raise ValueError(f"right line at cycle {current[0]} has no last quad")
                current = (cycle, [])
            elif current is None:
                raise ValueError(f"right quad outside a line in cycle {cycle}")
            if cycle != current[0] + len(current[1]):
                raise ValueError(f"gap in the right line at cycle {cycle}")
            current[1].append((right.long, right.short, right.long_mask, right.short_mask))
            if right.last:
                rights.append(current)
                current = None
    if current is not None and not drop_partial:
        raise ValueError(f"right line at cycle {current[0]} is not complete")

    if drop_partial:
        count = min(len(lefts), len(rights))
        lefts = lefts[:count]
        rights = rights[:count]
    if len(lefts) != len(rights):
        raise ValueError(f"{len(lefts)} left lines against {len(rights)} right lines")
    lines = []
    for (start, markers, left), (right_start, right) in zip(lefts, rights):
        if right_start != start - lead or len(right) != len(left):
            raise ValueError(f"right group of the line at cycle {start} is not at partition {k}'s offset")
        lines.append(Line(*markers, left, right, start))
    return lines


def expected_chain_out(words, shifts, latency=1):
    """chain_out per cycle: right group delayed by latency, left group by latency + SHIFTS/2."""
    delay = latency + shifts // 2
    out = []
    for cycle in range(len(words)):
        word = 0
        if cycle >= latency:
            word |= right_part(words[cycle - latency])
        if cycle >= delay:
            word |= left_part(words[cycle - delay])
        out.append(word)
    return out


# Lanes

def _interpolate(samples, direction, index, masked):
    """Four times the quarter-quad phase of a sample row, or None where it is not needed."""
    neighbour = index + direction
    if 0 <= neighbour < len(samples):
        return 3 * samples[index] + samples[neighbour]
    if masked:
        return None
    raise ValueError(f"unmasked sample at quad {index} needs a neighbour outside the line")


def line_lane_sums(left, right, k, shifts, clip_long, clip_short):
    """Line sums per window and lane, sums[c][j] = (long_sum, short_sum), before the >> D scaling."""
    width = len(left)
    if width != len(right) or width % WINDOW_QUADS:
        raise ValueError(f"line of {width} left and {len(right)} right quads")
    clips = (clip_long & 0x3FF, clip_short & 0x3FF)
    sums = [[[0, 0] for _ in range(shifts)] for _ in range(width // WINDOW_QUADS)]

    for exposure in (0, 1):
        clip = clips[exposure]
        left_samples = [quad[exposure] for quad in left]
        right_samples = [quad[exposure] for quad in right]
        left_masks = [quad[2 + exposure] for quad in left]
        right_masks = [quad[2 + exposure] for quad in right]
        right_plus = {}

        for x in range(width):
            if left_masks[x]:
                continue
            window = sums[x // WINDOW_QUADS]
            left_plus = _interpolate(left_samples, 1, x, False)
            left_minus = _interpolate(left_samples, -1, x, False)
            for j in range(shifts):
                partner = x + lane_offset(k, j, shifts)
                if partner < 0 or partner >= width or right_masks[partner]:
                    window[j][exposure] += clip
                    continue
                if partner not in right_plus:
                    right_plus[partner] = _interpolate(right_samples, 1, partner, False)
                sample = left_plus if j % 2 == 0 else left_minus
                window[j][exposure] += min(clip, abs(sample - right_plus[partner]) >> 2)

    for window in sums:
        for lane in window:
            if max(lane) >= 1 << LINE_ACC_BITS:
                raise AssertionError("line accumulator overflow")
    return [[tuple(lane) for lane in window] for window in sums]


# Clip levels

DEFAULT_CLIPS = (255, 255)
LOAD_GUARD = 64


def frame_clips(lines, loads, resets=(), default=DEFAULT_CLIPS):
    """Clip levels of each line, taken from the working registers at the first left quad of its frame.

    loads holds (cycle, (clip_long, clip_short)) for every cfg_load at the partition's input, and resets the
    cycles at which core resets start. A load after the frame's first quad but within LOAD_GUARD cycles of
    it is refused, because the specification leaves open how deep in the partition that quad meets the
    working registers.
    """
    events = sorted([(cycle, 1, clips) for cycle, clips in loads] + [(cycle, 0, None) for cycle in resets],
                    key=lambda event: event[:2])
    clips = []
    latched = None
    for line in lines:
        if line.frame:
            working = default
            for cycle, kind, value in events:
                if cycle < line.start:
                    working = value if kind else default
                elif kind and cycle < line.start + LOAD_GUARD:
                    raise ValueError(f"cfg_load at {cycle} is too close after the frame start at {line.start}")
            latched = working
        elif latched is None:
            raise ValueError(f"line at cycle {line.start} comes before any frame start")
        clips.append(latched)
    return clips


# Windows

def accumulate_windows(lines, k, shifts, clips, row=0):
    """Curves of the window rows that end in lines, in readout order.

    clips gives (clip_long, clip_short) per line, or one pair for every line. row is the window row
    counter before the first line; a frame line sets it to 0 and any other first_row line adds one.
    Returns (curves, row).
    """
    scale = cost_scale(shifts)
    limit = (1 << cost_width(shifts)) - 1
    if isinstance(clips, tuple):
        clips = [clips] * len(lines)
    memory = {}
    curves = []
    open_row = False
    for line, (clip_long, clip_short) in zip(lines, clips):
        if line.frame:
            row = 0
        elif line.first_row:
            row = (row + 1) % ROW_MODULO
        if line.first_row:
            open_row = True
        elif not open_row:
            raise ValueError(f"line at cycle {line.start} continues a window row that never started")
        sums = line_lane_sums(line.left, line.right, k, shifts, clip_long, clip_short)
        for column, window in enumerate(sums):
            scaled = [(long >> scale, short >> scale) for long, short in window]
            if line.first_row or column not in memory:
                memory[column] = scaled
            else:
                memory[column] = [(old[0] + new[0], old[1] + new[1]) for old, new in zip(memory[column], scaled)]
            if max(max(pair) for pair in memory[column]) > limit:
                raise AssertionError(f"cost of window {column} exceeds {limit}")
        if line.last_row:
            for column in range(len(sums)):
                costs = memory[column]
                curves.append(Curve(column, row, 0, [c[0] for c in costs], [c[1] for c in costs]))
            open_row = False
    return curves, row


def lost_curve(curve):
    return Curve(curve.column, curve.row, 1, [0] * len(curve.long_costs), [0] * len(curve.short_costs))


# Cost readout

def pack_word(costs, shifts):
    width = cost_width(shifts)
    word = 0
    for lane, cost in enumerate(costs):
        if cost >> width:
            raise ValueError(f"cost {cost} does not fit {width} bits")
        word |= cost << (width * lane)
    return word


def curve_beats(curve, shifts):
    """The 17 beats of one curve."""
    half = shifts // 2
    header = (curve.column & 0x3F) | ((curve.row % ROW_MODULO) << 6) | ((curve.lost & 1) << 13)
    beats = [header]
    for costs in (curve.long_costs[:half], curve.long_costs[half:], curve.short_costs[:half],
                  curve.short_costs[half:]):
        word = 0 if curve.lost else pack_word(costs, shifts)
        beats.extend((word >> (64 * part)) & ((1 << 64) - 1) for part in range(4))
    return beats


def unpack_beats(beats, shifts):
    """A Curve from its 17 beats."""
    if len(beats) != BEATS:
        raise ValueError(f"{len(beats)} beats")
    half = shifts // 2
    width = cost_width(shifts)
    header = beats[0]
    lanes = []
    for memory in range(4):
        word = sum(beats[1 + 4 * memory + part] << (64 * part) for part in range(4))
        lanes.append([(word >> (width * lane)) & ((1 << width) - 1) for lane in range(half)])
    return Curve(header & 0x3F, (header >> 6) & 0x7F, (header >> 13) & 1, lanes[0] + lanes[1], lanes[2] + lanes[3])


# Self check

def _self_check():
    import random

    shifts = shifts_from_package()
    assert [(s, cost_width(s), cost_scale(s)) for s in (16, 20, 24, 28, 32)] == [
        (16, 32, 0), (20, 25, 0), (24, 21, 0), (28, 18, 3), (32, 16, 5)]

    # check word packing round trip
    generator = random.Random(1)
    for _ in range(200):
        left = Left(1, *(generator.getrandbits(1) for _ in range(5)), generator.getrandbits(10),
                    generator.getrandbits(14), generator.getrandbits(1), generator.getrandbits(1))
        right = Right(1, generator.getrandbits(1), generator.getrandbits(1), generator.getrandbits(10),
                      generator.getrandbits(14), generator.getrandbits(1), generator.getrandbits(1))
        word = pack_chain(left, right)
        assert word < 1 << 61
        assert unpack_chain(word) == (left, right)

    # check a flat pair of rows scores zero everywhere except clipped partners
    width = 256
    flat = edge_masked([(500, 8000, 0, 0)] * width, shifts)
    right = [(500, 8000, 0, 0)] * width
    for k in range(4):
        sums = line_lane_sums(flat, right, k, shifts, 255, 255)
        assert all(lane == (0, 0) for window in sums for lane in window)

    # check a ramp displaced by s half-quads scores zero at shift s alone, even and odd alike
    left = edge_masked([(4 * x, 16 * x, 0, 0) for x in range(width)], shifts)
    for shift in (-2 * shifts, -7, -2, 0, 1, 6, 2 * shifts - 1):
        right = [(max(0, 4 * x - 2 * shift), max(0, 16 * x - 8 * shift), 0, 0) for x in range(width)]
        k, j = divmod(shift + 2 * shifts, shifts)
        sums = line_lane_sums(left, right, k, shifts, 1023, 1023)
        for window in sums[1:-1]:
            assert window[j] == (0, 0), (shift, k, j)
            assert all(min(lane) > 0 for lane in window[:j] + window[j + 1:]), (shift, k, j)

    # check clip levels change at frame starts alone
    frames = [Line(1, 0, 1, [], [], 100), Line(0, 1, 0, [], [], 500), Line(1, 1, 1, [], [], 900),
              Line(1, 1, 0, [], [], 1300)]
    loads = [(50, (1, 2)), (300, (3, 4)), (899, (5, 6)), (1000, (7, 8))]
    assert frame_clips(frames, loads) == [(1, 2), (1, 2), (5, 6), (5, 6)]
    assert frame_clips(frames, loads[:2] + loads[3:], resets=[800]) == [(1, 2), (1, 2), DEFAULT_CLIPS,
                                                                          DEFAULT_CLIPS]
    for bad_frames, bad_loads in ((frames, loads + [(900 + LOAD_GUARD - 1, (9, 9))]), (frames[1:], loads)):
        try:
            frame_clips(bad_frames, bad_loads)
        except ValueError:
            continue
        raise AssertionError("frame_clips took a load it cannot place")

    # check stream round trip at every partition
    lines = []
    start = 64
    for index in range(3):
        quads = [(generator.getrandbits(10), generator.getrandbits(14), 0, 0) for _ in range(width)]
        lines.append(Line(int(index == 0), int(index == 2), int(index == 0),
                          edge_masked(quads, shifts), quads, start))
        start += width + 8
    for k in range(4):
        words = build_stream(lines, k, shifts)
        assert [(l.first_row, l.last_row, l.frame, l.left, l.right, l.start)
                for l in stream_to_lines(words, k, shifts)] == [tuple(l) for l in lines]
        curves, _ = accumulate_windows(lines, k, shifts, (255, 255))
        assert len(curves) == width // WINDOW_QUADS
        for curve in curves:
            assert unpack_beats(curve_beats(curve, shifts), shifts) == curve
        out = expected_chain_out(words, shifts)
        assert right_part(out[lines[0].start - right_lead(k, shifts) + 1]) == right_part(
            words[lines[0].start - right_lead(k, shifts)])
    print(f"pdaf_corr_model: self check passed at SHIFTS = {shifts}")


if __name__ == "__main__":
    _self_check()
