import copy
import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import rules  # noqa: E402

CASES = ROOT / "tests" / "cases" / "rules"


@pytest.fixture
def rule_set():
    return json.loads((CASES / "rules.json").read_text())


@pytest.fixture
def clean():
    return json.loads((CASES / "clean.json").read_text())


def test_padding_list_from_liberty():
    masters = rules.padding_masters([CASES / "cells.lib"])
    assert masters == {
        "AOI22xp5_CASE": "complex gate",
        "FAx1_CASE": "full adder",
        "SDFHx1_CASE": "scan flop",
    }


def test_reserved_bands_are_a_quarter(rule_set):
    bands = rules.reserved_bands(rule_set, 0.0, 81.92)
    covered = sum(min(right, 81.92) - max(left, 0.0) for left, right in bands)
    assert covered == pytest.approx(81.92 / 4, rel=0.01)
    assert bands[0] == (3.056, 5.104)


def test_clean_layout_passes(rule_set, clean):
    for name, check in rules.CHECKS.items():
        assert check(rule_set, clean) == [], name


def test_signal_in_reserved_band_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["m7_shapes"].append({"net": "data_c", "rect": [3.064, 10.0, 3.096, 30.0]})
    assert rules.check_reserved(rule_set, bad)


def test_strap_edge_in_reserved_band_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["m7_shapes"][0]["rect"] = [4.9, 0.0, 5.444, 50.0]
    assert rules.check_reserved(rule_set, bad)


def test_trunk_below_m5_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["clock_nets"][0]["segments"].append({"layer": "M3", "rect": [10.0, 10.0, 10.018, 40.0]})
    assert rules.check_trunks(rule_set, bad)


def test_abutted_padded_cell_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["cells"][5]["x"] = [1.134, 1.35]
    assert rules.check_padding(rule_set, bad)


def test_missing_facts_fail(rule_set, clean, tmp_path, capsys):
    bad = copy.deepcopy(clean)
    del bad["clock_nets"]
    facts = tmp_path / "facts.json"
    facts.write_text(json.dumps(bad))
    args = type("Args", (), {"rules": str(CASES / "rules.json"), "facts": str(facts), "show": 5})
    assert rules.check(args) == 1
    assert "cannot run" in capsys.readouterr().out


def test_no_clock_net_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["clock_nets"] = []
    assert rules.check_trunks(rule_set, bad)
