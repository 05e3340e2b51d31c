#!/usr/bin/env python3
"""Write the CORDIC unit-bench vectors from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import cordic  # noqa: E402

MASK = (1 << 18) - 1
NORM_LIMIT = 46341
RANDOM_VECTORS = 20000
WIDE_VECTORS = 4000


def fits(function, *arguments):
    try:
        function(*arguments)
    except OverflowError:
        return False
    return True


def random_point(rng, limit):
    # radius spread over all scales, so small vectors get as many cases as large ones
    while True:
        radius = limit * 2.0 ** (-rng.uniform(0, 17)) if rng.random() < 0.5 else rng.uniform(0, limit)
        theta = rng.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(theta))
        y = int(radius * math.sin(theta))
        if x * x + y * y <= limit * limit:
            return x, y


def wide_point(rng):
    # any 18-bit pair that the model runs without overflow
    while True:
        x = rng.randrange(-(1 << 17), 1 << 17)
        y = rng.randrange(-(1 << 17), 1 << 17)
        if fits(cordic.vectoring, x, y) and fits(cordic.rotation, x, y, 0):
            return x, y


def corner_points():
    points = [(0, 0)]
    for a in (1, 2, 3, 255, 16384, 32767, 32768, 46340, NORM_LIMIT):
        points += [(a, 0), (-a, 0), (0, a), (0, -a)]
    for a in (1, 2, 100, 16384, 32767, 32768):
        points += [(a, a), (a, -a), (-a, a), (-a, -a)]
    for a in (1000, 16384, 46340):
        points += [(a, 1), (a, -1), (-a, 1), (-a, -1), (1, a), (-1, a), (1, -a), (-1, -a)]
    for k in range(64):
        theta = 2 * math.pi * k / 64
        x = int(NORM_LIMIT * math.cos(theta))
        y = int(NORM_LIMIT * math.sin(theta))
        points.append((x, y))
    for x, y in [(16384, 16384), (-16384, -16384)]:
        points.append((x, y))
    return points


def corner_angles():
    quarter = 1 << 16
    half = 1 << 17
    angles = [0, 1, -1, half, half - 1, half + 1]
    for edge in (quarter, -quarter):
        angles += [edge - 1, edge, edge + 1]
    angles += [36408, -36408, 72731, -72731]
    return [a & MASK for a in angles]


def hex_line(*values):
    return " ".join(f"{v & MASK:05x}" for v in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # vectoring: x y magnitude angle
    points = corner_points()
    points += [random_point(rng, NORM_LIMIT) for _ in range(RANDOM_VECTORS)]
    points += [wide_point(rng) for _ in range(WIDE_VECTORS)]
    with open(args.out / "vectoring.hex", "w") as f:
        for x, y in points:
            magnitude, angle = cordic.vectoring(x, y)
            f.write(hex_line(x, y, magnitude, angle) + "\n")

    # rotation: x y angle x_out y_out
    cases = [(x, y, a) for x, y in corner_points() for a in corner_angles()]
    cases += [(*random_point(rng, NORM_LIMIT), rng.randrange(1 << 18)) for _ in range(RANDOM_VECTORS)]
    cases += [(*wide_point(rng), rng.randrange(1 << 18)) for _ in range(WIDE_VECTORS)]

    # every angle once, since the angle path does not depend on x and y and its registers are
    # only as wide as its range
    cases += [(*random_point(rng, NORM_LIMIT), angle) for angle in range(1 << 18)]
    cases = [c for c in cases if fits(cordic.rotation, *c)]
    with open(args.out / "rotation.hex", "w") as f:
        for x, y, angle in cases:
            x_out, y_out = cordic.rotation(x, y, angle)
            f.write(hex_line(x, y, angle, x_out, y_out) + "\n")

    print(f"{len(points)} vectoring and {len(cases)} rotation vectors in {args.out}")


if __name__ == "__main__":
    main()
