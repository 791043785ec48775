#!/usr/bin/env python3
"""Base-layer error of the fixed-point guided filter against a floating-point one.

Both filters take the same linear luma I, the same 5x5 window with border replication and
the same regularization: epsilon counts in units of the 9-bit guide q = I / 32, so the
floating-point filter uses epsilon * 32^2 in units of I.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from catnip import pixel

HEIGHT = 32
WIDTH = 256
EPSILONS = (1, 65535)


def box_sum(x):
    padded = np.pad(x.astype(np.float64), 2, mode="edge")
    height, width = x.shape
    rows = sum(padded[i:i + height, :] for i in range(5))
    return sum(rows[:, j:j + width] for j in range(5))


def float_base(luma, epsilon):
    luma = luma.astype(np.float64)
    mean = box_sum(luma) / 25.0
    variance = box_sum(luma * luma) / 25.0 - mean * mean
    a = variance / (variance + epsilon * 32.0 ** 2)
    b = mean - a * mean
    return box_sum(a) / 25.0 * luma + box_sum(b) / 25.0


def frames():
    """Luma codes (10 bit) of the study frames, typed in here."""
    rng = np.random.default_rng(2026)
    rows, columns = np.indices((HEIGHT, WIDTH))
    result = {
        "black (code 64)": np.full((HEIGHT, WIDTH), 64),
        "black (code 0)": np.full((HEIGHT, WIDTH), 0),
        "peak white (code 940)": np.full((HEIGHT, WIDTH), 940),
        "peak white (code 1023)": np.full((HEIGHT, WIDTH), 1023),
        "dark gradient 64 to 128": 64 + (columns * 64) // (WIDTH - 1),
        "dark gradient 64 to 96, diagonal": 64 + ((columns + 4 * rows) * 32) // (WIDTH + 4 * HEIGHT),
        "bright gradient 800 to 940": 800 + (columns * 140) // (WIDTH - 1),
        "ramp 64 to 940": 64 + (columns * 876) // (WIDTH - 1),
        "ramp 0 to 1023": (columns * 1023) // (WIDTH - 1),
        "noise, full range": rng.integers(0, 1024, (HEIGHT, WIDTH)),
        "sparse white noise on black": np.where(rng.random((HEIGHT, WIDTH)) < 0.1, 1023, 0),
        "noise +-8 around 100": 100 + rng.integers(-8, 9, (HEIGHT, WIDTH)),
        "noise +-8 around 512": 512 + rng.integers(-8, 9, (HEIGHT, WIDTH)),
        "noise +-8 around 900": 900 + rng.integers(-8, 9, (HEIGHT, WIDTH)),
        "vertical edge black to white": np.where(columns < WIDTH // 2, 64, 940),
        "horizontal edge white to black": np.where(rows < HEIGHT // 2, 940, 64),
        "checkerboard black and white": np.where((rows + columns) % 2, 940, 64),
        "thin white lines on black": np.where(columns % 7 == 0, 940, 64),
        "thin dark lines on white": np.where(columns % 5 == 0, 100, 940),
        "steps of 8 codes": 64 + 8 * (columns // 16),
    }
    return {name: np.asarray(codes, dtype=np.int64) for name, codes in result.items()}


def study():
    rows = []
    for name, codes in frames().items():
        luma = pixel.linearize(codes)
        for epsilon in EPSILONS:
            fixed = pixel.guided_filter(luma, epsilon)["base"]
            error = np.abs(fixed - float_base(luma, epsilon))
            rows.append((name, epsilon, float(error.max()), float(error.mean())))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.parse_args()
    rows = study()
    width = max(len(row[0]) for row in rows)
    print(f"{'frame':{width}}  epsilon  worst   mean")
    for name, epsilon, worst, mean in rows:
        print(f"{name:{width}}  {epsilon:7d}  {worst:6.2f}  {mean:6.3f}")
    worst = max(rows, key=lambda row: row[2])
    print(f"worst absolute base error: {worst[2]:.2f} linear luma codes ({worst[0]}, epsilon {worst[1]})")
    print(f"mean absolute base error over all frames: {np.mean([row[3] for row in rows]):.3f} "
          "linear luma codes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
