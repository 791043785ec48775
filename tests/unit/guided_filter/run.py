#!/usr/bin/env python3
"""Unit test of catnip_guided_filter behind line buffer 1, bit-exact and cycle-exact against
the model's intermediate arrays (model/catnip/pixel.py, guided_filter)."""

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from catnip import pixel  # noqa: E402

BUILD = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "rtl-gf")) / "guided_filter"
SOURCES = ["rtl/catnip_delay.sv", "rtl/catnip_sram_2048x39.sv", "rtl/catnip_line_buffer.sv", "rtl/catnip_window_clamp.sv",
           "rtl/catnip_box5.sv", "rtl/catnip_moments.sv", "rtl/catnip_array_divider.sv",
           "rtl/catnip_coef_encode.sv", "rtl/catnip_coef_decode.sv", "rtl/catnip_guided_filter.sv",
           "sim/models/fakeram7_2048x39.sv", "tests/unit/guided_filter/guided_filter_tb.sv"]

# cycles from a slot at the line buffer input to the sampled output of the same column
BUFFER_LATENCY = 6
SUMS_DELAY = 1 + BUFFER_LATENCY + 11
CODE_DELAY = 1 + BUFFER_LATENCY + 31
BASE_DELAY = 1 + BUFFER_LATENCY + 53


def build_icarus():
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "guided_filter_tb.vvp"
    # icarus prints notes on constant part selects; they are shown only on failure
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "guided_filter_tb"]
                            + [str(ROOT / source) for source in SOURCES], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        result.check_returncode()
    return binary


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "guided_filter_tb",
               "--Mdir", str(BUILD / "obj_dir"), "-o", "guided_filter_tb"]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj_dir" / "guided_filter_tb"


def frames(rng, narrow):
    """(name, W, H, P, epsilon, luma, chroma, reset position or None); narrow leaves out the
    widest frame."""
    cases = []

    def add(name, width, height, epsilon, luma, reset=None, period=None):
        chroma = rng.integers(0, 1024, size=(height, width))
        cases.append((name, width, height, period or width + 32 + int(rng.integers(0, 16)), epsilon,
                      np.asarray(luma, dtype=np.int64), chroma, reset))

    add("random 30x8", 30, 8, 64, rng.integers(0, 16384, size=(8, 30)))
    add("random 18x9 epsilon 1", 18, 9, 1, rng.integers(0, 16384, size=(9, 18)))
    add("random 10x8 epsilon 65535", 10, 8, 65535, rng.integers(0, 16384, size=(8, 10)))
    add("zero 22x9", 22, 9, 64, np.zeros((9, 22)))
    add("max 26x8 epsilon 1", 26, 8, 1, np.full((8, 26), 16383))
    add("max 26x8 epsilon 65535", 26, 8, 65535, np.full((8, 26), 16383))
    ramp = (np.arange(34)[None, :] * 7 + np.arange(10)[:, None] * 3) % 600
    add("dark gradient 34x10", 34, 10, 16, ramp)
    blocks = np.where((np.arange(38)[None, :] // 5 + np.arange(11)[:, None] // 3) % 2, 15000, 300)
    add("edges 38x11", 38, 11, 256, blocks + rng.integers(0, 64, size=(11, 38)))
    add("random 6x8", 6, 8, 64, rng.integers(0, 16384, size=(8, 6)))
    # a line cut short reaches the filter as its last pixel repeated
    short = rng.integers(0, 16384, size=(12, 40))
    short[5, 21:] = short[5, 20]
    add("short line 40x12", 40, 12, 64, short)
    if not narrow:
        add("random 4094x8", 4094, 8, 100, rng.integers(0, 16384, size=(8, 4094)))
    add("reset mid-line 30x9", 30, 9, 64, rng.integers(0, 16384, size=(9, 30)), reset=(6, 12))
    add("random 30x9 after reset", 30, 9, 64, rng.integers(0, 16384, size=(9, 30)))
    add("random 14x8", 14, 8, 3000, rng.integers(0, 16384, size=(8, 14)))
    return cases


def stimulus(cases, rng):
    """Slot stream with phantom rows of noise; returns cycles and the slot cycle of (frame, n, c)."""
    cycles = [(1, 0, 0, 0, 0, 0, 0, 8, 64)] * 4
    slots = {}
    resets = {}
    height, epsilon = 8, 64
    for index, (_, width, frame_height, period, frame_epsilon, luma, chroma, reset) in enumerate(cases):
        height, epsilon = frame_height, frame_epsilon
        for n in range(frame_height + 4):
            for col in range(period):
                if reset == (n, col):
                    resets[index] = len(cycles)
                    cycles.extend([(1, 0, 0, 0, 0, 0, 0, height, epsilon)] * 3)
                    break
                if col < width:
                    if n < frame_height:
                        data = (int(chroma[n, col]) << 14) | int(luma[n, col])
                    else:
                        data = int(rng.integers(0, 1 << 24))
                    slots[(index, n, col)] = len(cycles)
                    cycles.append((0, 1, n, col, int(col == 0), int(col == width - 1), data,
                                   height, epsilon))
                else:
                    cycles.append((0, 0, 0, 0, 0, 0, 0, height, epsilon))
            if index in resets:
                break
        # drain row and margin before the next start of frame
        cycles.extend([(0, 0, 0, 0, 0, 0, 0, height, epsilon)] * (period + 100))
    return cycles, slots, resets


def expected(cases, slots, resets):
    base, sums, codes = {}, {}, {}
    for index, (name, width, height, _, epsilon, luma, chroma, _) in enumerate(cases):
        stages = pixel.guided_filter(luma, epsilon)
        limit = resets[index] + 1 if index in resets else None
        for r in range(height):
            for col in range(width):
                if (index, r + 4, col) not in slots:
                    continue
                stamp = slots[(index, r + 4, col)] + BASE_DELAY
                if limit is not None and stamp > limit:
                    continue
                base[stamp] = (name, r, col, int(col == 0), int(col == width - 1),
                               int(stages["base"][r, col]), int(stages["detail"][r, col]),
                               int(luma[r, col]), int(chroma[r, col]))
        if index in resets:
            continue
        for n in range(2, height + 2):
            for col in range(width):
                slot = slots[(index, n, col)]
                sums[slot + SUMS_DELAY] = (name, n, col, int(stages["S_I"][n - 2, col]),
                                           int(stages["S_q"][n - 2, col]),
                                           int(stages["S_qq"][n - 2, col]))
                codes[slot + CODE_DELAY] = (name, n, col,
                                            int(stages["coefficient_code"][n - 2, col]))
    return base, sums, codes


def check(response_path, base, sums, codes):
    errors = []
    seen = set()
    for text in response_path.read_text().split("\n"):
        fields = text.split()
        if not fields:
            continue
        if any(not value.lstrip("-").isdigit() for value in fields[1:]):
            errors.append("unknown value: %s" % text)
            continue
        kind, stamp, values = fields[0], int(fields[1]), [int(value) for value in fields[2:]]
        if kind == "B":
            if stamp not in base:
                errors.append("cycle %d: unexpected base output %s" % (stamp, values))
                continue
            seen.add(stamp)
            want = base[stamp]
            if tuple(values) != want[1:]:
                errors.append("%s: cycle %d: base output %s, expected %s"
                              % (want[0], stamp, values, list(want[1:])))
        elif kind == "S" and stamp in sums:
            want = sums[stamp]
            if tuple(values) != want[1:]:
                errors.append("%s: cycle %d: first box sums %s, expected %s"
                              % (want[0], stamp, values, list(want[1:])))
        elif kind == "C" and stamp in codes:
            want = codes[stamp]
            if tuple(values) != want[1:]:
                errors.append("%s: cycle %d: coefficient code %s, expected %s"
                              % (want[0], stamp, values, list(want[1:])))
    for stamp in sorted(set(base) - seen):
        errors.append("%s: cycle %d: base output missing, expected %s"
                      % (base[stamp][0], stamp, list(base[stamp][1:])))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected value, to see the check fail")
    parser.add_argument("--icarus", action="store_true",
                        help="four-state run: memories and registers start unknown")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    binary = build_icarus() if arguments.icarus else build()
    cases = frames(rng, arguments.icarus)
    cycles, slots, resets = stimulus(cases, rng)
    stimulus_path = BUILD / "stimulus.txt"
    response_path = BUILD / "response.txt"
    stimulus_path.write_text("".join("%x %x %x %x %x %x %x %x %x\n" % cycle for cycle in cycles))
    base, sums, codes = expected(cases, slots, resets)
    if arguments.corrupt:
        stamp = sorted(base)[len(base) // 2]
        want = list(base[stamp])
        want[5] ^= 1
        base[stamp] = tuple(want)
    failures = 0
    # memories and registers start from random contents, from all ones, or unknown in icarus
    runs = [["vvp", "-n", str(binary)]] if arguments.icarus else [
        [str(binary), "+verilator+rand+reset+2", "+verilator+seed+%d" % (seed + 1)]
        for seed in (arguments.seed, arguments.seed + 1)] + [[str(binary), "+verilator+rand+reset+1"]]
    for run in runs:
        subprocess.run(run + ["+stimulus=%s" % stimulus_path, "+response=%s" % response_path],
                       check=True, stdout=subprocess.DEVNULL)
        errors = check(response_path, base, sums, codes)
        for error in errors[:10]:
            print("guided_filter: " + error)
        failures += len(errors)
    print("guided_filter: %d frames, %d base pixels, %d sums, %d codes, %d errors"
          % (len(cases), len(base), len(sums), len(codes), failures))
    print("GUIDED FILTER %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
