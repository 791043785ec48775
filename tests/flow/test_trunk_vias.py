"""flow/trunk_vias.py: each via of a trunk's route laid once."""
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import trunk_vias  # noqa: E402

SCRIPT = ROOT / "flow" / "trunk_vias.py"


def branch(x_spine, y, x_pin):
    """An M6 branch from the M5 spine at (x_spine, y) to an M5 stub at x_pin."""
    return {"layer": "M5", "from": [x_spine, y],
            "steps": [["via", "VIA56"], ["point", x_pin, y], ["via", "VIA56"], ["point", x_pin, y + 44]]}


def spine_route():
    """A vertical spine at x 1000 whose two branches at y 500 leave it to both sides, as in
    the release build's route of clknet_0_u_calculator.knot_clk."""
    return {
        "net": "clk",
        "wires": [],
        "vias": [{"name": "VIA56", "at": [1000, 500]}, {"name": "VIA56", "at": [400, 500]},
                 {"name": "VIA56", "at": [1000, 500]}, {"name": "VIA56", "at": [1600, 500]}],
        "paths": [{"layer": "M5", "start": [1000, 100], "steps": [["point", 1000, 500], ["point", 1000, 900]]},
                  branch(1000, 500, 400), branch(1000, 500, 1600)],
    }


def test_repeated_vias_are_found():
    assert trunk_vias.repeated_vias(spine_route()) == [("VIA56", 1000, 500)]


def test_second_branch_leaves_the_first_via_on_m6():
    route, dropped = trunk_vias.drop_repeated_vias(spine_route())
    assert dropped == [("VIA56", 1000, 500)]
    assert route["paths"][1] == branch(1000, 500, 400)
    assert route["paths"][2] == {"layer": "M6", "from": [1000, 500],
                                 "steps": [["point", 1600, 500], ["via", "VIA56"], ["point", 1600, 544]]}
    assert route["vias"].count({"name": "VIA56", "at": [1000, 500]}) == 1
    assert len(route["vias"]) == 3
    assert trunk_vias.repeated_vias(route) == []


def test_route_without_repeats_is_unchanged():
    route = spine_route()
    route["paths"] = route["paths"][:2]
    route["vias"] = route["vias"][:2]
    new, dropped = trunk_vias.drop_repeated_vias(route)
    assert dropped == []
    assert new == route


def test_repeat_inside_a_path_fails():
    route = spine_route()
    route["paths"][2]["steps"] = [["point", 1000, 500], ["via", "VIA56"], ["point", 1600, 500]]
    with pytest.raises(ValueError, match="laid twice inside a path"):
        trunk_vias.drop_repeated_vias(route)


def test_via_list_that_disagrees_with_the_paths_fails():
    route = spine_route()
    route["vias"] = route["vias"][:2]
    with pytest.raises(ValueError, match="listed 1 times"):
        trunk_vias.drop_repeated_vias(route)


def test_script_writes_the_routes_and_fails_on_a_bad_file(tmp_path):
    good = tmp_path / "routes.json"
    good.write_text(json.dumps({"dbu": 1000, "nets": [spine_route()], "failures": [], "rounds": 1}))
    out = tmp_path / "out.json"
    result = subprocess.run([sys.executable, SCRIPT, "--routes", good, "--out", out], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "1 repeated vias dropped on 1 of 1 nets" in result.stdout
    assert trunk_vias.repeated_vias(json.loads(out.read_text())["nets"][0]) == []
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps({"nets": [{"net": "clk"}]}))
    result = subprocess.run([sys.executable, SCRIPT, "--routes", bad, "--out", out], capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot run" in result.stderr
