"""flow/trunk_nets.py: the trunk stage's list of failing trunk nets and their windows."""
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import trunk_nets  # noqa: E402

# a rule set with the reach that the plan derives (M2 0.082 um along the row, M3 0.151 um
# across it, M4 0.389 and 0.151 um) and the trunk layers M5 and M6
RULES = {
    "clock_trunk": {
        "layers": ["M5", "M6"],
        "reach_um": {"M1": [0.0, 0.0], "M2": [0.082, 0.0], "M3": [0.082, 0.151], "M4": [0.389, 0.151]},
    }
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CELL_A = [10.0, 10.0, 10.864, 10.27]
CELL_B = [30.0, 10.0, 30.864, 10.27]


def net(name, segments, trunk=True):
    pins = [
        {"layer": "M1", "rect": [10.1, 10.05, 10.12, 10.2], "cell": CELL_A},
        {"layer": "M1", "rect": [30.1, 10.05, 30.12, 10.2], "cell": CELL_B},
    ]
    return {"net": name, "trunk": trunk, "pins": pins, "segments": [{"layer": layer, "rect": rect} for layer, rect in segments]}


def facts(*nets):
    return {"layers": LAYERS, "clock_nets": list(nets)}


def test_clean_trunk_is_not_listed():
    clean = net("clean", [("M2", [10.1, 10.1, 10.9, 10.118]), ("M5", [10.5, 10.1, 10.524, 12.0]), ("M6", [10.5, 12.0, 30.5, 12.032])])
    assert trunk_nets.failing_nets(RULES, facts(clean)) == []


def test_landing_beyond_access_is_listed_with_windows():
    # an M4 run 1 um beyond cell A's reach of 0.389 um
    bad = net("bad", [("M4", [10.5, 10.1, 12.3, 10.124]), ("M5", [12.3, 10.1, 12.324, 12.0])])
    found = trunk_nets.failing_nets(RULES, facts(bad))
    assert [item[0]["net"] for item in found] == ["bad"]
    layer, rect = found[0][1][0]
    assert layer == "M4" and rect == [10.5, 10.1, 12.3, 10.124]
    boxes = trunk_nets.windows(RULES, {"layers": LAYERS}, found[0][0], found[0][1], 0.1)
    # one box for each cell pin, grown by the largest reach and the margin, and one for the piece
    assert len(boxes) == 3
    assert boxes[0] == pytest.approx([10.0 - 0.489, 10.0 - 0.251, 10.864 + 0.489, 10.27 + 0.251])
    assert boxes[2] == pytest.approx([10.4, 10.0, 12.4, 10.224])


def test_leaf_nets_are_not_listed():
    leaf = net("leaf", [("M4", [10.5, 10.1, 12.3, 10.124])], trunk=False)
    assert trunk_nets.failing_nets(RULES, facts(leaf)) == []


def test_unread_check_line_stops(monkeypatch):
    # a line of the rule report's check that the script cannot read is an error, never a pass
    monkeypatch.setattr(trunk_nets.rules, "check_trunks", lambda rules, facts: ["clock trunk x has something else"])
    with pytest.raises(SystemExit):
        trunk_nets.failing_nets(RULES, facts(net("x", [])))
