#!/usr/bin/env python3
"""Bit-exact reference model of grus_swa, one tile at a time."""

import argparse
import sys

MASK32 = (1 << 32) - 1
MAX_VOXELS = 2048
SET_SIZE = 32
DIMENSIONS = 32

EXP = [32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
       23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109]

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
WINDOW = 0x00C
HEADS = 0x010
Q_BASE = 0x014
K_BASE = 0x018
V_BASE = 0x01C
IN_STRIDE = 0x020
OUT_BASE = 0x024
OUT_STRIDE = 0x028
SOFTMAX = 0x02C
REQUANT = 0x030
VOXELS = 0x034
DROPPED = 0x038

CONFIG_REGISTERS = [WINDOW, HEADS, Q_BASE, K_BASE, V_BASE, IN_STRIDE,
                    OUT_BASE, OUT_STRIDE, SOFTMAX, REQUANT]

RESET_VALUES = {
    ID: None,
    CTRL: 0,
    STATUS: 0,
    WINDOW: 0x0101_0008,
    HEADS: 1,
    Q_BASE: 0, K_BASE: 0, V_BASE: 0, IN_STRIDE: 0,
    OUT_BASE: 0, OUT_STRIDE: 0,
    SOFTMAX: 0,
    REQUANT: 0x0000_4000,
    VOXELS: 0,
    DROPPED: 0,
}

STATUS_BUSY = 1
STATUS_DONE = 2
STATUS_DROP = 4
STATUS_WERR = 8


def id_value(lanes=32):
    return 0x5753_0100 | lanes


def clamp(value, low, high):
    return min(max(value, low), high)


def register_readback(address, value):
    """Value read back after writing a configuration register."""
    value &= MASK32
    if address == WINDOW:
        edge = clamp(value & 0x1F, 8, 16)
        shift = (value >> 8) & 1
        order = (value >> 9) & 1
        grid_x = clamp((value >> 16) & 0x1F, 1, 16)
        grid_y = clamp((value >> 24) & 0x1F, 1, 16)
        return edge | shift << 8 | order << 9 | grid_x << 16 | grid_y << 24
    if address == HEADS:
        return clamp(value & 0x7, 1, 4)
    if address in (Q_BASE, K_BASE, V_BASE, IN_STRIDE, OUT_BASE, OUT_STRIDE):
        return value & 0xFFFF_FFE0
    if address == SOFTMAX:
        return value & 0xF
    if address == REQUANT:
        return value & 0x001F_FFFF
    raise ValueError("not a configuration register: 0x%03x" % address)


class Config:
    """Configuration fields of one tile, decoded from register values."""

    def __init__(self, registers=None):
        values = {address: RESET_VALUES[address] for address in CONFIG_REGISTERS}
        for address, value in (registers or {}).items():
            values[address] = register_readback(address, value)
        self.registers = values
        window = values[WINDOW]
        self.edge = window & 0x1F
        self.shift = (window >> 8) & 1
        self.order = (window >> 9) & 1
        self.grid_x = (window >> 16) & 0x1F
        self.grid_y = (window >> 24) & 0x1F
        self.heads = values[HEADS]
        self.q_base = values[Q_BASE]
        self.k_base = values[K_BASE]
        self.v_base = values[V_BASE]
        self.in_stride = values[IN_STRIDE]
        self.out_base = values[OUT_BASE]
        self.out_stride = values[OUT_STRIDE]
        self.sm_shift = values[SOFTMAX]
        self.rq_mult = values[REQUANT] & 0xFFFF
        self.rq_shift = (values[REQUANT] >> 16) & 0x1F


# fixed-point arithmetic

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return clamp(value, low, high)


def round_half_even(value, shift):
    """value / 2**shift, rounded to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def row_bytes(row):
    return [signed8(row >> (8 * d)) for d in range(DIMENSIONS)]


def bytes_row(values):
    row = 0
    for d, value in enumerate(values):
        row |= (value & 0xFF) << (8 * d)
    return row


# voxel intake and window id

def window_id(config, x, y):
    """Window of a voxel, or None when it lies outside the grid."""
    s = config.edge // 2 if config.shift else 0
    wx = (x + s) // config.edge
    wy = (y + s) // config.edge
    if wx >= config.grid_x or wy >= config.grid_y:
        return None
    if config.order:
        return wx * config.grid_y + wy
    return wy * config.grid_x + wx


def beat(x=0, y=0, empty=False, upper=0):
    """vox_data of one beat; upper fills the ignored bits 62:32."""
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (upper & 0x7FFF_FFFF) << 32 | int(empty) << 63


def intake(config, beats):
    """Kept voxels as (index, window) in arrival order, and the counters.

    beats is a list of (vox_data, vox_last). Beats after the first vox_last
    belong to the next tile and are not looked at.
    """
    kept = []
    dropped = 0
    index = 0
    for data, last in beats:
        if not data >> 63 & 1:
            x = data & 0xFFFF
            y = (data >> 16) & 0xFFFF
            wid = window_id(config, x, y)
            if index >= MAX_VOXELS or wid is None:
                dropped += 1
            else:
                kept.append((index, wid))
            index += 1
        if last:
            break
    return kept, min(dropped, 4095)


def cut_sets(kept):
    """Stable sort by window, then 32-token sets that never mix windows."""
    windows = {}
    for index, wid in kept:
        windows.setdefault(wid, []).append(index)
    sets = []
    for wid in sorted(windows):
        tokens = windows[wid]
        for start in range(0, len(tokens), SET_SIZE):
            sets.append((wid, tokens[start:start + SET_SIZE]))
    return sets


# attention of one head-set

def scores(queries, keys):
    return [[sat(sum(q * k for q, k in zip(query, key)), 16) for key in keys]
            for query in queries]


def softmax_row(row, valid, sm_shift):
    """Probabilities of one score row; valid[j] marks real keys."""
    m = max(s for s, v in zip(row, valid) if v)
    e = []
    for s, v in zip(row, valid):
        if not v:
            e.append(0)
            continue
        a = (m - s) >> sm_shift
        assert 0 <= a < 1 << 17
        e.append(0 if a >= 256 else EXP[a % 16] >> (a // 16))
    total = sum(e)
    assert 1 << 15 <= total <= 1 << 20
    r = (1 << 31) // total
    return [min(255, (x * r) >> 23) for x in e]


def outputs(probabilities, values):
    rows = []
    for p_row in probabilities:
        rows.append([sum(p * v[l] for p, v in zip(p_row, values))
                     for l in range(DIMENSIONS)])
    return rows


def requantize(value, rq_mult, rq_shift):
    return sat(round_half_even(value * rq_mult, rq_shift), 8)


class Memory:
    """Sparse memory of 256-bit rows at 32-byte aligned byte addresses."""

    def __init__(self, rows=None):
        self.rows = dict(rows or {})
        self.reads = set()

    def read(self, address):
        self.reads.add(address)
        if address not in self.rows:
            raise KeyError("read of an unwritten row at 0x%08x" % address)
        return self.rows[address]


def head_sets(config, sets):
    for set_number, (wid, tokens) in enumerate(sets):
        for head in range(config.heads):
            yield set_number, wid, head, tokens


def gather_addresses(config, kept):
    """Every row that the tile reads, as (address, "q", "k" or "v")."""
    addresses = []
    for _, _, head, tokens in head_sets(config, cut_sets(kept)):
        for index in tokens:
            offset = index * config.in_stride + head * 32
            for kind, base in zip("qkv", (config.q_base, config.k_base, config.v_base)):
                addresses.append(((base + offset) & MASK32, kind))
    return addresses


class Statistics:
    """Counts of the corner cases that a tile reaches."""

    def __init__(self):
        self.head_sets = 0
        self.padded_tokens = 0
        self.saturated_scores = 0
        self.clipped_probabilities = 0
        self.zero_probabilities = 0
        self.saturated_outputs = 0
        self.rounding_ties = 0

    def add(self, other):
        for name, value in vars(other).items():
            setattr(self, name, getattr(self, name) + value)


def run_tile(config, beats, memory, statistics=None):
    """Scatter writes, VOXELS, DROPPED and the DROP flag of one tile."""
    stats = statistics if statistics is not None else Statistics()
    kept, dropped = intake(config, beats)
    writes = []
    for _, _, head, tokens in head_sets(config, cut_sets(kept)):
        stats.head_sets += 1
        stats.padded_tokens += SET_SIZE - len(tokens)
        vectors = {}
        for name, base in (("q", config.q_base), ("k", config.k_base), ("v", config.v_base)):
            rows = []
            for index in tokens:
                address = (base + index * config.in_stride + head * 32) & MASK32
                rows.append(row_bytes(memory.read(address)))
            rows += [[0] * DIMENSIONS] * (SET_SIZE - len(tokens))
            vectors[name] = rows
        valid = [t < len(tokens) for t in range(SET_SIZE)]

        score_rows = scores(vectors["q"][:len(tokens)], vectors["k"])
        probabilities = [softmax_row(row, valid, config.sm_shift) for row in score_rows]
        output_rows = outputs(probabilities, vectors["v"])

        for i, index in enumerate(tokens):
            row = []
            for value in output_rows[i]:
                assert -(1 << 23) <= value < 1 << 23
                product = value * config.rq_mult
                if config.rq_shift and product % (1 << config.rq_shift) == 1 << (config.rq_shift - 1):
                    stats.rounding_ties += 1
                y = requantize(value, config.rq_mult, config.rq_shift)
                if y != round_half_even(product, config.rq_shift):
                    stats.saturated_outputs += 1
                row.append(y)
            address = (config.out_base + index * config.out_stride + head * 32) & MASK32
            writes.append((address, bytes_row(row)))

        for row, p_row in zip(score_rows, probabilities):
            stats.saturated_scores += sum(abs(s) >= 32767 for s in row)
            stats.clipped_probabilities += sum(p == 255 for p in p_row)
            stats.zero_probabilities += sum(p == 0 for p, v in zip(p_row, valid) if v)
    return {
        "writes": writes,
        "voxels": len(kept),
        "dropped": dropped,
        "drop": int(dropped > 0),
        "head_sets": stats.head_sets,
    }


# self-checks

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    expect("EXP table", EXP, [round(32768 * 2 ** (-f / 16)) for f in range(16)])

    lone = softmax_row([1234] + [0] * 31, [True] + [False] * 31, 0)
    expect("lone key", lone, [255] + [0] * 31)
    pair = softmax_row([-7, -7] + [0] * 30, [True, True] + [False] * 30, 0)
    expect("two equal keys", pair[:2], [128, 128])
    expect("32 equal keys", softmax_row([5] * 32, [True] * 32, 3), [8] * 32)
    far = softmax_row([1000, 1000 - 256 * 4] + [0] * 30, [True, True] + [False] * 30, 2)
    expect("key 256 steps below the max", far[:2], [255, 0])
    expect("masked key is 0", softmax_row([0, 30000], [True, False] + [False] * 30, 0)[1], 0)

    expect("tie 2.5", round_half_even(5, 1), 2)
    expect("tie 3.5", round_half_even(7, 1), 4)
    expect("tie -2.5", round_half_even(-5, 1), -2)
    expect("tie -3.5", round_half_even(-7, 1), -4)
    expect("above half", round_half_even(11, 2), 3)
    expect("below half", round_half_even(-9, 2), -2)
    expect("saturate high", requantize(300, 1, 0), 127)
    expect("saturate low", requantize(-129 * 4, 1, 2), -128)
    expect("score saturation", scores([[127] * 32], [[127] * 32])[0][0], 32767)
    expect("score saturation low", scores([[-128] * 32], [[127] * 32])[0][0], -32768)

    shifted = Config({WINDOW: 12 | 1 << 8 | 4 << 16 | 4 << 24})
    expect("shifted column of x = 5", window_id(shifted, 5, 0), 0)
    expect("shifted column of x = 6", window_id(shifted, 6, 0), 1)
    y_major = Config({WINDOW: 8 | 1 << 9 | 3 << 16 | 2 << 24})
    expect("y-major id", window_id(y_major, 17, 9), 2 * 2 + 1)
    expect("outside the grid", window_id(y_major, 24, 0), None)
    expect("no 16-bit wrap", window_id(shifted, 0xFFFF, 0), None)

    expect("WINDOW clamp", register_readback(WINDOW, 0xFFFF_FFFF), 0x1010_0310)
    expect("WINDOW zero", register_readback(WINDOW, 0), 0x0101_0008)
    expect("HEADS clamp", register_readback(HEADS, 5), 4)
    expect("HEADS zero", register_readback(HEADS, 8), 1)
    expect("base bits", register_readback(Q_BASE, 0x1234_567F), 0x1234_5660)

    config = Config({WINDOW: 8 | 2 << 16 | 1 << 24, HEADS: 2, IN_STRIDE: 64,
                     Q_BASE: 0x1000, K_BASE: 0x2000, V_BASE: 0x3000,
                     OUT_BASE: 0x8000, OUT_STRIDE: 64, REQUANT: 1})
    beats = [(beat(9, 0), 0), (beat(1, 1), 0), (beat(40, 0), 0), (beat(2, 2), 1)]
    kept, dropped = intake(config, beats)
    expect("intake", (kept, dropped), ([(0, 1), (1, 0), (3, 0)], 1))
    expect("stable sets", cut_sets(kept), [(0, [1, 3]), (1, [0])])
    rows = {address: bytes_row([1] * 32) for address, _ in gather_addresses(config, kept)}
    result = run_tile(config, beats, Memory(rows))
    first = [address for address, _ in result["writes"][:4]]
    expect("scatter order", first, [0x8040, 0x80C0, 0x8060, 0x80E0])
    expect("lone token output", result["writes"][-1][1], bytes_row([127] * 32))

    empty = [(beat(empty=True), 1)]
    expect("empty tile", run_tile(config, empty, Memory())["writes"], [])

    for line in failures:
        print("FAIL", line)
    print("self-test %s: %d failures" % ("passed" if not failures else "FAILED", len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
