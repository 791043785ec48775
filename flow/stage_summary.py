"""Timing, clock skew, insertion delay, SLVT share and utilization of a stage, from its reports.

Reads STAGE_timing_MODE_CORNER.txt for every mode at both corners, STAGE_timing_func_tt.txt
and STAGE_area.txt. A missing report, a missing or unreadable figure, and a skew, clock slew,
SLVT share or utilization outside its target fail. Setup and hold are printed for reading;
they are not judged here.
"""

import argparse
import math
import pathlib
import sys

from gate import UTILIZATION_PCT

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
SLVT_KEYS = ("cells", "slvt_pct")
AREA_KEYS = ("cell_area_um2", "macro_area_um2", "core_area_um2", "utilization_pct")
SKEW_LIMIT_PS = 80.0
# clock-pin slew at typical: sign-off's limit for ASAP7 ('signoff help timing', clocks)
CLOCK_SLEW_CORNER = "tt"
CLOCK_SLEW_LIMIT_PS = 60.0
SLEW_KEYS = ("clock_sinks", "clock_slew_max_ps")
SLVT_LIMIT_PCT = 32.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) >= 2:
            figures[parts[0]] = " ".join(parts[1:])
    return figures


def read_numbers(path, figures, keys, problems):
    # nan and inf parse as floats but compare false with every limit, so they count as unreadable
    values = {}
    for key in keys:
        if key not in figures:
            problems.append(f"missing: {path.name} lacks {key}")
            continue
        try:
            value = float(figures[key])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            problems.append(f"unreadable: {path.name} gives {key} as '{figures[key]}'")
            continue
        values[key] = value
    return values


def utilization_pct(area, path, problems):
    # standard cells and macros over the core, as the starting utilization counts them. fill
    # takes every free site of the routed block and is no part of it; a report that counts
    # fill reads far above the range and fails
    if area["core_area_um2"] <= 0:
        problems.append(f"unreadable: {path.name} gives a core area of {area['core_area_um2']} um2")
        return None
    value = 100.0 * (area["cell_area_um2"] + area["macro_area_um2"]) / area["core_area_um2"]

    # the printed figure is rounded to 0.1 points
    if abs(value - area["utilization_pct"]) > 0.1:
        problems.append(f"unreadable: {path.name} gives utilization_pct {area['utilization_pct']:.1f}, "
                        f"its areas give {value:.1f}")
        return None
    return area["utilization_pct"]


def cell(values, key, width, digits=1):
    if key not in values:
        return f"{'-':>{width}}"
    return f"{values[key]:{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)

    problems = []
    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = reports / f"{args.stage}_timing_{mode}_{corner}.txt"
            if not path.is_file():
                problems.append(f"missing: {path.name} does not exist")
                continue
            figures = read_numbers(path, read_figures(path), TIMING_KEYS, problems)
            if len(figures) < len(TIMING_KEYS):
                continue
            rows.append((mode, corner, figures))
            skew = max(figures["skew_late_ps"], figures["skew_early_ps"])
            if skew > SKEW_LIMIT_PS:
                failures.append(f"over target: skew {skew:.1f} ps in {mode} at {corner} is over {SKEW_LIMIT_PS:.0f} ps")

    # clock slew at typical, in the functional mode
    slew_path = reports / f"{args.stage}_timing_func_{CLOCK_SLEW_CORNER}.txt"
    slew = {}
    slew_pin = "-"
    if slew_path.is_file():
        figures = read_figures(slew_path)
        slew = read_numbers(slew_path, figures, SLEW_KEYS, problems)
        slew_pin = figures.get("clock_slew_max_pin", "-")
        if "clock_slew_max_ps" in slew and slew["clock_slew_max_ps"] > CLOCK_SLEW_LIMIT_PS:
            failures.append(f"over target: clock slew {slew['clock_slew_max_ps']:.1f} ps at {slew_pin} at "
                            f"{CLOCK_SLEW_CORNER} is over {CLOCK_SLEW_LIMIT_PS:.0f} ps")
    else:
        problems.append(f"missing: {slew_path.name} does not exist")

    area_path = reports / f"{args.stage}_area.txt"
    slvt = {}
    area = {}
    utilization = None
    if area_path.is_file():
        figures = read_figures(area_path)
        slvt = read_numbers(area_path, figures, SLVT_KEYS, problems)
        if len(slvt) == len(SLVT_KEYS) and slvt["slvt_pct"] > SLVT_LIMIT_PCT:
            failures.append(f"over target: SLVT share {slvt['slvt_pct']:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")

        # the requirements (Floorplan and rules) give only the 53% starting utilization, fixed
        # with the outline at RTL freeze. later stages add tree, hold and repair cells into that
        # outline, so the placed and routed block is held to the floorplan gate's range
        area = read_numbers(area_path, figures, AREA_KEYS, problems)
        if len(area) == len(AREA_KEYS):
            utilization = utilization_pct(area, area_path, problems)
        low, high = UTILIZATION_PCT
        if utilization is not None and not low <= utilization <= high:
            failures.append(f"outside target: utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")
    else:
        problems.append(f"missing: {area_path.name} does not exist")

    print(f"stage {args.stage}")
    print(f"{'mode':8} {'corner':6} {'WNS ps':>8} {'TNS ps':>10} {'hold ps':>8} {'hold TNS':>10} "
          f"{'sinks':>6} {'ins mean':>9} {'ins min':>8} {'ins max':>8} {'skew ps':>8}")
    for mode, corner, figures in rows:
        skew = max(figures["skew_late_ps"], figures["skew_early_ps"])
        print(f"{mode:8} {corner:6} {figures['worst_setup_slack_ps']:8.1f} "
              f"{figures['total_negative_setup_slack_ps']:10.1f} {figures['worst_hold_slack_ps']:8.1f} "
              f"{figures['total_negative_hold_slack_ps']:10.1f} {int(figures['clock_sinks']):6d} "
              f"{figures['insertion_delay_mean_ps']:9.1f} {figures['insertion_delay_min_ps']:8.1f} "
              f"{figures['insertion_delay_max_ps']:8.1f} {skew:8.1f}")

    print()
    print(f"clock slew at {CLOCK_SLEW_CORNER}: {cell(slew, 'clock_slew_max_ps', 1)} ps at {slew_pin} "
          f"(limit {CLOCK_SLEW_LIMIT_PS:.0f} ps)")
    print()
    print(f"{'cells':>8} {'SLVT %':>7} {'cell um2':>10} {'macro um2':>10} {'core um2':>10} {'utilization %':>14}")
    utilization_text = "-" if utilization is None else f"{utilization:.1f}"
    print(f"{cell(slvt, 'cells', 8, 0)} {cell(slvt, 'slvt_pct', 7)} {cell(area, 'cell_area_um2', 10)} "
          f"{cell(area, 'macro_area_um2', 10)} {cell(area, 'core_area_um2', 10)} {utilization_text:>14}")

    for line in problems + failures:
        print(line)
    # the verdict judges skew, clock slew, the SLVT share and utilization only. the table's setup and hold
    # are shown, not judged here: sign-off's slack check judges them at every corner
    verdict = "FAIL" if problems or failures else "PASS"
    print(f"{args.stage} summary of skew, clock slew, SLVT share and utilization (timing shown, not judged): {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
