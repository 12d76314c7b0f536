#!/usr/bin/env python3
"""Compare the model's block floating point weights with a double-precision solve."""

import argparse
import cmath
import math
import random
import sys

import numpy as np

import qrd_model
from gen_cases import beam_count
from qrd_model import Descriptor, QrdModel, rne, sat16

N = beam_count()
SCALE = 32768.0

# Relative error allowed. R is held in Q1.15, so even an exact R rounded once
# per entry moves the weights by a floor that we measure per case (about 1.5e-4
# for the random cases, 2e-3 with the strong interferer, whose noise beams have
# r_kk near 0.02, only about 650 LSB). The chain rounds every R entry once per
# row, leaving a few LSB (up to 10 measured at S = 96), so we allow 20 times
# that floor and never less than 1e-2.
RELATIVE_BOUND = 1e-2
FLOOR_FACTOR = 20.0
FLOOR_TRIALS = 20

# Interferer case: a beam orthogonal to the interferer must keep its gain within
# 10% of the noise-only solve, and a beam along it must lose at least 20 dB.
ORTHOGONAL_GAIN_MIN = 0.9
ALONG_GAIN_MAX = 0.01


def shifted(vectors, shift):
    # x after the input stage shift, before conjugation
    return np.array([[complex(sat16(rne(re, -shift)), sat16(rne(im, -shift))) / SCALE
                      for re, im in vector] for vector in vectors])


def covariance(samples, noise):
    x = samples
    return x.T @ x.conj() + (noise / SCALE) ** 2 * np.eye(x.shape[1])


def model_weights(result):
    weights = []
    for exponent, elements in result.aligned:
        weights.append(np.array([complex(re, im) for re, im in elements]) * 2.0 ** (exponent - 15))
    return weights


def quantize(values):
    return [(int(round(v.real * SCALE)), int(round(v.imag * SCALE))) for v in values]


def random_case(rng, snapshots, layers, amplitude, noise, shift):
    def sample():
        return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
    data = [[sample() for _ in range(N)] for _ in range(snapshots)]
    channels = [[(rng.randint(-16000, 16000), rng.randint(-16000, 16000)) for _ in range(N)]
                for _ in range(layers)]
    return Descriptor(noise, shift, snapshots, layers), data, channels


def interferer_case(rng, snapshots):
    # noise floor sigma = 0.02 split between loading and snapshot noise, interferer 30 dB above it
    sigma2 = 0.02 ** 2
    noise = int(round(math.sqrt(sigma2 / 2) * SCALE))
    sample_sigma = math.sqrt(sigma2 / 2 / snapshots)
    interferer_amplitude = math.sqrt(1000 * sigma2 / snapshots)
    steering = np.array([cmath.exp(2j * math.pi * rng.random()) for _ in range(N)])

    data = []
    noise_only = []
    for _ in range(snapshots):
        symbol = interferer_amplitude * cmath.exp(2j * math.pi * rng.random())
        thermal = np.array([complex(rng.gauss(0, sample_sigma / math.sqrt(2)),
                                    rng.gauss(0, sample_sigma / math.sqrt(2))) for _ in range(N)])
        data.append(quantize(symbol * steering + thermal))
        noise_only.append(quantize(thermal))

    along = 0.5 * steering
    other = np.array([complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(N)])
    orthogonal = other - steering * (steering.conj() @ other) / N
    orthogonal *= 0.5 / np.abs(orthogonal).max()
    mixed = np.array([complex(rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)) for _ in range(N)])
    channels = [quantize(orthogonal), quantize(along), quantize(mixed)]
    return Descriptor(noise, 0, snapshots, 3), data, channels, noise_only


def quantization_floor(c, h):
    # RMS weight error of the exact factor with uniform +-0.5 LSB on every entry of R
    exact = np.linalg.cholesky(c).conj().T
    upper = np.triu(np.ones(exact.shape))
    reference = np.linalg.solve(c, h)
    errors = []
    for trial in range(FLOOR_TRIALS):
        generator = np.random.default_rng(trial)
        dither = generator.uniform(-0.5, 0.5, exact.shape) + 1j * generator.uniform(-0.5, 0.5, exact.shape)
        rounded = exact + dither * upper / SCALE
        np.fill_diagonal(rounded, np.diag(rounded).real)
        weights = np.linalg.solve(rounded.conj().T @ rounded, h)
        errors.append(relative_error(weights, reference))
    return float(np.sqrt(np.mean(np.square(errors))))


def relative_bound(c, h):
    return max(RELATIVE_BOUND, FLOOR_FACTOR * quantization_floor(c, h))


def relative_error(model, reference):
    return float(np.linalg.norm(model - reference) / np.linalg.norm(reference))


def run(drop_conjugation, seed):
    if drop_conjugation:
        def input_stage(sample, shift):
            return (sat16(rne(sample[0], -shift)), sat16(rne(sample[1], -shift)))
        qrd_model.input_stage = input_stage

    rng = random.Random(seed)
    failures = 0

    # random cases
    settings = [(96, 4, 1500, 2000, 0), (32, 2, 6000, 1500, -2), (8, 2, 2000, 4000, 1), (128, 8, 1200, 1000, 0)]
    for number, (snapshots, layers, amplitude, noise, shift) in enumerate(settings):
        descriptor, data, channels = random_case(rng, snapshots, layers, amplitude, noise, shift)
        result = QrdModel(N).run_group(descriptor, data, channels)
        c = covariance(shifted(data, shift), noise)
        condition = float(np.linalg.cond(c))
        worst = 0.0
        for layer, w in enumerate(model_weights(result)):
            h = np.array([complex(re, im) for re, im in channels[layer]]) / SCALE
            error = relative_error(w, np.linalg.solve(c, h))
            bound = relative_bound(c, h)
            worst = max(worst, error / bound)
            if error >= bound:
                failures += 1
                print(f"  layer {layer} relative error {error:.2e} over bound {bound:.2e} FAIL")
        print(f"random {number}: S {snapshots} L {layers} NOISE {noise} SHIFT {shift} "
              f"cond {condition:.1f} worst error/bound {worst:.2f}")

    # strong interferer
    descriptor, data, channels, noise_only = interferer_case(rng, 32)
    result = QrdModel(N).run_group(descriptor, data, channels)
    c = covariance(shifted(data, 0), descriptor.noise)
    c_noise = covariance(shifted(noise_only, 0), descriptor.noise)
    diagonal = [row[k][0] / SCALE for k, row in enumerate(result.factor)]
    print(f"interferer: cond {np.linalg.cond(c):.0f} r_00 {diagonal[0]:.4f} "
          f"r_kk (k > 0) {min(diagonal[1:]):.4f} to {max(diagonal[1:]):.4f}")

    names = ["orthogonal", "along", "mixed"]
    for layer, w in enumerate(model_weights(result)):
        h = np.array([complex(re, im) for re, im in channels[layer]]) / SCALE
        reference = np.linalg.solve(c, h)
        error = relative_error(w, reference)
        gain = abs(h.conj() @ w) / abs(h.conj() @ np.linalg.solve(c_noise, h))
        exponent, elements = result.aligned[layer]
        peak = max(max(abs(re), abs(im)) for re, im in elements)
        bound = relative_bound(c, h)
        print(f"  {names[layer]:10s} E {exponent:2d} peak mantissa {peak:5d} max |w| {np.abs(reference).max():9.3f} "
              f"relative error {error:.2e} bound {bound:.2e} gain {gain:.3e}")
        ok = error < bound and exponent < 31
        if names[layer] == "orthogonal":
            ok = ok and gain >= ORTHOGONAL_GAIN_MIN
        elif names[layer] == "along":
            ok = ok and gain <= ALONG_GAIN_MAX
        if not ok:
            print(f"  {names[layer]} FAIL")
        failures += not ok

    print("PASS" if failures == 0 else f"FAIL ({failures} check(s))")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--drop-conjugation", action="store_true",
                        help="feed unconjugated snapshot rows, which must fail")
    args = parser.parse_args()
    return run(args.drop_conjugation, args.seed)


if __name__ == "__main__":
    sys.exit(main())
