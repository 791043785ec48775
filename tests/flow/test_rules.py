import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import rules  # noqa: E402

CASES = ROOT / "tests" / "cases" / "rules"


# the kit's figures that clock pin access rests on: layers, cut spacings and fixed vias of
# the technology LEF, the track grids of make_tracks.tcl, the site width and the block's M5
# strap pair (width 0.12 um, spacing 0.072 um)
TECH = """
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  AREA 0.000666 ;
END M2
LAYER V2
  TYPE CUT ;
  SPACING 0.018 ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  AREA 0.000666 ;
END M3
LAYER V3
  TYPE CUT ;
  PROPERTY LEF58_SPACINGTABLE " SPACINGTABLE DEFAULT 0.034 ; " ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  AREA 0.002 ;
END M4
LAYER V4
  TYPE CUT ;
  PROPERTY LEF58_SPACINGTABLE " SPACINGTABLE DEFAULT 0.034 ; " ;
END V4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  AREA 0.002 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.0
  WIDTH 0.0 0.024
  WIDTH 0.025 0.072 ;
END M5
VIA VIA12 Default
  LAYER M1 ; RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ; RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ; RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ; RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ; RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ; RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
VIA VIA34 Default
  LAYER M3 ; RECT -0.009 -0.017 0.009 0.017 ;
  LAYER M4 ; RECT -0.02 -0.012 0.02 0.012 ;
  LAYER V3 ; RECT -0.009 -0.012 0.009 0.012 ;
END VIA34
VIA VIA45 Default
  LAYER M4 ; RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ; RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ; RECT -0.012 -0.012 0.012 0.012 ;
END VIA45
"""

TRACKS = """
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
""" + "".join(f"make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset {offset} -y_pitch 0.270\n"
              for offset in (0.045, 0.081, 0.117, 0.153, 0.189, 0.225, 0.270)) + """
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
"""

SITE_WIDTH = 0.054
STRAP = (0.12, 0.072)


def access():
    return rules.pin_access(TECH, TRACKS, SITE_WIDTH, "M1", "M5", STRAP)


def pin(layer, rect, cell=None):
    return {"layer": layer, "rect": rect, "cell": cell}


def wire(layer, rect):
    return {"layer": layer, "rect": rect}


def trunk_net():
    """A buffer driving a buffer over M5 and M6, each end a via stack within its landings."""
    return {
        "net": "clk_root",
        "trunk": True,
        "pins": [
            pin("M1", [10.199, 10.027, 10.846, 10.243], [10.0, 10.0, 10.864, 10.27]),
            pin("M1", [40.018, 10.063, 40.036, 10.207], [40.0, 10.0, 40.378, 10.27]),
        ],
        "segments": [
            wire("M2", [10.8, 10.108, 10.94, 10.126]),
            wire("M3", [10.92, 10.108, 10.938, 10.3]),
            wire("M4", [10.9, 10.288, 11.1, 10.312]),
            wire("M5", [11.076, 10.288, 11.1, 20.0]),
            wire("M6", [11.07, 19.984, 40.3, 20.016]),
            wire("M5", [40.276, 10.2, 40.3, 20.0]),
            wire("M4", [40.02, 10.2, 40.3, 10.224]),
            wire("M3", [40.018, 10.1, 40.036, 10.224]),
        ],
    }


def port_net():
    """The vclk port net: an M5 port pin and the clock mux input, on M5 and M6 only."""
    return {
        "net": "vclk",
        "trunk": True,
        "pins": [
            pin("M5", [176.352, 0.0, 176.376, 0.084]),
            pin("M1", [206.622, 58.887, 206.699, 59.067], [206.604, 58.86, 207.144, 59.13]),
        ],
        "segments": [
            wire("M5", [176.352, 0.016, 176.376, 0.12]),
            wire("M6", [176.348, 0.064, 206.668, 0.096]),
            wire("M5", [206.64, 0.068, 206.664, 58.728]),
            wire("M4", [206.637, 58.704, 206.664, 58.728]),
            wire("M3", [206.64, 58.716, 206.658, 58.914]),
        ],
    }


@pytest.fixture
def rule_set():
    rule_set = json.loads((CASES / "rules.json").read_text())
    rule_set["clock_trunk"] = {"layers": rules.TRUNK_LAYERS, **access()}
    return rule_set


@pytest.fixture
def clean():
    facts = json.loads((CASES / "clean.json").read_text())
    leaf = {"net": "clk_leaf", "trunk": False, "pins": [pin("M1", [50.0, 10.0, 50.1, 10.1], [49.9, 10.0, 51.25, 10.27])],
            "segments": [wire("M2", [50.0, 10.0, 58.0, 10.018])]}
    facts["clock_nets"] = [trunk_net(), port_net(), leaf]
    return facts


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


def test_via_enclosure_in_reserved_band_fails(rule_set, clean):
    # a two by two grid via of 0.164 um on track 80, the first free track, reaches 0.05 um
    # into the band 3.056 to 5.104 um; its own wire on that track would stay clear
    bad = copy.deepcopy(clean)
    bad["m7_shapes"].append({"net": "VSS", "via": "M6_M7_2x2", "rect": [5.054, 20.0, 5.218, 20.164]})
    assert rules.check_reserved(rule_set, bad) == [
        "reserved M7 band 3.056..5.104 um holds a wire of VSS at [5.054, 20.0, 5.218, 20.164]"]
    bad["m7_shapes"][-1]["rect"] = [5.104, 20.0, 5.268, 20.164]
    assert rules.check_reserved(rule_set, bad) == []


def test_strap_edge_in_reserved_band_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["m7_shapes"][0]["rect"] = [4.9, 0.0, 5.444, 50.0]
    assert rules.check_reserved(rule_set, bad)


def test_trunk_below_m5_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    bad["clock_nets"][0]["segments"].append({"layer": "M3", "rect": [10.0, 10.0, 10.018, 40.0]})
    assert rules.check_trunks(rule_set, bad)


def test_pin_access_from_kit_geometry():
    # landings: grid offset, the next usable via position and both via pads, in um
    # M2 0.018 + 0.036 + 0.028, M3 0.024 + 0.096 + 0.031, M4 past the strap pair 0.264 + 0.043
    derived = access()
    assert derived["landing_um"] == {"M2": 0.082, "M3": 0.151, "M4": 0.307}
    assert derived["reach_um"]["M4"] == [0.389, 0.151]
    # without straps the M4 landing is the track offset 0.021 + 0.096 + 0.043
    assert rules.pin_access(TECH, TRACKS, SITE_WIDTH, "M1", "M5")["landing_um"]["M4"] == 0.16


def test_landing_at_the_allowance_passes(rule_set, clean):
    good = copy.deepcopy(clean)
    reach_x = rule_set["clock_trunk"]["reach_um"]["M4"][0]
    good["clock_nets"][0]["segments"][2]["rect"][2] = round(10.864 + reach_x, 4)
    assert rules.check_trunks(rule_set, good) == []


def test_landing_just_over_the_allowance_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    reach_x = rule_set["clock_trunk"]["reach_um"]["M4"][0]
    bad["clock_nets"][0]["segments"][2]["rect"][2] = round(10.864 + reach_x + 0.01, 4)
    failures = rules.check_trunks(rule_set, bad)
    assert len(failures) == 1 and "clk_root has a M4 wire" in failures[0]


def test_m3_landing_leaving_the_row_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    reach_y = rule_set["clock_trunk"]["reach_um"]["M3"][1]
    bad["clock_nets"][0]["segments"][1]["rect"][3] = round(10.27 + reach_y + 0.01, 4)
    assert rules.check_trunks(rule_set, bad)


def test_far_piece_on_port_net_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    # the route-3 jog of vclk: M3 and M4 more than 22 um from either pin
    bad["clock_nets"][1]["segments"] += [wire("M4", [194.928, 37.632, 194.961, 37.656]),
                                         wire("M3", [194.94, 37.635, 194.958, 39.381])]
    assert len(rules.check_trunks(rule_set, bad)) == 2


def test_lower_layer_at_m5_port_pin_fails(rule_set, clean):
    bad = copy.deepcopy(clean)
    # a port pin on M5 needs no access below M5: a jog through M4 beside it is no access
    bad["clock_nets"][1]["segments"].append(wire("M4", [176.352, 0.096, 176.472, 0.12]))
    assert rules.check_trunks(rule_set, bad)


def test_pin_without_layer_cannot_pass(rule_set, clean, tmp_path, capsys):
    bad = copy.deepcopy(clean)
    bad["clock_nets"][0]["pins"][0]["layer"] = ""
    facts = tmp_path / "facts.json"
    facts.write_text(json.dumps(bad))
    rules_file = tmp_path / "rules.json"
    rules_file.write_text(json.dumps(rule_set))
    args = type("Args", (), {"rules": str(rules_file), "facts": str(facts), "show": 5})
    assert rules.check(args) == 1
    assert "clock_trunk: FAIL" in capsys.readouterr().out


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


# the rule report as make runs it (flow/rules_export.tcl, then rules.py check) on the routed
# block of tests/cases/rules/via_block.tcl. its vias are data_a's V6 via, where the net's M6
# wire ends with no M7 wire over it, and a grid via of VSS; only their M7 enclosures can
# enter a band of 3.056 to 5.104 or 11.248 to 13.296 um

def rules_report(via_block, openroad, tmp_path, name, signal_via_x, supply_via_x):
    env = via_block(name, signal_via_x, supply_via_x)
    facts = tmp_path / f"{name}_facts.json"
    env.update(STAGE=name, FACTS=str(facts), CLOCK_PORTS="vclk scan_clk")
    log = openroad(ROOT / "flow" / "rules_export.tcl", env, f"{name}_export")
    report = subprocess.run([sys.executable, str(ROOT / "flow" / "rules.py"), "check", "--rules", str(CASES / "rules.json"),
                             "--facts", str(facts)], capture_output=True, text=True, timeout=60)
    return json.loads(facts.read_text()), log, report.stdout.splitlines()


def test_report_via_in_reserved_band_fails(via_block, openroad, tmp_path):
    facts, log, report = rules_report(via_block, openroad, tmp_path, "band", 4.0, 12.0)
    assert "reserved_m7: FAIL (2 violations)" in report
    assert "  reserved M7 band 3.056..5.104 um holds a wire of data_a at [3.984, 2.973, 4.016, 3.027]" in report
    assert "  reserved M7 band 11.248..13.296 um holds a wire of VSS at [11.918, 8.418, 12.082, 8.582]" in report
    assert "rules_export: 4 M7 shapes (3 of vias), 0 clock nets, 0 cells" in log
    # both are via boxes, with no M7 wire of their nets in the bands
    in_bands = [shape for shape in facts["m7_shapes"] if shape["net"] in ("data_a", "VSS")]
    assert [shape["via"] for shape in in_bands] == ["M6_M7_2x2", "VIA67"]


def test_report_vias_clear_of_bands_pass(via_block, openroad, tmp_path):
    facts, log, report = rules_report(via_block, openroad, tmp_path, "clear", 6.0, 10.0)
    assert "reserved_m7: pass (0 violations)" in report
    assert sorted((shape["net"], shape.get("via", "")) for shape in facts["m7_shapes"]) == [
        ("VSS", "M6_M7_2x2"), ("data_a", "VIA67"), ("data_b", ""), ("data_b", "VIA67")]
