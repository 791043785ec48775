#!/usr/bin/env python3
"""Builds the RTL at other region counts and plays the region-count frames against the model.

    python3 tests/region_cols/run.py                 REGION_COLS 12 and 20, each on its own cases
    python3 tests/region_cols/run.py --cases-of 20   every build on the cases made for 20 columns

The cases are tests/cases/region_cols_<N>/, written by tests/gen_cases.py from the model at
that region count. The script exits with 1 when a run fails or cannot run. To see it fail,
build at 12 on the cases of 20: "run.py --region-cols 12 --cases-of 20" must report mismatches.
"""

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "bench")


def rtl_files():
    # the design's own list once it exists, else every RTL file with the package first
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = json.load(handle)["files"]
    except (OSError, KeyError, ValueError):
        files = sorted(glob.glob("rtl/*.sv"), key=lambda name: not name.endswith("_pkg.sv"))
    return files + sorted(glob.glob("sim/models/*.sv"))


def run(region_cols, cases):
    folder = os.path.join(BUILD, "region_cols_%d" % region_cols)
    os.makedirs(folder, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "region_cols_tb", "-GREGION_COLS=%d" % region_cols, "-Mdir", folder,
             "-o", "region_cols_tb", "tests/region_cols/region_cols_tb.sv"] + rtl_files()
    result = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("REGION_COLS %d: build failed" % region_cols)
        return False
    simulate = [os.path.join(folder, "region_cols_tb"), "+cases=region_cols_%d" % cases]
    result = subprocess.run(simulate, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines[-16:]))
    return result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--region-cols", type=int, nargs="+", default=[12, 20])
    parser.add_argument("--cases-of", type=int, help="play the cases made for this region count")
    arguments = parser.parse_args()
    passed = True
    for region_cols in arguments.region_cols:
        cases = arguments.cases_of or region_cols
        passed &= run(region_cols, cases)
    print("REGION_COLS TEST %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
