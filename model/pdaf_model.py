# PDAF engine reference model

import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdaf_corr_model as corr

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Ring registers: address, name, implemented bits, default
TOP_REGISTERS = [
    (0x01, "LINE_WINDOWS", 0x007F, 64),
    (0x02, "EXPOSURE_RATIO", 0x01FF, 16),
    (0x03, "SAT_LEVEL", 0x03FF, 1000),
    (0x04, "NOISE_GAIN", 0x00FF, 16),
    (0x05, "NOISE_FLOOR", 0xFFFF, 64),
    (0x06, "MOTION_K", 0x00FF, 64),
    (0x07, "DILATE_RADIUS", 0x0007, 1),
]
PARTITION_REGISTERS = [
    (0x00, "CLIP_LONG", 0x03FF, 255),
    (0x01, "CLIP_SHORT", 0x03FF, 255),
]
ADDR_COMMIT = 0x00
ADDR_STATUS = 0x10
ADDR_LOST_COUNT = 0x11
ADDR_ID = 0x12
VERSION = 1

SHORT_MAX = 16383


class SpecUndefined(Exception):
    pass


def read_shifts(path=None):
    path = path or os.path.join(ROOT, "rtl", "pdaf_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"localparam\s+(?:int\s+)?SHIFTS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("SHIFTS not found in " + path)
    return int(found.group(1))


def default_config():
    config = {name: default for _, name, _, default in TOP_REGISTERS}
    for _, name, _, default in PARTITION_REGISTERS:
        config[name] = (default,) * 4
    return config


def make_config(**changes):
    config = default_config()
    for name, value in changes.items():
        if name not in config:
            raise KeyError(name)
        config[name] = tuple(value) if isinstance(value, (list, tuple)) else value
    return config


def id_value(shifts):
    return (VERSION << 8) | shifts


# Co-siting and exposure scaling

def cosite(short_above, short_row, first_row):
    if first_row:
        return list(short_row)
    return [((la + lb) >> 1, (ra + rb) >> 1) for (la, ra), (lb, rb) in zip(short_above, short_row)]


def scale(sample, ratio):
    return min(SHORT_MAX, (sample * ratio) >> 4)


# Masks

def raw_masks(a, b, c_l, c_r, config):
    t_l = scale(c_l, config["EXPOSURE_RATIO"])
    t_r = scale(c_r, config["EXPOSURE_RATIO"])
    m = (a + b) >> 1
    u = (t_l + t_r) >> 1
    sat = a >= config["SAT_LEVEL"] or b >= config["SAT_LEVEL"]
    clip = t_l == SHORT_MAX or t_r == SHORT_MAX
    d = min(511, abs(m - u))
    v = ((config["NOISE_GAIN"] * m) >> 4) + config["NOISE_FLOOR"]
    mot = (not sat) and 16 * d * d > config["MOTION_K"] * v
    return sat or mot, mot or clip


def dilate(mask, radius):
    count = len(mask)
    prefix = [0]
    for bit in mask:
        prefix.append(prefix[-1] + (1 if bit else 0))
    out = []
    for x in range(count):
        low = max(0, x - radius)
        high = min(count - 1, x + radius)
        out.append(prefix[high + 1] - prefix[low] > 0)
    return out


def vertical_or(mask, mask_above, first_row):
    if first_row or mask_above is None:
        return list(mask)
    return [m or n for m, n in zip(mask, mask_above)]


def edge_mask(count, shifts):
    return [x <= shifts or x >= count - shifts - 1 for x in range(count)]


# Window statistics word

STATS_FIELDS = ((0, 20), (20, 20), (40, 12), (52, 12))


def pack_stats(sum_l, sum_s, n_l, n_s):
    word = 0
    for value, (low, width) in zip((sum_l, sum_s, n_l, n_s), STATS_FIELDS):
        if value < 0 or value >= 1 << width:
            raise OverflowError("statistics field of %d bits holds %d" % (width, value))
        word |= value << low
    return word


def unpack_stats(word):
    return tuple((word >> low) & ((1 << width) - 1) for low, width in STATS_FIELDS)


def line_stats(long_row, cosited, final_long, final_short, windows):
    stats = []
    for c in range(windows):
        sum_l = sum_s = n_l = n_s = 0
        for x in range(64 * c, 64 * c + 64):
            a, b = long_row[x]
            c_l, c_r = cosited[x]
            if not final_long[x]:
                sum_l += (a + b) >> 2
                n_l += 1
            if not final_short[x]:
                sum_s += (c_l + c_r) >> 2
                n_s += 1
        stats.append((sum_l, sum_s, n_l, n_s))
    return stats


# Aligner, one quad row

def align_line(long_row, short_row, state, first_row, config, shifts, faults=()):
    count = len(long_row)
    cosited = cosite(state.get("short_above"), short_row, first_row)
    ratio = config["EXPOSURE_RATIO"]
    raw_long = []
    raw_short = []
    for (a, b), (c_l, c_r) in zip(long_row, cosited):
        ml, ms = raw_masks(a, b, c_l, c_r, config)
        raw_long.append(ml)
        raw_short.append(ms)

    radius = config["DILATE_RADIUS"]
    if "radius_minus_one" in faults:
        radius = max(0, radius - 1)
    held_long = dilate(raw_long, radius)
    held_short = dilate(raw_short, radius)

    block = first_row and "no_frame_block" not in faults
    if "no_vertical_or" in faults:
        block = True
    final_long = vertical_or(held_long, state.get("held_above_long"), block)
    final_short = vertical_or(held_short, state.get("held_above_short"), block)

    edge = edge_mask(count, shifts)
    left = []
    right = []
    for x in range(count):
        a, b = long_row[x]
        c_l, c_r = cosited[x]
        left.append((a, scale(c_l, ratio), final_long[x] or edge[x], final_short[x] or edge[x]))
        right.append((b, scale(c_r, ratio), final_long[x], final_short[x]))

    stats = line_stats(long_row, cosited, final_long, final_short, count // 64)
    state["short_above"] = list(short_row)
    state["held_above_long"] = held_long
    state["held_above_short"] = held_short
    return left, right, stats


# Correlator lanes

_lane_cache = {}


def lane_key(job):
    left, right, k, shifts, clip_long, clip_short = job
    text = repr((left, right, k, shifts, clip_long, clip_short)).encode()
    return hashlib.sha1(text).digest()


def lane_compute(job):
    return corr.line_lane_sums(*job)


def lane_sums(job):
    key = lane_key(job)
    if key not in _lane_cache:
        _lane_cache[key] = lane_compute(job)
    return _lane_cache[key]


# Fusion

def fuse(cost_long, cost_short, stats, config, shifts):
    sum_l, sum_s, n_l, n_s = stats
    if n_l == 0 and n_s == 0:
        return {"empty": 1}
    gain = config["NOISE_GAIN"]
    floor = config["NOISE_FLOOR"]
    ratio = config["EXPOSURE_RATIO"]

    lev_l = (2 * sum_l) // n_l if n_l else 0
    lev_s = (2 * sum_s) // n_s if n_s else 0
    v_l = ((gain * lev_l) >> 4) + floor
    v_s = (((((gain * lev_s) >> 4) + floor) * ratio * ratio) >> 8)
    if n_l and n_s:
        if v_l + v_s == 0:
            weight = 128
        else:
            weight = (256 * v_s) // (v_l + v_s)
    elif n_l:
        weight = 256
    else:
        weight = 0
    fused = [(weight * cl + (256 - weight) * cs) >> 8 for cl, cs in zip(cost_long, cost_short)]

    low = min(fused)
    i0 = fused.index(low)
    top = 4 * shifts - 1
    edge = 1 if i0 in (0, top) else 0
    fraction = 0
    if not edge:
        a, b, c = fused[i0 - 1], fused[i0], fused[i0 + 1]
        den = a + c - 2 * b
        if den:
            magnitude = (32 * abs(a - c)) // den
            fraction = magnitude if a > c else -magnitude
    disparity = 64 * (i0 - 2 * shifts) + fraction
    high = max(fused)
    confidence = 0 if high == 0 else min(255, (256 * (high - low)) // high)
    return {"empty": 0, "edge": edge, "disparity": disparity, "confidence": confidence,
            "min_cost": min(low, (1 << 24) - 1), "i0": i0, "weight": weight, "fused": fused}


def result_word(column, row, fields, lost=0):
    word = (column & 0x3F) << 48
    word |= (row % 128) << 54
    if lost:
        return word | (1 << 63)
    if fields["empty"]:
        return word | (1 << 62)
    word |= fields["disparity"] & 0xFFFF
    word |= fields["confidence"] << 16
    word |= fields["min_cost"] << 24
    word |= fields["edge"] << 61
    return word


def unpack_result(word):
    disparity = word & 0xFFFF
    if disparity >= 0x8000:
        disparity -= 0x10000
    return {"disparity": disparity, "confidence": (word >> 16) & 0xFF, "min_cost": (word >> 24) & 0xFFFFFF,
            "column": (word >> 48) & 0x3F, "row": (word >> 54) & 0x7F, "edge": (word >> 61) & 1,
            "empty": (word >> 62) & 1, "lost": (word >> 63) & 1}


# Engine

class Frame:
    """One frame: its working configuration and its quad rows as (long_row, short_row) pairs of (left, right)."""

    def __init__(self, config, rows):
        self.config = config
        self.rows = rows


# Registers that the aligner copies into each statistics bank
BANK_REGISTERS = ("EXPOSURE_RATIO", "NOISE_GAIN", "NOISE_FLOOR")


def stats_source(window_row, complete, faults):
    """Window row whose statistics bank the fusion reads."""
    if "stats_row_before" in faults and window_row > 0:
        return window_row - 1
    if "stats_row_after" in faults and window_row + 1 < complete:
        return window_row + 1
    return window_row


def frame_windows(frame, shifts, state=None, faults=(), mapper=map, next_config=None):
    config = frame.config
    windows = config["LINE_WINDOWS"]
    count = 64 * windows
    width = corr.cost_width(shifts)
    scaling = corr.cost_scale(shifts)
    state = {} if state is None else state
    state.pop("short_above", None)

    aligned = []
    for y, (long_row, short_row) in enumerate(frame.rows):
        if len(long_row) != count or len(short_row) != count:
            raise ValueError("row %d has %d quads, line width is %d" % (y, len(long_row), count))
        aligned.append(align_line(long_row, short_row, state, y == 0, config, shifts, faults))

    complete = len(frame.rows) // 32
    jobs = []
    for y in range(32 * complete):
        left, right, _ = aligned[y]
        for k in range(4):
            jobs.append((left, right, k, shifts, config["CLIP_LONG"][k], config["CLIP_SHORT"][k]))
    sums = list(mapper(lane_sums, jobs))

    costs = []
    row_stats = []
    for window_row in range(complete):
        cost_long = [[0] * (4 * shifts) for _ in range(windows)]
        cost_short = [[0] * (4 * shifts) for _ in range(windows)]
        stats = [[0, 0, 0, 0] for _ in range(windows)]
        for line in range(32):
            y = 32 * window_row + line
            for c in range(windows):
                for f in range(4):
                    stats[c][f] += aligned[y][2][c][f]
            for k in range(4):
                lines = sums[4 * y + k]
                for c in range(windows):
                    for j in range(shifts):
                        long_sum, short_sum = lines[c][j]
                        if long_sum >= 1 << 16 or short_sum >= 1 << 16:
                            raise OverflowError("line sum exceeds 16 bits")
                        cost_long[c][k * shifts + j] += long_sum >> scaling
                        cost_short[c][k * shifts + j] += short_sum >> scaling
        for c in range(windows):
            for cost in cost_long[c] + cost_short[c]:
                if cost >= 1 << width:
                    raise OverflowError("cost exceeds %d bits" % width)
        costs.append((cost_long, cost_short))
        row_stats.append([pack_stats(*stats[c]) for c in range(windows)])

    # Fusion with the bank of each window row
    windows_out = []
    for window_row in range(complete):
        cost_long, cost_short = costs[window_row]
        source = stats_source(window_row, complete, faults)
        fusion_config = config
        if next_config is not None and window_row == complete - 1:
            fusion_config = dict(config, **{name: next_config[name] for name in BANK_REGISTERS})
        for c in range(windows):
            stats = unpack_stats(row_stats[source][c])
            fields = fuse(cost_long[c], cost_short[c], stats, fusion_config, shifts)
            windows_out.append({"column": c, "row": window_row, "stats": stats,
                                "cost_long": cost_long[c], "cost_short": cost_short[c], "fields": fields,
                                "word": result_word(c, window_row, fields)})
    return windows_out


def engine(frames, shifts, faults=(), mapper=map):
    """Result words of a frame sequence. Faults name model variants for sensitivity checks."""
    state = {}
    words = []
    for index, frame in enumerate(frames):
        if "no_frame_block" not in faults:
            state = {}
        next_config = None
        if "config_next_frame" in faults and index + 1 < len(frames):
            next_config = frames[index + 1].config
        windows = frame_windows(frame, shifts, state, faults, mapper, next_config)
        words.extend(window["word"] for window in windows)
    return words


# Ring flits

def flit(write, hop, address, data=0, ack=0, valid=1):
    return (valid << 27) | (write << 26) | (ack << 25) | ((hop & 7) << 22) | ((address & 0x3F) << 16) | (data & 0xFFFF)


def flit_return(sent, data=None, taken=True, turned_away=False):
    """Flit as it leaves the ring: taken by its node, turned away, or passed by every node."""
    valid = (sent >> 27) & 1
    write = (sent >> 26) & 1
    hop = (sent >> 22) & 7
    address = (sent >> 16) & 0x3F
    payload = sent & 0xFFFF
    if turned_away:
        return flit(write, 3, address, payload, 0, valid)
    if taken and hop <= 4:
        return flit(write, 0, address, payload if data is None else data, 1, valid)
    return flit(write, max(0, hop - 5), address, payload, 0, valid)
