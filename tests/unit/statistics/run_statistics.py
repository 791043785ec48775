#!/usr/bin/env python3
"""Unit test of highlight segmentation and the calculator against the model.

Runs the divider and SRAM wrapper benches, then writes a stimulus file per REGION_COLS from
model/catnip/pixel.py (segment and calculate), runs statistics_tb.sv on it and fails unless
every bench reports PASS. --bad corrupts one expected gain to show that the check fails.
"""

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from catnip import pixel, tables  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build")) / "rtl-stat"
RTL = ["catnip_tables_pkg.sv", "catnip_clock_gate.sv", "catnip_delay.sv", "catnip_sram_256x64.sv",
       "catnip_sequential_divider.sv", "catnip_sequential_multiplier.sv",
       "catnip_highlight_seg.sv", "catnip_calculator.sv"]
MODELS = ["ICGx1_ASAP7_75t_L.sv", "fakeram_256x64.sv"]
LINE_GAP = 32
IDENTITY_KNOTS = [2048 * k for k in range(9)]


class Stimulus:
    def __init__(self, region_cols):
        self.region_cols = region_cols
        self.regions = 8 * region_cols
        self.lines = []
        self.width = 3840
        self.height = 2160
        self.threshold = 12288

    def add(self, *items):
        self.lines.append(" ".join(str(item) for item in items))

    def geometry(self, width, height, threshold):
        self.width, self.height, self.threshold = width, height, threshold
        region_width = (width * tables.region_scale(self.region_cols)) >> 16
        self.add("geometry", width, height, region_width, height >> 3, threshold)
        return region_width

    def frame(self, base, reset_at=-1):
        self.add("frame", LINE_GAP, reset_at)
        for row in base:
            self.add(*[int(value) for value in row])

    def words(self, words):
        self.add("words", len(words))
        for triple in words:
            self.add(*[f"{word:016x}" for word in triple])

    def load(self, words):
        self.add("load", len(words))
        for triple in words:
            self.add(*[f"{word:016x}" for word in triple])

    def tables(self, knots, gains):
        self.add("tables", *knots)
        self.add(*[int(gain) for gain in np.asarray(gains).ravel()])

    def identity(self):
        self.tables(IDENTITY_KNOTS, [256] * self.regions)

    # one frame through segmentation and the calculator, then its tables at the next start
    def full_frame(self, base):
        statistics = pixel.segment(base, self.threshold, self.region_cols)
        result, _ = pixel.calculate(statistics)
        self.add("start")
        self.frame(base)
        self.add("idle", 20)
        self.words(statistics.words)
        self.add("calc", -1)
        self.add("closed")
        self.add("start")
        self.tables(result.knots, result.gains)


def frames(rng, height, width):
    """Named base-layer frames of one size."""
    letterbox = np.zeros((height, width), dtype=np.int64)
    band = height // 4
    letterbox[band:height - band] = rng.integers(4000, 16384, (height - 2 * band, width))
    split = np.zeros((height, width), dtype=np.int64)
    split[:, :width // 2] = rng.integers(14000, 16384, (height, width // 2))
    split[:, width // 2:] = rng.integers(0, 6000, (height, width - width // 2))
    return {
        "random": (rng.integers(0, 16384, (height, width)), 9000),
        "uniform_top_bin": (np.full((height, width), 15000), 12288),
        "uniform_bottom_bin": (np.full((height, width), 100), 12288),
        "letterbox": (letterbox, 12288),
        "all_highlight": (rng.integers(0, 16384, (height, width)), 0),
        "no_highlight": (rng.integers(0, 16383, (height, width)), 16383),
        "split": (split, 12288),
        "bright": (rng.integers(15000, 16384, (height, width)), 15500),
    }


def consistent_records(rng, stimulus, width, height):
    """Random records of a full-size frame that a real frame could produce."""
    region_cols = stimulus.region_cols
    pixels = pixel.region_pixels(width, height, region_cols)
    shape = (8, region_cols)
    bins = np.zeros(shape + (8,), dtype=np.int64)
    count = np.zeros(shape, dtype=np.int64)
    total = np.zeros(shape, dtype=np.int64)
    peak = np.zeros(shape, dtype=np.int64)
    threshold = stimulus.threshold
    for i in range(8):
        for j in range(region_cols):
            n = int(pixels[i, j])
            cuts = np.sort(rng.integers(0, n + 1, 7))
            parts = np.diff(np.concatenate([[0], cuts, [n]]))
            bins[i, j] = parts
            kind = rng.integers(0, 4)
            if kind == 0:
                count[i, j] = 0
            elif kind == 1:
                count[i, j] = n
            else:
                count[i, j] = rng.integers(1, n + 1)
            low = int(count[i, j]) * threshold
            high = int(count[i, j]) * 16383
            total[i, j] = rng.integers(low, high + 1) if high > low else low
            peak[i, j] = rng.integers(max(threshold, 1) if count[i, j] else 0, 16384)
    statistics = pixel.Statistics(bins, count, total, peak, pixels, region_cols,
                                  width, height, threshold)
    statistics.words = pixel.statistics_words(statistics)
    return statistics


def build_stimulus(region_cols, seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(region_cols)
    regions = 8 * region_cols
    # power-up contents are cleared within 258 cycles after the reset: 256 writes and the write latency
    stimulus.add("idle", 258)
    stimulus.add("cleared", 0, 3)
    stimulus.identity()

    # widths that leave a remainder in the last region column and row
    width = 8 * region_cols + 4 + 2 * (region_cols % 5)
    height = 8 * 2 + 7
    region_width = stimulus.geometry(width, height, 12288)
    for name, (base, threshold) in frames(rng, height, width).items():
        stimulus.add("#", name)
        stimulus.geometry(width, height, threshold)
        stimulus.full_frame(base)

    # minimum region width
    stimulus.geometry(8 * region_cols, 16, 8192)
    stimulus.full_frame(rng.integers(0, 16384, (16, 8 * region_cols)))

    # region rows one line high, the last one two
    stimulus.geometry(8 * region_cols + 2, 9, 8192)
    stimulus.full_frame(rng.integers(0, 16384, (9, 8 * region_cols + 2)))

    # regions large enough to carry into the top sum field
    width = 16 * region_cols + 10
    stimulus.geometry(width, 64, 12000)
    stimulus.full_frame(rng.integers(12000, 16384, (64, width)))

    # reset while a segment is flushed: both sets are cleared and the tables return to identity
    width = 8 * region_cols + 6
    region_width = stimulus.geometry(width, 16, 8192)
    base = rng.integers(0, 16384, (16, width))
    stimulus.add("start")
    stimulus.frame(base, reset_at=width + region_width + 5)
    stimulus.add("idle", 260)
    stimulus.add("cleared", 0, 3)
    stimulus.identity()
    stimulus.add("start")
    stimulus.identity()
    stimulus.full_frame(base)

    # reset in the middle of the calculator pass
    base = rng.integers(0, 16384, (16, width))
    statistics = pixel.segment(base, 8192, region_cols)
    stimulus.add("start")
    stimulus.frame(base)
    stimulus.add("idle", 20)
    stimulus.words(statistics.words)
    stimulus.add("calc", 24 * regions)
    stimulus.add("idle", 260)
    stimulus.add("cleared", 0, 3)
    stimulus.identity()
    stimulus.add("start")
    stimulus.identity()
    stimulus.full_frame(base)

    # start of frame in the first cycle after a reset
    stimulus.add("reset", 3)
    stimulus.add("start")
    stimulus.identity()
    stimulus.add("idle", 258)
    stimulus.add("cleared", 0, 3)

    # full-size records loaded into the set: wide fields and bin 7 from the full frame
    for width, height, threshold in ((4094, 4095, 12288), (3840, 2160, 0), (8 * region_cols, 8, 16383)):
        stimulus.geometry(width, height, threshold)
        statistics = consistent_records(rng, stimulus, width, height)
        result, _ = pixel.calculate(statistics)
        stimulus.add("start")
        stimulus.load(statistics.words)
        stimulus.add("calc", -1)
        stimulus.add("closed")
        stimulus.add("start")
        stimulus.tables(result.knots, result.gains)
    return stimulus


def corrupt(stimulus):
    # flip one expected gain so the check is seen to fail
    for index in range(len(stimulus.lines) - 1, -1, -1):
        if stimulus.lines[index].startswith("tables"):
            gains = stimulus.lines[index + 1].split()
            gains[0] = str(int(gains[0]) ^ 1)
            stimulus.lines[index + 1] = " ".join(gains)
            return


def run(region_cols, simulator, seed, bad):
    build = BUILD / f"cols{region_cols}"
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build_stimulus(region_cols, seed)
    if bad:
        corrupt(stimulus)
    path = build / "stimulus.txt"
    path.write_text("\n".join(line for line in stimulus.lines if not line.startswith("#")) + "\n")
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(ROOT / "sim" / "models" / name) for name in MODELS]
    sources.append(str(HERE / "statistics_tb.sv"))
    if simulator == "icarus":
        binary = build / "statistics.vvp"
        subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "statistics_tb",
                        f"-Pstatistics_tb.REGION_COLS={region_cols}", *sources], check=True)
        command = ["vvp", "-n", str(binary), f"+stimulus={path}"]
    else:
        subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2",
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                        "--top-module", "statistics_tb",
                        f"-GREGION_COLS={region_cols}", "-Mdir", str(build / "verilator"),
                        "-o", "statistics", *sources], check=True, stdout=subprocess.DEVNULL)
        # random power-up values in every register and memory (DR-3)
        command = [str(build / "verilator" / "statistics"), f"+stimulus={path}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    report = [line for line in output.splitlines()
              if line.startswith(("PASS", "FAIL", "calculator")) or "ssert" in line]
    print("\n".join(report[-25:]))
    return result.returncode == 0 and any(line.startswith("PASS") for line in report) \
        and not any(line.startswith("FAIL") or "ssert" in line for line in report)


def run_small(name, sources):
    # self-checking benches of the divider and the SRAM wrapper
    build = BUILD / name
    build.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", f"{name}_tb", "-Mdir", str(build), "-o", name,
                    *[str(source) for source in sources], str(HERE / f"{name}_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=120)
    report = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print("\n".join(report))
    return result.returncode == 0 and report == [line for line in report if line.startswith("PASS")] \
        and len(report) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--region-cols", type=int, nargs="+", default=[12, 16, 20])
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="corrupt one expected value")
    arguments = parser.parse_args()
    passed = all([run_small("divider", [ROOT / "rtl" / "catnip_sequential_divider.sv"]),
                  run_small("sram", [ROOT / "rtl" / "catnip_delay.sv", ROOT / "rtl" / "catnip_sram_256x64.sv",
                                     ROOT / "sim" / "models" / "fakeram_256x64.sv"])]
                 + [run(cols, arguments.simulator, arguments.seed, arguments.bad)
                    for cols in arguments.region_cols])
    print("statistics unit test:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
