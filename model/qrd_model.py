#!/usr/bin/env python3
"""Bit-exact reference model of the CABASA-QRD tile array and top."""

import argparse
import pathlib
import random
import sys
from collections import namedtuple

from gen_seed_rom import FIRST_INDEX, seed

MAX_LAYERS = 8
INT16_MIN = -32768
INT16_MAX = 32767

KIND_ROW = 0
KIND_FORWARD = 1
KIND_READOUT = 2

SEED_TABLE = {index: seed(index) for index in range(FIRST_INDEX, 256)}

Descriptor = namedtuple("Descriptor", "noise shift snapshots layers")
DownVector = namedtuple("DownVector", "kind tag start elements")
UpVector = namedtuple("UpVector", "layer elements")
Beat = namedtuple("Beat", "last kind data")


# Arithmetic primitives

def rne(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(INT16_MIN, min(INT16_MAX, value))


def fits16(value):
    return INT16_MIN <= value <= INT16_MAX


def normalize(d_re, d_im, b):
    for e in range(32):
        m_re = rne(d_re, 15 + e - b)
        m_im = rne(d_im, 15 + e - b)
        if fits16(m_re) and fits16(m_im):
            return (m_re, m_im, e)
    return (sat16(rne(d_re, 46 - b)), sat16(rne(d_im, 46 - b)), 31)


def lzc32(value):
    return 32 - value.bit_length()


# Input stage

def input_stage(sample, shift):
    re = sat16(rne(sample[0], -shift))
    im = sat16(rne(sample[1], -shift))
    return (re, sat16(-im))


# Boundary cell and rotator

Boundary = namedtuple("Boundary", "r_kk c s_re s_im m_r f")


def boundary_cell(r, x_re, x_im):
    a2 = r * r + x_re * x_re + x_im * x_im
    if a2 == 0:
        return Boundary(0, 32768, 0, 0, 65535, 15)
    e = lzc32(a2) // 2
    m = (a2 << (2 * e)) % (1 << 32)
    index = m >> 24
    y0 = SEED_TABLE[index]
    mn = m >> 16
    t1 = rne(y0 * y0, 15)
    t2 = rne(mn * t1, 16)
    t3 = max(0, 3 * (1 << 15) - t2)
    y1 = min(rne(y0 * t3, 16), 65535)
    r_kk = min(rne(mn * y1, 15 + e), 32767)
    c = min(rne(r * y1, 16 - e), 32768)
    s_re = sat16(rne(x_re * y1, 16 - e))
    s_im = sat16(rne(x_im * y1, 16 - e))
    return Boundary(r_kk, c, s_re, s_im, y1, e - 1)


def rotate(c, s_re, s_im, r, x):
    r_re, r_im = r
    x_re, x_im = x
    new_r = (sat16(rne(c * r_re + s_re * x_re + s_im * x_im, 15)),
             sat16(rne(c * r_im + s_re * x_im - s_im * x_re, 15)))
    new_x = (sat16(rne(c * x_re - s_re * r_re + s_im * r_im, 15)),
             sat16(rne(c * x_im - s_re * r_im - s_im * r_re, 15)))
    return new_r, new_x


# Solve steps

def reciprocal_multiply(m_re, m_im, e, m_r, f):
    return normalize(m_re * m_r, m_im * m_r, e + f)


def forward_subtract(h, r, y):
    r_re, r_im = r
    p_re = r_re * y[0] + r_im * y[1]
    p_im = r_re * y[1] - r_im * y[0]
    d_re = (h[0] << (15 + h[2])) - (p_re << y[2])
    d_im = (h[1] << (15 + h[2])) - (p_im << y[2])
    return normalize(d_re, d_im, 0)


def back_accumulate(pairs):
    acc_re = 0
    acc_im = 0
    for r, w in pairs:
        acc_re += (r[0] * w[0] - r[1] * w[1]) << w[2]
        acc_im += (r[0] * w[1] + r[1] * w[0]) << w[2]
    return acc_re, acc_im


def back_solve(y, acc, m_r, f):
    d_re = (y[0] << (15 + y[2])) - acc[0]
    d_im = (y[1] << (15 + y[2])) - acc[1]
    t = normalize(d_re, d_im, 0)
    return reciprocal_multiply(t[0], t[1], t[2], m_r, f)


# Weight alignment and output packing

def align_weights(weights):
    exponent = max(w[2] for w in weights)
    aligned = [(rne(w[0], exponent - w[2]), rne(w[1], exponent - w[2])) for w in weights]
    return exponent, aligned


def pack_element(element):
    return (element[0] & 0xFFFF) | ((element[1] & 0xFFFF) << 16)


def unpack_half(word):
    value = word & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_element(word):
    return (unpack_half(word), unpack_half(word >> 16))


def pack_beats(elements):
    return [pack_element(elements[2 * i]) | (pack_element(elements[2 * i + 1]) << 32)
            for i in range(len(elements) // 2)]


def unpack_beats(beats):
    elements = []
    for beat in beats:
        elements.append(unpack_element(beat))
        elements.append(unpack_element(beat >> 32))
    return elements


def header_word(exponent, layer, factor, sequence, snapshots, layers):
    return ((exponent & 0x1F)
            | ((layer & 0x7) << 8)
            | ((1 if factor else 0) << 16)
            | ((sequence & 0xFF) << 24)
            | ((snapshots & 0xFF) << 32)
            | ((layers & 0xF) << 40))


# Tile

class Tile:
    def __init__(self, k, n):
        self.k = k
        self.n = n
        self.r_kk = 0
        self.r_row = [(0, 0)] * (n - 1 - k)
        self.m_r = 65535
        self.f = 15
        self.y = [(0, 0, 0)] * MAX_LAYERS

    def row_update(self, vector):
        elements = vector.elements
        if len(elements) != self.n - self.k:
            raise ValueError(f"tile {self.k}: row of {len(elements)} elements")
        if vector.start:
            self.r_kk = 0
            self.r_row = [(0, 0)] * (self.n - 1 - self.k)
        x_re, x_im, _ = elements[0]
        cell = boundary_cell(self.r_kk, x_re, x_im)
        self.r_kk = cell.r_kk
        self.m_r = cell.m_r
        self.f = cell.f
        out = []
        for j, element in enumerate(elements[1:]):
            new_r, new_x = rotate(cell.c, cell.s_re, cell.s_im, self.r_row[j], element[:2])
            self.r_row[j] = new_r
            out.append((new_x[0], new_x[1], 0))
        if not out:
            return None
        return DownVector(KIND_ROW, 0, vector.start, out)

    def forward_step(self, vector):
        elements = vector.elements
        if len(elements) != self.n - self.k:
            raise ValueError(f"tile {self.k}: forward vector of {len(elements)} elements")
        layer = vector.tag
        h_k = elements[0]
        y = reciprocal_multiply(h_k[0], h_k[1], h_k[2], self.m_r, self.f)
        self.y[layer] = y
        out = [forward_subtract(h, self.r_row[j], y) for j, h in enumerate(elements[1:])]
        if not out:
            return None
        return DownVector(KIND_FORWARD, layer, False, out)

    def back_step(self, vector):
        incoming = vector.elements
        if len(incoming) != self.n - 1 - self.k:
            raise ValueError(f"tile {self.k}: up vector of {len(incoming)} elements")
        # the up vector holds w_{N-1} first
        pairs = [(self.r_row[self.n - 2 - self.k - i], w) for i, w in enumerate(incoming)]
        w_k = back_solve(self.y[vector.layer], back_accumulate(pairs), self.m_r, self.f)
        return UpVector(vector.layer, list(incoming) + [w_k])

    def readout(self, vector):
        if len(vector.elements) != self.n:
            raise ValueError(f"tile {self.k}: readout vector of {len(vector.elements)} elements")
        if vector.tag != self.k:
            return vector
        row = [(0, 0, 0)] * self.k + [(self.r_kk, 0, 0)] + [(re, im, 0) for re, im in self.r_row]
        return DownVector(KIND_READOUT, vector.tag, False, row)

    def factor_row(self):
        return [(0, 0)] * self.k + [(self.r_kk, 0)] + list(self.r_row)


# Tile array

class ChainTrace:
    def __init__(self, n):
        self.down_in = [[] for _ in range(n)]
        self.down_out = [[] for _ in range(n)]
        self.up_in = [[] for _ in range(n)]
        self.up_out = [[] for _ in range(n)]


class TileArray:
    def __init__(self, n=16):
        if n % 2 or not 2 <= n <= 16:
            raise ValueError("N must be even and at most 16")
        self.n = n
        self.tiles = [Tile(k, n) for k in range(n)]

    def push(self, vector, trace=None):
        """Send one down vector into tile 0 and run it, and any solve it starts, to the ends."""
        for tile in self.tiles:
            if trace:
                trace.down_in[tile.k].append(vector)
            if vector.kind == KIND_ROW:
                out = tile.row_update(vector)
            elif vector.kind == KIND_FORWARD:
                out = tile.forward_step(vector)
                if out is None:
                    self._back_substitute(vector.tag, trace)
            elif vector.kind == KIND_READOUT:
                out = tile.readout(vector)
            else:
                raise ValueError(f"kind {vector.kind}")
            if out is None:
                return
            if trace:
                trace.down_out[tile.k].append(out)
            vector = out

    def _back_substitute(self, layer, trace):
        vector = UpVector(layer, [])
        for tile in reversed(self.tiles):
            if trace and tile.k < self.n - 1:
                trace.up_in[tile.k].append(vector)
            vector = tile.back_step(vector)
            if trace:
                trace.up_out[tile.k].append(vector)

    def run(self, vectors):
        trace = ChainTrace(self.n)
        for vector in vectors:
            self.push(vector, trace)
        return trace


# Group level

def loading_rows(noise, n):
    rows = []
    for i in range(n):
        elements = [(0, 0, 0)] * n
        elements[i] = (noise, 0, 0)
        rows.append(DownVector(KIND_ROW, 0, i == 0, elements))
    return rows


def tile0_vectors(descriptor, snapshots, channels, n=16):
    """Every down vector entering tile 0 for one group, in chain order."""
    check_group(descriptor, snapshots, channels, n)
    vectors = loading_rows(descriptor.noise, n)
    for snapshot in snapshots:
        row = [input_stage(sample, descriptor.shift) + (0,) for sample in snapshot]
        vectors.append(DownVector(KIND_ROW, 0, False, row))
    for layer, channel in enumerate(channels):
        vectors.append(DownVector(KIND_FORWARD, layer, False, [(re, im, 0) for re, im in channel]))
    for i in range(n):
        vectors.append(DownVector(KIND_READOUT, i, False, [(0, 0, 0)] * n))
    return vectors


def check_group(descriptor, snapshots, channels, n):
    if not 0 <= descriptor.noise <= 32767:
        raise ValueError("NOISE out of range")
    if not -15 <= descriptor.shift <= 15:
        raise ValueError("SHIFT out of range")
    if not 1 <= descriptor.snapshots <= 128 or len(snapshots) != descriptor.snapshots:
        raise ValueError("snapshot count")
    if not 1 <= descriptor.layers <= MAX_LAYERS or len(channels) != descriptor.layers:
        raise ValueError("layer count")
    for vector in list(snapshots) + list(channels):
        if len(vector) != n:
            raise ValueError("vector length")
        for re, im in vector:
            if not (fits16(re) and fits16(im)):
                raise ValueError("sample out of int16 range")


GroupResult = namedtuple(
    "GroupResult",
    "factor weights aligned beats tile0_in chain_down_out chain_up_out trace")


def output_beats(descriptor, sequence, aligned, factor, n):
    beats = []
    for layer, (exponent, elements) in enumerate(aligned):
        header = header_word(exponent, layer, False, sequence, descriptor.snapshots, descriptor.layers)
        beats.append(Beat(0, 1, header))
        beats += [Beat(0, 0, data) for data in pack_beats(elements)]
    header = header_word(0, 0, True, sequence, descriptor.snapshots, descriptor.layers)
    beats.append(Beat(0, 1, header))
    for row in factor:
        beats += [Beat(0, 0, data) for data in pack_beats(row)]
    last = beats[-1]
    beats[-1] = Beat(1, last.kind, last.data)
    return beats


class QrdModel:
    """The top: input stage, tile array, weight aligner and output stream, group after group."""

    def __init__(self, n=16):
        self.n = n
        self.array = TileArray(n)
        self.sequence = 0

    def run_group(self, descriptor, snapshots, channels):
        n = self.n
        vectors = tile0_vectors(descriptor, snapshots, channels, n)
        trace = self.array.run(vectors)
        down_out = trace.down_out[n - 1]
        up_out = trace.up_out[0]

        factor = [None] * n
        for vector in down_out:
            if vector.kind != KIND_READOUT:
                raise AssertionError("tile N-1 sent a non-readout vector")
            factor[vector.tag] = [(re, im) for re, im, _ in vector.elements]

        weights = [None] * descriptor.layers
        for vector in up_out:
            weights[vector.layer] = list(reversed(vector.elements))
        aligned = [align_weights(w) for w in weights]

        beats = output_beats(descriptor, self.sequence, aligned, factor, n)
        self.sequence = (self.sequence + 1) % 256
        return GroupResult(factor, weights, aligned, beats, vectors, down_out, up_out, trace)


def snapshot_beats(snapshots):
    return [data for snapshot in snapshots for data in pack_beats(snapshot)]


def channel_beats(channels):
    return [data for channel in channels for data in pack_beats(channel)]


# Chain dump for tile-array testbenches

def down_element_word(vector, index):
    # {kind[1:0], start, first, last, tag[3:0], exp[4:0], data[31:0]}
    re, im, e = vector.elements[index]
    last = index == len(vector.elements) - 1
    start = vector.start and index == 0
    return (pack_element((re, im))
            | ((e & 0x1F) << 32)
            | ((vector.tag & 0xF) << 37)
            | ((1 if last else 0) << 41)
            | ((1 if index == 0 else 0) << 42)
            | ((1 if start else 0) << 43)
            | ((vector.kind & 0x3) << 44))


def up_element_word(vector, index):
    # {layer[2:0], first, last, exp[4:0], data[31:0]}
    re, im, e = vector.elements[index]
    last = index == len(vector.elements) - 1
    return (pack_element((re, im))
            | ((e & 0x1F) << 32)
            | ((1 if last else 0) << 37)
            | ((1 if index == 0 else 0) << 38)
            | ((vector.layer & 0x7) << 39))


def write_chain_dump(directory, vectors_in, down_out, up_out, note):
    path = pathlib.Path(directory)
    path.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by model/qrd_model.py ({note}); do not edit.\n"
    files = [
        ("tile0_down_in.hex", 12, [down_element_word(v, i) for v in vectors_in for i in range(len(v.elements))]),
        ("last_down_out.hex", 12, [down_element_word(v, i) for v in down_out for i in range(len(v.elements))]),
        ("tile0_up_out.hex", 11, [up_element_word(v, i) for v in up_out for i in range(len(v.elements))]),
    ]
    for name, digits, words in files:
        (path / name).write_text(header + "".join(f"{word:0{digits}x}\n" for word in words))


def random_group(rng, n, noise, shift, snapshots, layers, amplitude=8000):
    def sample():
        return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
    descriptor = Descriptor(noise, shift, snapshots, layers)
    data = [[sample() for _ in range(n)] for _ in range(snapshots)]
    channels = [[sample() for _ in range(n)] for _ in range(layers)]
    return descriptor, data, channels


# Self-test

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # rne ties to even
    for value, shift, want in [
            (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
            (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
            (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
            (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2), (-9, 2, -2),
            (12345, 0, 12345), (-3, -2, -12), (3, -15, 98304),
            (98303, 15, 3), (-98303, 15, -3), (81920, 15, 2), (-81920, 15, -2)]:
        expect(f"rne({value}, {shift})", rne(value, shift), want)

    # sat16
    for value, want in [(32767, 32767), (32768, 32767), (1 << 40, 32767),
                        (-32768, -32768), (-32769, -32768), (-(1 << 40), -32768), (-5, -5)]:
        expect(f"sat16({value})", sat16(value), want)

    # normalize
    expect("normalize zero", normalize(0, 0, 0), (0, 0, 0))
    expect("normalize zero b", normalize(0, 0, -40), (0, 0, 0))
    expect("normalize denormal", normalize(12345, -678, 15), (12345, -678, 0))
    expect("normalize below lsb", normalize(1 << 14, 3 << 14, 0), (0, 2, 0))
    expect("normalize one", normalize(1 << 30, 0, 0), (16384, 0, 1))
    expect("normalize minus one", normalize(-(1 << 30), 0, 0), (-32768, 0, 0))
    expect("normalize two", normalize(0, 1 << 31, 0), (0, 16384, 2))
    expect("normalize minus two", normalize(0, -(1 << 31), 0), (0, -32768, 1))
    expect("normalize rounds up", normalize((2 * 32767 + 1) << 14, 0, 0), (16384, 0, 1))
    expect("normalize b", normalize(3, 0, 30), (24576, 0, 2))
    expect("normalize e 31 fits", normalize(-(1 << 61), 3 << 45, 0), (-32768, 2, 31))
    expect("normalize e 31 saturates", normalize(1 << 62, -(1 << 62), 0), (32767, -32768, 31))
    expect("normalize negative b", normalize(1 << 58, 0, -5), (16384, 0, 24))
    expect("normalize e 31 negative b", normalize(1 << 67, 0, -5), (32767, 0, 31))

    # boundary cell, zero vector
    expect("boundary zero", tuple(boundary_cell(0, 0, 0)), (0, 32768, 0, 0, 65535, 15))

    # boundary cell, unit x with r = 0: a2 = 2^28, e = 1, index 64, t2 = 32513.5 rounds to 32514
    cell = boundary_cell(0, 16384, 0)
    expect("boundary unit", tuple(cell), (16384, 0, 32767, 0, 65534, 0))

    # boundary cell, real r only: c must come out at one
    cell = boundary_cell(16384, 0, 0)
    expect("boundary real", tuple(cell), (16384, 32767, 0, 0, 65534, 0))

    # rotation with the unit case moves x into r and leaves zero below
    cell = boundary_cell(0, 16384, 0)
    new_r, new_x = rotate(cell.c, cell.s_re, cell.s_im, (0, 0), (1000, -2000))
    expect("rotate unit r", new_r, (1000, -2000))
    expect("rotate unit x", new_x, (0, 0))

    # identity rotation of the zero-vector case
    new_r, new_x = rotate(32768, 0, 0, (123, -456), (-789, 1011))
    expect("rotate identity", (new_r, new_x), ((123, -456), (-789, 1011)))

    # 45 degree rotation: r = x = 0.5
    cell = boundary_cell(16384, 16384, 0)
    expect("boundary 45", (cell.r_kk, cell.c, cell.s_re, cell.s_im), (23170, 23170, 23170, 0))
    new_r, new_x = rotate(cell.c, cell.s_re, cell.s_im, (8192, 0), (8192, 0))
    expect("rotate 45", (new_r, new_x), ((11585, 0), (0, 0)))

    # input stage: shift both ways, saturation, conjugation of -32768
    expect("input left", input_stage((16384, -16384), 1), (32767, 32767))
    expect("input right", input_stage((3, -3), -1), (2, 2))
    expect("input conj min", input_stage((0, -32768), 0), (0, 32767))

    # seed table ends
    expect("seed 64", SEED_TABLE[64], 65281)
    expect("seed 255", SEED_TABLE[255], 32800)

    # weight alignment
    expect("align", align_weights([(32767, -3, 2), (5, 6, 0), (-32768, 1, 1)]),
           (2, [(32767, -3), (1, 2), (-16384, 0)]))

    for line in failures:
        print("FAIL " + line)
    print(f"self-test: {len(failures)} failure(s)")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--chain-dump", metavar="DIR",
                        help="write tile0_down_in.hex, last_down_out.hex and tile0_up_out.hex, one element a line")
    parser.add_argument("--n", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snapshots", type=int, default=8)
    parser.add_argument("--layers", type=int, default=2)
    parser.add_argument("--noise", type=int, default=1024)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--groups", type=int, default=2)
    parser.add_argument("--amplitude", type=int, default=2000)
    args = parser.parse_args()

    if args.self_test:
        return self_test()

    if args.chain_dump:
        rng = random.Random(args.seed)
        model = QrdModel(args.n)
        vectors_in, down_out, up_out = [], [], []
        for _ in range(args.groups):
            descriptor, snapshots, channels = random_group(
                rng, args.n, args.noise, args.shift, args.snapshots, args.layers, args.amplitude)
            result = model.run_group(descriptor, snapshots, channels)
            vectors_in += result.tile0_in
            down_out += result.chain_down_out
            up_out += result.chain_up_out
        note = (f"N {args.n}, seed {args.seed}, {args.groups} groups of S {args.snapshots}, "
                f"L {args.layers}, NOISE {args.noise}, SHIFT {args.shift}")
        write_chain_dump(args.chain_dump, vectors_in, down_out, up_out, note)
        return 0

    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
