import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "stage_summary.py"
MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")

# figures of cts_area.txt after the first clock tree
AREA = {
    "die_um": "347.004 235.440",
    "core_um": "2.160 2.160 344.844 233.280",
    "cells": "52641",
    "taps": "9183",
    "slvt_pct": "7.3",
    "cell_area_um2": "8931.3",
    "macro_area_um2": "33291.8",
    "core_area_um2": "79201.1",
    "utilization_pct": "53.3",
}

TIMING = {
    "worst_setup_slack_ps": "27.1",
    "total_negative_setup_slack_ps": "0.0",
    "worst_hold_slack_ps": "7.0",
    "total_negative_hold_slack_ps": "0.0",
    "clock_sinks": "12134",
    "insertion_delay_mean_ps": "478.9",
    "insertion_delay_min_ps": "440.1",
    "insertion_delay_max_ps": "512.0",
    "skew_late_ps": "71.9",
    "skew_early_ps": "64.2",
    "earliest_sink": "u_calculator.product[26]$_SDFFE_PP0P_/CLK",
    "macro_sinks": "13",
    "macro_insertion_min_ps": "443.4",
    "macro_insertion_max_ps": "512.0",
    "clock_slew_max_ps": "41.7",
    "clock_slew_max_pin": "u_calculator.product[26]$_SDFFE_PP0P_/CLK",
}


def write_report(path, figures, header=None):
    lines = [f"{key} {value}" for key, value in figures.items()]
    if header:
        lines.insert(0, header)
    path.write_text("\n".join(lines) + "\n")


def timing_path(reports, mode="func", corner="ss"):
    return reports / f"cts_timing_{mode}_{corner}.txt"


def area_path(reports):
    return reports / "cts_area.txt"


@pytest.fixture
def reports(tmp_path):
    for mode in MODES:
        for corner in CORNERS:
            write_report(timing_path(tmp_path, mode, corner), TIMING, f"mode {mode} corner {corner}")
    write_report(timing_path(tmp_path, "func", "tt"), TIMING, "mode func corner tt")
    write_report(area_path(tmp_path), AREA)
    return tmp_path


def edit(path, key, value=None):
    # value None drops the figure
    lines = []
    for line in path.read_text().splitlines():
        if line.split()[:1] == [key]:
            if value is None:
                continue
            line = f"{key} {value}"
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def summary(reports):
    result = subprocess.run([sys.executable, str(SCRIPT), "--stage", "cts", "--reports", str(reports)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def assert_fails(reports, message):
    code, out, err = summary(reports)
    assert code == 1
    assert "Traceback" not in err
    assert out.splitlines()[-1] == "cts summary of skew, clock slew, SLVT share and utilization (timing shown, not judged): FAIL"
    assert message in out


def test_clean_set_passes(reports):
    code, out, err = summary(reports)
    assert code == 0, out + err
    assert out.splitlines()[-1] == "cts summary of skew, clock slew, SLVT share and utilization (timing shown, not judged): PASS"
    lines = out.splitlines()
    header = next(line for line in lines if "utilization %" in line)
    values = lines[lines.index(header) + 1].split()
    assert values[-1] == "53.3"


def set_cell_area(reports, cell_area):
    # utilization_pct as report_area prints it
    utilization = 100 * (float(cell_area) + float(AREA["macro_area_um2"])) / float(AREA["core_area_um2"])
    edit(area_path(reports), "cell_area_um2", cell_area)
    edit(area_path(reports), "utilization_pct", f"{utilization:.1f}")


def test_limits_themselves_pass(reports):
    for mode in MODES:
        for corner in CORNERS:
            edit(timing_path(reports, mode, corner), "skew_late_ps", "80.0")
    edit(area_path(reports), "slvt_pct", "32.0")
    edit(timing_path(reports, "func", "tt"), "clock_slew_max_ps", "60.0")
    # 50.0% of the core
    set_cell_area(reports, "6308.8")
    code, out, err = summary(reports)
    assert code == 0, out + err


@pytest.mark.parametrize("key", ["skew_late_ps", "skew_early_ps"])
def test_skew_over_80_ps_fails(reports, key):
    edit(timing_path(reports, "shift", "ff"), key, "80.1")
    assert_fails(reports, "skew 80.1 ps in shift at ff is over 80 ps")


def test_slvt_share_over_32_pct_fails(reports):
    edit(area_path(reports), "slvt_pct", "32.1")
    assert_fails(reports, "SLVT share 32.1% is over 32%")


@pytest.mark.parametrize("cell_area, shown", [("6000.0", "49.6"), ("23000.0", "71.1")])
def test_utilization_out_of_range_fails(reports, cell_area, shown):
    set_cell_area(reports, cell_area)
    assert_fails(reports, f"utilization {shown}% is outside 50 to 70%")


def test_report_counting_fill_fails(reports):
    # a routed block whose fill is counted as cells: 31,069 um2 of fill on 53.3%
    set_cell_area(reports, "40000.0")
    assert_fails(reports, "utilization 92.5% is outside 50 to 70%")


def test_utilization_disagreeing_with_its_areas_fails(reports):
    edit(area_path(reports), "utilization_pct", "53.5")
    assert_fails(reports, "unreadable: cts_area.txt gives utilization_pct 53.5, its areas give 53.3")


@pytest.mark.parametrize("name", ["cts_timing_capture_ff.txt", "cts_area.txt"])
def test_missing_report_fails(reports, name):
    (reports / name).unlink()
    assert_fails(reports, f"missing: {name} does not exist")


@pytest.mark.parametrize("name, key", [
    ("cts_timing_func_ss.txt", "skew_late_ps"),
    ("cts_timing_func_ff.txt", "worst_hold_slack_ps"),
    ("cts_area.txt", "slvt_pct"),
    ("cts_area.txt", "cell_area_um2"),
    ("cts_area.txt", "macro_area_um2"),
    ("cts_area.txt", "core_area_um2"),
    ("cts_area.txt", "utilization_pct"),
])
def test_missing_figure_fails(reports, name, key):
    edit(reports / name, key)
    assert_fails(reports, f"missing: {name} lacks {key}")


@pytest.mark.parametrize("name, key, value", [
    ("cts_timing_func_ss.txt", "skew_late_ps", "n/a"),
    ("cts_timing_capture_ss.txt", "skew_early_ps", "nan"),
    ("cts_timing_shift_ss.txt", "worst_setup_slack_ps", "-inf"),
    ("cts_area.txt", "slvt_pct", "7.3%"),
    ("cts_area.txt", "cell_area_um2", "8,931.3"),
    ("cts_area.txt", "utilization_pct", "nan"),
])
def test_unparsable_figure_fails(reports, name, key, value):
    edit(reports / name, key, value)
    assert_fails(reports, f"unreadable: {name} gives {key} as '{value}'")


def test_empty_core_fails(reports):
    edit(area_path(reports), "core_area_um2", "0.0")
    assert_fails(reports, "unreadable: cts_area.txt gives a core area of 0.0 um2")


def test_clock_slew_over_60_ps_at_typical_fails(reports):
    edit(timing_path(reports, "func", "tt"), "clock_slew_max_ps", "91.1")
    assert_fails(reports, "clock slew 91.1 ps at u_calculator.product[26]$_SDFFE_PP0P_/CLK at tt is over 60 ps")


def test_clock_slew_at_slow_corner_is_not_judged(reports):
    edit(timing_path(reports, "func", "ss"), "clock_slew_max_ps", "91.1")
    code, out, err = summary(reports)
    assert code == 0, out + err


def test_missing_typical_report_fails(reports):
    timing_path(reports, "func", "tt").unlink()
    assert_fails(reports, "missing: cts_timing_func_tt.txt does not exist")


def test_missing_clock_slew_fails(reports):
    edit(timing_path(reports, "func", "tt"), "clock_slew_max_ps")
    assert_fails(reports, "missing: cts_timing_func_tt.txt lacks clock_slew_max_ps")
