#!/usr/bin/env python3
"""Unit test of catnip_array_divider: random divisions whose quotient fits, at three sizes."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "rtl-gf")) / "divider"

# the guided filter's coefficient a, and two sizes of the kind the luma ratio needs
SIZES = [(36, 28, 8), (18, 10, 13), (24, 12, 12)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected quotient, to see the check fail")
    arguments = parser.parse_args()
    failures = 0
    BUILD.mkdir(parents=True, exist_ok=True)
    for dividend, divisor, quotient in SIZES:
        folder = BUILD / ("obj_%d_%d_%d" % (dividend, divisor, quotient))
        subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "divider_tb",
                        "-GDIVIDEND_WIDTH=%d" % dividend, "-GDIVISOR_WIDTH=%d" % divisor,
                        "-GQUOTIENT_WIDTH=%d" % quotient, "--Mdir", str(folder), "-o", "divider_tb",
                        str(ROOT / "rtl/catnip_delay.sv"), str(ROOT / "rtl/catnip_array_divider.sv"),
                        str(ROOT / "tests/unit/guided_filter/divider_tb.sv")],
                       check=True, stdout=subprocess.DEVNULL)
        command = [str(folder / "divider_tb"), "+verilator+seed+%d" % (dividend + 1)]
        if arguments.corrupt:
            command.append("+corrupt")
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.split("\n") if line.startswith(("divider", "DIVIDER"))]
        print("\n".join(lines[-3:]))
        if result.returncode != 0 or "DIVIDER PASS" not in lines:
            failures += 1
    print("ARRAY DIVIDER %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
