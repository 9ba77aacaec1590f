#!/usr/bin/env python3
"""Segment FFT reference and stimulus for the qec_fft unit testbench."""

import argparse
import cmath
import math
import random
from pathlib import Path

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
OUTPUT_MAX = 65535
OUTPUT_MIN = -65536


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def rotate_minus_j(sample, power):
    real, imag = sample
    power %= 4
    if power == 0:
        return real, imag
    if power == 1:
        return imag, -real
    if power == 2:
        return -real, -imag
    return -imag, real


def add(first, second):
    return first[0] + second[0], first[1] + second[1]


def twiddle(sample, exponent, points):
    cos_factor = round_half_away(16384 * math.cos(2 * math.pi * exponent / points))
    sin_factor = round_half_away(16384 * math.sin(2 * math.pi * exponent / points))
    real, imag = sample
    return ((real * cos_factor + imag * sin_factor + 8192) >> 14,
            (imag * cos_factor - real * sin_factor + 8192) >> 14)


def transform(samples):
    points = len(samples)
    if points == 2:
        return [add(samples[0], samples[1]), add(samples[0], rotate_minus_j(samples[1], 2))]

    quarter = points // 4
    bins = [None] * points
    for k1 in range(2):
        for k2 in range(2):
            column = k1 + 2 * k2
            rotated = []
            for rest in range(quarter):
                total = (0, 0)
                for n2 in range(2):
                    pair = (0, 0)
                    for n1 in range(2):
                        sample = samples[(points // 2) * n1 + quarter * n2 + rest]
                        pair = add(pair, rotate_minus_j(sample, 2 * n1 * k1))
                    total = add(total, rotate_minus_j(pair, n2 * column))
                rotated.append(total if quarter == 1 else twiddle(total, rest * column, points))
            inner = rotated if quarter == 1 else transform(rotated)
            for k_rest in range(quarter):
                bins[column + 4 * k_rest] = inner[k_rest]
    return bins


def saturate(value):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def check_against_float(samples, bins):
    points = len(samples)
    limit = 2 * points
    for k in range(points):
        exact = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * k * n / points)
                    for n in range(points))
        error = abs(exact - complex(*bins[k]))
        if error > limit:
            raise SystemExit(f"reference off by {error:.1f} at bin {k} of {points}")


def clip_sample(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def tone(points, k, amplitude, phase=0.0):
    return [(clip_sample(round_half_away(amplitude * math.cos(2 * math.pi * k * n / points + phase))),
             clip_sample(round_half_away(amplitude * math.sin(2 * math.pi * k * n / points + phase))))
            for n in range(points)]


def extreme(points, k, rotation):
    """Samples at full scale that push one part of bin k to its largest or smallest value."""
    samples = []
    for n in range(points):
        angle = 2 * math.pi * k * n / points + rotation * math.pi / 2
        real = SAMPLE_MAX if math.cos(angle) > 1e-9 else SAMPLE_MIN
        imag = SAMPLE_MAX if math.sin(angle) > 1e-9 else SAMPLE_MIN
        samples.append((real, imag))
    return samples


def segments_for(points, tone_bin, generator, random_count):
    image_bin = points - tone_bin
    segments = []

    # impulses
    for position in range(points):
        samples = [(0, 0)] * points
        samples[position] = (SAMPLE_MAX, SAMPLE_MIN)
        segments.append(samples)

    # pure tones on every bin
    for k in range(points):
        segments.append(tone(points, k, 2047))
        segments.append(tone(points, k, 1500, phase=0.7))

    # full scale on the tone and image bins
    for k in (tone_bin, image_bin, 0):
        for rotation in range(4):
            segments.append(extreme(points, k, rotation))
    segments.append([(SAMPLE_MIN, SAMPLE_MIN)] * points)
    segments.append([(SAMPLE_MAX, SAMPLE_MAX)] * points)

    # random samples
    for _ in range(random_count):
        segments.append([(generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.randint(SAMPLE_MIN, SAMPLE_MAX))
                         for _ in range(points)])
        segments.append([(generator.choice((SAMPLE_MIN, SAMPLE_MAX)), generator.choice((SAMPLE_MIN, SAMPLE_MAX)))
                         for _ in range(points)])
        # coarse samples make twiddle products land on rounding ties
        segments.append([(512 * generator.randint(-4, 3), 512 * generator.randint(-4, 3))
                         for _ in range(points)])
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, default=16, choices=(8, 16, 32))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40, help="random segments of each kind per tone bin")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    points = arguments.points
    generator = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    stimulus_path = arguments.out / "stimulus.txt"
    expected_path = arguments.out / "expected.txt"

    count = 0
    saturated = 0
    with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
        for tone_bin in range(1, points // 2):
            image_bin = points - tone_bin
            for samples in segments_for(points, tone_bin, generator, arguments.random):
                bins = transform(samples)
                check_against_float(samples, bins)
                tag = generator.randrange(256)
                gap = 0 if generator.random() < 0.5 else generator.randint(1, 40)
                pair = [bins[tone_bin][0], bins[tone_bin][1], bins[image_bin][0], bins[image_bin][1]]
                clipped = [saturate(value) for value in pair]
                saturated += clipped != pair
                fields = [tone_bin, tag, gap] + [value for sample in samples for value in sample]
                stimulus.write(" ".join(str(value) for value in fields) + "\n")
                expected.write(" ".join(str(value) for value in [tag] + clipped) + "\n")
                count += 1
            print(f"tone bin {tone_bin}: {count} segments so far")

    print(f"wrote {count} segments of {points} points to {arguments.out} ({saturated} saturated)")


if __name__ == "__main__":
    main()
