"""Tests of flow/settle.py on the arrival report in tests/cases/settle, once as written and
once for each kind of bad input."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "settle.py"
CASE = ROOT / "tests" / "cases" / "settle" / "settle_arrivals_ss.txt"
MARGIN_PS = "120"
VERDICT = "settle time of test_mode and scan_en: "


def check(path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(path), "--margin-ps", MARGIN_PS],
                            capture_output=True, text=True, timeout=60)
    assert "Traceback" not in result.stderr
    return result.returncode, result.stdout


def edited(tmp_path, change):
    lines = CASE.read_text().splitlines()
    path = tmp_path / CASE.name
    path.write_text("\n".join(change(lines)) + "\n")
    return path


def arrival_line(lines, control, name):
    return next(index for index, line in enumerate(lines) if line.startswith(f"arrival {control} {name} "))


def assert_fails(path, message):
    code, out = check(path)
    assert code == 1, out
    assert out.splitlines()[-1] == VERDICT + "FAIL"
    assert message in out


def test_case_passes_with_stand_times():
    code, out = check(CASE)
    assert code == 0, out
    assert out.splitlines()[-1] == VERDICT + "PASS"
    # each stand time is the latest arrival plus 120 ps, rounded up to a whole ns
    stands = {line.split()[1]: line.split()[2] for line in out.splitlines() if line.startswith("stand ")}
    assert stands == {"scan_en": "3", "test_mode": "1"}


def test_margin_over_a_whole_ns_rounds_up(tmp_path):
    def late(lines):
        index = arrival_line(lines, "scan_en", "scan_flop/SE")
        parts = lines[index].split()
        parts[parts.index("max_ps") + 1] = "880.1"
        lines[index] = " ".join(parts)
        return lines
    code, out = check(edited(tmp_path, late))
    assert code == 0, out
    assert "stand scan_en 2 ns after a change: latest arrival 880.1 ps at scan_flop/SE" in out


def test_unparsed_line_fails(tmp_path):
    path = edited(tmp_path, lambda lines: lines + ["arrival scan_en scan_flop/SE pins 12962 max_ps"])
    assert_fails(path, "unparsed: line")


def test_empty_class_fails(tmp_path):
    def empty(lines):
        index = arrival_line(lines, "scan_en", "clock_gate/SE")
        lines[index] = lines[index].replace(" pins 16 ", " pins 0 ")
        return lines
    assert_fails(edited(tmp_path, empty), "empty: scan_en class clock_gate/SE has no pin")


@pytest.mark.parametrize("control, name", [("scan_en", "clock_mux/select"), ("test_mode", "reset_select")])
def test_missing_class_fails(tmp_path, control, name):
    path = edited(tmp_path, lambda lines: [line for line in lines if not line.startswith(f"arrival {control} {name} ")])
    assert_fails(path, f"missing: {control} reaches no pin of class {name}")


def test_arrival_without_a_number_fails(tmp_path):
    def infinite(lines):
        index = arrival_line(lines, "test_mode", "clock_mux/select")
        parts = lines[index].split()
        parts[parts.index("max_ps") + 1] = "inf"
        lines[index] = " ".join(parts)
        return lines
    assert_fails(edited(tmp_path, infinite), "unreadable: line")


def test_missing_report_fails(tmp_path):
    assert_fails(tmp_path / "none.txt", "missing:")
