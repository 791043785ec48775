"""Timing, clock skew, insertion delay and SLVT share of a stage, from its reports.

Reads STAGE_timing_MODE_CORNER.txt for every mode at both corners and STAGE_area.txt.
A missing report or figure fails, as does a skew or an SLVT share over its target.
"""

import argparse
import pathlib
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")
TIMING_KEYS = (
    "worst_setup_slack_ps",
    "total_negative_setup_slack_ps",
    "worst_hold_slack_ps",
    "total_negative_hold_slack_ps",
    "clock_sinks",
    "macro_sinks",
    "insertion_delay_mean_ps",
    "insertion_delay_min_ps",
    "insertion_delay_max_ps",
    "skew_late_ps",
    "skew_early_ps",
)
SKEW_LIMIT_PS = 80.0
SLVT_LIMIT_PCT = 32.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) >= 2:
            figures[parts[0]] = " ".join(parts[1:])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)

    missing = []
    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = reports / f"{args.stage}_timing_{mode}_{corner}.txt"
            if not path.is_file():
                missing.append(f"{path.name} does not exist")
                continue
            figures = read_figures(path)
            absent = [key for key in TIMING_KEYS if key not in figures]
            if absent:
                missing.append(f"{path.name} lacks {', '.join(absent)}")
                continue
            rows.append((mode, corner, figures))
            skew = max(float(figures["skew_late_ps"]), float(figures["skew_early_ps"]))
            if skew > SKEW_LIMIT_PS:
                failures.append(f"skew {skew:.1f} ps in {mode} at {corner} is over {SKEW_LIMIT_PS:.0f} ps")

    area_path = reports / f"{args.stage}_area.txt"
    slvt = None
    if area_path.is_file():
        area = read_figures(area_path)
        if "slvt_pct" in area and "cells" in area:
            slvt = float(area["slvt_pct"])
            if slvt > SLVT_LIMIT_PCT:
                failures.append(f"SLVT share {slvt:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        else:
            missing.append(f"{area_path.name} lacks slvt_pct or cells")
    else:
        missing.append(f"{area_path.name} does not exist")

    print(f"stage {args.stage}")
    print(f"{'mode':8} {'corner':6} {'WNS ps':>8} {'TNS ps':>10} {'hold ps':>8} {'hold TNS':>10} "
          f"{'sinks':>6} {'ins mean':>9} {'ins min':>8} {'ins max':>8} {'skew ps':>8}")
    for mode, corner, figures in rows:
        skew = max(float(figures["skew_late_ps"]), float(figures["skew_early_ps"]))
        print(f"{mode:8} {corner:6} {float(figures['worst_setup_slack_ps']):8.1f} "
              f"{float(figures['total_negative_setup_slack_ps']):10.1f} {float(figures['worst_hold_slack_ps']):8.1f} "
              f"{float(figures['total_negative_hold_slack_ps']):10.1f} {figures['clock_sinks']:>6} "
              f"{float(figures['insertion_delay_mean_ps']):9.1f} {float(figures['insertion_delay_min_ps']):8.1f} "
              f"{float(figures['insertion_delay_max_ps']):8.1f} {skew:8.1f}")
    if slvt is not None:
        print(f"slvt_pct {slvt:.1f}")
    for line in missing:
        print(f"missing: {line}")
    for line in failures:
        print(f"over target: {line}")
    verdict = "FAIL" if missing or failures else "PASS"
    print(f"{args.stage} summary: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
