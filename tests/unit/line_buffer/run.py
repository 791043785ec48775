#!/usr/bin/env python3
"""Unit test of catnip_line_buffer: rows n-4..n of every column, from random memory contents."""

import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "rtl-gf")) / "line_buffer"
LATENCY = 6
WIDTH = 24
BANKS = 5
SOURCES = ["rtl/catnip_delay.sv", "rtl/catnip_sram_2048x39.sv", "rtl/catnip_line_buffer.sv",
           "sim/models/fakeram7_2048x39.sv", "tests/unit/line_buffer/line_buffer_tb.sv"]


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "line_buffer_tb", "-GWIDTH=%d" % WIDTH, "-GBANKS=%d" % BANKS,
               "--Mdir", str(BUILD / "obj_dir"), "-o", "line_buffer_tb"]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj_dir" / "line_buffer_tb"


def stimulus(seed):
    """Cycles of (rst, valid, row, col, sol, eol, data), with a reset in the middle of a line."""
    rng = random.Random(seed)
    cycles = [(1, 0, 0, 0, 0, 0, 0)] * 4
    widths = [16, 10, 6, 2, 34, 34, 34, 34, 34, 34, 4094, 4094, 4094, 4094, 4094, 30, 30,
              30, 30, 30, 30, 30]
    reset_line = 17
    row = 0
    for index, width in enumerate(widths):
        for col in range(width):
            if index == reset_line and col == width // 2:
                cycles.append((1, 0, 0, 0, 0, 0, 0))
                cycles.append((1, 0, 0, 0, 0, 0, 0))
                break
            cycles.append((0, 1, row, col, int(col == 0), int(col == width - 1),
                           rng.getrandbits(WIDTH)))
        for _ in range(32 + rng.randrange(8)):
            cycles.append((0, 0, 0, 0, 0, 0, rng.getrandbits(WIDTH)))
        row += 1
    return cycles


def expected(cycles):
    """Outputs by cycle stamp; None marks a row whose content the test does not know."""
    history = {}
    outputs = {}
    resets = [stamp for stamp, cycle in enumerate(cycles) if cycle[0]]
    line = []

    def close_line(pixels, broken):
        for col, data in pixels:
            if broken:
                history[col] = [None] * 4
            else:
                history[col] = (history.get(col, [None] * 4) + [data])[-4:]

    for stamp, (rst, valid, row, col, sol, eol, data) in enumerate(cycles):
        if rst and line:
            close_line(line, True)
            line = []
        if not valid:
            continue
        lost = any(stamp <= reset <= stamp + LATENCY - 1 for reset in resets)
        stored = history.get(col, [None] * 4)
        if not lost:
            outputs[stamp + 1 + LATENCY] = (row, col, sol, eol, stored + [data])
        line.append((col, data))
        if eol:
            close_line(line, False)
            line = []
    return outputs


def check(response_path, outputs):
    errors = []
    seen = set()
    for text in response_path.read_text().split("\n"):
        if not text.strip():
            continue
        stamp, row, col, sol, eol, rows = text.split()
        stamp = int(stamp)
        got_rows = int(rows, 16)
        if stamp not in outputs:
            errors.append("cycle %d: unexpected output" % stamp)
            continue
        seen.add(stamp)
        want_row, want_col, want_sol, want_eol, want_rows = outputs[stamp]
        if (int(row), int(col), int(sol), int(eol)) != (want_row, want_col, want_sol, want_eol):
            errors.append("cycle %d: position %s %s %s %s, expected %d %d %d %d"
                          % (stamp, row, col, sol, eol, want_row, want_col, want_sol, want_eol))
        for k, value in enumerate(want_rows):
            got = (got_rows >> (WIDTH * k)) & ((1 << WIDTH) - 1)
            if value is not None and got != value:
                errors.append("cycle %d: row %d col %d tap %d = %x, expected %x"
                              % (stamp, want_row, want_col, k, got, value))
    for stamp in sorted(set(outputs) - seen):
        errors.append("cycle %d: output missing" % stamp)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected value, to see the check fail")
    arguments = parser.parse_args()
    binary = build()
    cycles = stimulus(arguments.seed)
    stimulus_path = BUILD / "stimulus.txt"
    response_path = BUILD / "response.txt"
    stimulus_path.write_text("".join("%x %x %x %x %x %x %x\n" % cycle for cycle in cycles))
    outputs = expected(cycles)
    if arguments.corrupt:
        stamp = sorted(outputs)[len(outputs) // 2]
        row, col, sol, eol, rows = outputs[stamp]
        outputs[stamp] = (row, col, sol, eol, rows[:4] + [rows[4] ^ 1])
    known = sum(value is not None for output in outputs.values() for value in output[4])
    failures = 0
    # memories and registers start from random contents, then from all ones
    runs = [["+verilator+rand+reset+2", "+verilator+seed+%d" % (seed + 1)]
            for seed in (arguments.seed, arguments.seed + 1)] + [["+verilator+rand+reset+1"]]
    for start in runs:
        subprocess.run([str(binary), "+stimulus=%s" % stimulus_path, "+response=%s" % response_path]
                       + start, check=True, stdout=subprocess.DEVNULL)
        errors = check(response_path, outputs)
        for error in errors[:10]:
            print("line_buffer: " + error)
        failures += len(errors)
    print("line_buffer: %d outputs, %d known taps, %d errors" % (len(outputs), known, failures))
    print("LINE BUFFER %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
