#!/usr/bin/env python3
"""Write the top testbench cases in tests/cases/ from the reference model."""

import argparse
import cmath
import math
import pathlib
import random
import re

from qrd_model import (KIND_ROW, Descriptor, DownVector, QrdModel, TileArray, align_weights,
                       back_accumulate, boundary_cell, channel_beats, input_stage, loading_rows,
                       normalize, reciprocal_multiply, snapshot_beats)

ROOT = pathlib.Path(__file__).resolve().parent.parent


def beam_count():
    params = ROOT / "rtl" / "qrd_params.vh"
    match = re.search(r"`define\s+QRD_N\s+(\d+)", params.read_text())
    if not match:
        raise SystemExit(f"{params} defines no QRD_N")
    return int(match.group(1))


# Sample sources

class Source:
    def __init__(self, seed, n):
        self.rng = random.Random(seed)
        self.n = n

    def component(self, amplitude, extreme):
        # extreme: share of components forced to a rail, to reach the saturation paths
        if extreme and self.rng.random() < extreme:
            return self.rng.choice([-32768, 32767, -32767, 32766])
        return self.rng.randint(-amplitude, min(amplitude, 32767))

    def vector(self, amplitude, extreme=0.0):
        return [(self.component(amplitude, extreme), self.component(amplitude, extreme))
                for _ in range(self.n)]

    def group(self, noise, shift, snapshots, layers, amplitude, extreme=0.0,
              channel_amplitude=16000, channel_extreme=0.0):
        descriptor = Descriptor(noise, shift, snapshots, layers)
        data = [self.vector(amplitude, extreme) for _ in range(snapshots)]
        channels = [self.vector(channel_amplitude, channel_extreme) for _ in range(layers)]
        return descriptor, data, channels

    def interferer_group(self, snapshots, shift):
        # noise floor sigma = 0.02 after the shift, half loading and half snapshot noise,
        # one interferer 30 dB above it on a unit-modulus steering vector
        n = self.n
        rng = self.rng
        scale = 32768.0 / 2 ** shift
        sigma2 = 0.02 ** 2
        noise = int(round(math.sqrt(sigma2 / 2) * 32768))
        thermal_sigma = math.sqrt(sigma2 / 2 / snapshots / 2)
        interferer_amplitude = math.sqrt(1000 * sigma2 / snapshots)
        steering = [cmath.exp(2j * math.pi * rng.random()) for _ in range(n)]

        def quantize(values, factor):
            return [(int(round(v.real * factor)), int(round(v.imag * factor))) for v in values]

        data = []
        for _ in range(snapshots):
            symbol = interferer_amplitude * cmath.exp(2j * math.pi * rng.random())
            values = [symbol * a + complex(rng.gauss(0, thermal_sigma), rng.gauss(0, thermal_sigma))
                      for a in steering]
            data.append(quantize(values, scale))

        def orthogonal(peak):
            other = [complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(n)]
            along = sum(a.conjugate() * o for a, o in zip(steering, other)) / n
            values = [o - a * along for a, o in zip(steering, other)]
            top = max(max(abs(v.real), abs(v.imag)) for v in values)
            return [v * peak / top for v in values]

        along = [0.5 * a for a in steering]
        mixed = [complex(rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)) for _ in range(n)]
        channels = [quantize(orthogonal(0.5), 32768), quantize(along, 32768),
                    quantize(mixed, 32768), quantize(orthogonal(32767 / 32768), 32768)]
        return Descriptor(noise, shift, snapshots, 4), data, channels


# Directed groups
# Random data seldom lets the lowest bits of a solve difference decide a rounding, so these groups
# pick their vectors with the model until such a rounding changes the output.

def array_after_rows(descriptor, data, n):
    array = TileArray(n)
    for row in loading_rows(descriptor.noise, n):
        array.push(row)
    for snapshot in data:
        elements = [input_stage(sample, descriptor.shift) + (0,) for sample in snapshot]
        array.push(DownVector(KIND_ROW, 0, False, elements))
    return array


def solve(array, channel, change=None):
    """Aligned weights of one channel vector. change(where, k, d_re, d_im), if given, returns the
    difference that tile k normalizes in the forward solve (where "forward") or for w_k ("back")."""
    tiles = array.tiles
    n = len(tiles)
    elements = [(re, im, 0) for re, im in channel]
    ys = []
    for tile in tiles:
        y = reciprocal_multiply(elements[0][0], elements[0][1], elements[0][2], tile.m_r, tile.f)
        ys.append(y)
        out = []
        for j, h in enumerate(elements[1:]):
            r_re, r_im = tile.r_row[j]
            p_re = r_re * y[0] + r_im * y[1]
            p_im = r_re * y[1] - r_im * y[0]
            d_re = (h[0] << (15 + h[2])) - (p_re << y[2])
            d_im = (h[1] << (15 + h[2])) - (p_im << y[2])
            if change:
                d_re, d_im = change("forward", tile.k, d_re, d_im)
            out.append(normalize(d_re, d_im, 0))
        elements = out
    incoming = []
    for tile in reversed(tiles):
        pairs = [(tile.r_row[n - 2 - tile.k - i], w) for i, w in enumerate(incoming)]
        acc = back_accumulate(pairs)
        y = ys[tile.k]
        d_re = (y[0] << (15 + y[2])) - acc[0]
        d_im = (y[1] << (15 + y[2])) - acc[1]
        if change:
            d_re, d_im = change("back", tile.k, d_re, d_im)
        t = normalize(d_re, d_im, 0)
        incoming.append(reciprocal_multiply(t[0], t[1], t[2], tile.m_r, tile.f))
    return align_weights(list(reversed(incoming)))


class DifferenceChange:
    """Flips (forward solve) or clears (back-substitution) the bits of mask in one part of the
    differences at one tile. As a probe it passes them on unchanged and notes whether the change
    would have moved their rounding."""

    def __init__(self, where, tile, part, mask):
        self.where = where
        self.tile = tile
        self.part = part
        self.mask = mask
        self.rounding_changed = False

    def changed(self, d_re, d_im):
        if self.where == "forward":
            change = (lambda v: v ^ self.mask)
        else:
            change = (lambda v: v & ~self.mask)
        if self.part == 0:
            return change(d_re), d_im
        return d_re, change(d_im)

    def apply(self, where, k, d_re, d_im):
        if where == self.where and k == self.tile:
            return self.changed(d_re, d_im)
        return d_re, d_im

    def probe(self, where, k, d_re, d_im):
        if where == self.where and k == self.tile:
            if normalize(*self.changed(d_re, d_im), 0) != normalize(d_re, d_im, 0):
                self.rounding_changed = True
        return d_re, d_im


def pick_channels(source, array, amplitude, changes, limit):
    """For each change, the first random channel vector whose aligned weights it changes."""
    channels = []
    for change in changes:
        for _ in range(limit):
            channel = source.vector(amplitude)
            change.rounding_changed = False
            plain = solve(array, channel, change.probe)
            if change.rounding_changed and solve(array, channel, change.apply) != plain:
                channels.append(channel)
                break
        else:
            raise SystemExit(f"no channel vector found in {limit} tries")
    return channels


def low_bit_group(source, n):
    # Strong rows and weak channel vectors keep every weight near the unit exponent, so the
    # products' lowest bits reach the differences.
    descriptor = Descriptor(3000, 0, 16, 3)
    data = [source.vector(7000) for _ in range(descriptor.snapshots)]
    array = array_after_rows(descriptor, data, n)
    changes = [DifferenceChange("forward", 0, 1, 1 << 5), DifferenceChange("back", 1, 0, 1 << 1),
               DifferenceChange("back", 0, 1, 1 << 1)]
    channels = pick_channels(source, array, 1600, changes, 400000)
    return descriptor, data, channels


def tie_group(source, n):
    # The last row makes tile 0's a2 land in [2^29, 2^29 + 2^14), where mn = 32768 and
    # mn * y1 rounds at an exact tie to an even r_00.
    descriptor = Descriptor(4000, 0, 2, 1)
    data = [source.vector(3000)]
    array = array_after_rows(descriptor, data, n)
    r = array.tiles[0].r_kk
    target = (1 << 29) + (1 << 13)
    for x_re in range(16384, 23170):
        x_im = math.isqrt(max(0, target - r * r - x_re * x_re))
        a2 = r * r + x_re * x_re + x_im * x_im
        if (1 << 29) <= a2 < (1 << 29) + (1 << 14) and x_im <= 32767:
            break
    else:
        raise SystemExit("no tie row found")
    last = source.vector(3000)
    last[0] = (x_re, -x_im)
    data.append(last)
    if boundary_cell(r, x_re, x_im).r_kk % 2:
        raise SystemExit("tie row does not round to even")
    channels = [source.vector(16000)]
    return descriptor, data, channels


# Cases

def workload(source):
    return [source.group(2000, -2, 96, 4, 6000) for _ in range(5)]


def lone(source):
    return [source.group(1800, -1, 96, 4, 3000, extreme=0.002)]


def small(source):
    return [source.group(5000, 0, 1, 1, 20000)]


def full(source):
    return [source.group(1200, -4, 128, 8, 32768, extreme=0.05, channel_extreme=0.1)]


def interferer(source):
    return [source.interferer_group(32, 1)]


def mixed(source):
    return [
        source.group(3000, -3, 24, 3, 32768, extreme=0.2),
        source.group(100, 4, 5, 8, 2500, channel_amplitude=32768, channel_extreme=0.3),
        source.group(32767, 0, 64, 1, 32768, extreme=0.5),
        source.group(0, 15, 2, 5, 2),
        tie_group(source, source.n),
        low_bit_group(source, source.n),
    ]


def reprogram(source):
    return [
        source.group(2500, -2, 16, 2, 8000),
        source.group(900, 1, 16, 2, 1500),
        source.group(4000, -15, 16, 2, 32768, extreme=0.1),
    ]


def resets(source):
    return [source.group(3000, 0, 8, 2, 4000), source.group(2200, -1, 8, 2, 9000)]


def pressure(source):
    return [source.group(2000 + 500 * i, -1, 16, 3, 5000) for i in range(3)]


def registers(source):
    return [source.group(6000, 2, 4, 1, 3000)]


CASES = [
    ("workload", 101, workload),
    ("lone", 102, lone),
    ("small", 103, small),
    ("full", 104, full),
    ("interferer", 105, interferer),
    ("mixed", 106, mixed),
    ("reprogram", 107, reprogram),
    ("resets", 108, resets),
    ("pressure", 109, pressure),
    ("registers", 110, registers),
]


# Files

def config_word(descriptor):
    return (descriptor.noise
            | ((descriptor.shift & 0xFF) << 16)
            | ((descriptor.snapshots & 0xFF) << 24)
            | ((descriptor.layers & 0xFF) << 32))


def write_case(directory, name, seed, groups, n):
    model = QrdModel(n)
    configs = []
    snaps = []
    chans = []
    outs = []
    for descriptor, data, channels in groups:
        result = model.run_group(descriptor, data, channels)
        configs.append(config_word(descriptor))
        snaps += snapshot_beats(data)
        chans += channel_beats(channels)
        outs += [(beat.last << 65) | (beat.kind << 64) | beat.data for beat in result.beats]

    header = f"// Generated by model/gen_cases.py (case {name}, seed {seed}); do not edit.\n"
    files = {
        "cfg": [f"{word:016x}" for word in configs],
        "snap": [f"{word:016x}" for word in snaps],
        "chan": [f"{word:016x}" for word in chans],
        "out": [f"{word:017x}" for word in outs],
        "len": [f"{count:08x}" for count in (len(groups), len(snaps), len(chans), len(outs))],
    }
    for suffix, lines in files.items():
        (directory / f"{name}.{suffix}").write_text(header + "".join(line + "\n" for line in lines))
    return len(groups), len(snaps), len(chans), len(outs), sum(
        16 * (2 * n + d.snapshots + d.layers) + 600 for d, _, _ in groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()

    n = beam_count()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    total = 0
    for name, seed, build in CASES:
        groups = build(Source(seed, n))
        counts = write_case(directory, name, seed, groups, n)
        total += counts[4]
        print(f"{name:10s} groups {counts[0]} snapshot beats {counts[1]:5d} channel beats {counts[2]:3d} "
              f"output beats {counts[3]:4d} cycles about {counts[4]}")
    print(f"N {n}, about {total} cycles in all")


if __name__ == "__main__":
    main()
