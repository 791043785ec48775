#!/usr/bin/env python3
"""Four-state reset check: Icarus runs the RTL from unknown registers and memories.

    python3 tests/fourstate/run.py                   passes when no output is unknown after reset
    python3 tests/fourstate/run.py --unknown-chroma  makes the chroma of every pixel unknown: must fail

The run plays tests/cases/fourstate/ (a frame-size packet, a small frame and its
acknowledges, written by tests/gen_cases.py), with s_axis_tdata unknown in every cycle
without TVALID. From the third edge of the reset on, every output port and every control
signal between the units (valid, start and end of line, frame start, calculator start,
acknowledge, statistics access: the plan's unit interfaces) must be known in every cycle.
Cycles unlike the model are counted and printed, but the testbench judges them, not this
check. It exits with 1 when the check fails or cannot run.
"""

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "bench", "fourstate")


def rtl_files():
    # the design's own list once it exists, else every RTL file with the package first
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = json.load(handle)["files"]
    except (OSError, KeyError, ValueError):
        files = sorted(glob.glob("rtl/*.sv"), key=lambda name: not name.endswith("_pkg.sv"))
    return files + sorted(glob.glob("sim/models/*.sv"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unknown-chroma", action="store_true", help="unknown pixel chroma (a bad input)")
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    image = os.path.join(BUILD, "fourstate.vvp")
    # concurrent assertions in the rtl are beyond Icarus, so only its supported ones are kept
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "fourstate_tb", "-o", image,
                       "tests/fourstate/fourstate_tb.sv"] + rtl_files()
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FOURSTATE FAIL: Icarus cannot compile the RTL")
        return 1
    simulate = ["vvp", "-n", image] + (["+unknown_chroma"] if arguments.unknown_chroma else [])
    try:
        result = subprocess.run(simulate, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print("FOURSTATE FAIL: time-out")
        return 1
    lines = result.stdout.strip().splitlines()
    print("\n".join(lines[-16:]))
    return 0 if lines and "FOURSTATE PASS" in lines[-2:] else 1


if __name__ == "__main__":
    sys.exit(main())
