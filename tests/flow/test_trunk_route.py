"""flow/trunk_route.py: the clock trunk pre-route's plan and its check, on a small block."""
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import trunk_route  # noqa: E402

CASES = ROOT / "tests" / "cases" / "trunk_route"
SCRIPT = ROOT / "flow" / "trunk_route.py"


def load(name):
    return json.loads((CASES / name).read_text())


def run_check(routes):
    return trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), load(routes))


def test_plan_lays_every_net_and_passes():
    routes = trunk_route.plan(load("tech.json"), load("rules.json"), load("facts.json"))
    assert routes["failures"] == []
    assert [route["net"] for route in routes["nets"]] == ["clk_port", "clknet_0", "clknet_1", "clknet_2"]
    assert trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes) == []


def test_committed_good_case_passes():
    assert run_check("good.json") == []


def test_stacks_keep_to_the_allowance():
    limits = {"M2": 82, "M3": 151, "M4": 307}
    stacks = [stack for route in load("good.json")["nets"] for stack in route["stacks"]]
    assert len(stacks) == 11
    for stack in stacks:
        assert all(stack["landing"][layer] <= limit for layer, limit in limits.items() if layer in stack["landing"])


def test_wires_below_m5_are_pin_access_only():
    # every wire below M5 lies in a stack: an M2, M3 or M4 landing, none longer than its allowance
    for route in load("good.json")["nets"]:
        below = [wire for wire in route["wires"] if wire["layer"] in ("M2", "M3", "M4")]
        assert len(below) <= 3 * len(route["stacks"])


def test_long_landing_fails():
    failures = run_check("bad_landing.json")
    assert any("M4 landing of 0.395 um" in line and "longer than the allowance" in line for line in failures)


def test_via_on_strap_fails():
    failures = run_check("bad_strap.json")
    assert any("V4" in line and "power strap or supply via VDD" in line for line in failures)


def test_nets_too_close_fail():
    failures = run_check("bad_spacing.json")
    assert any("clknet_2: M6" in line and "within spacing of trunk net clknet_1" in line for line in failures)


def test_pin_left_without_access_fails():
    # M2 wires over every M2 access point of b7/Y, a pin of no trunk net
    routes = load("good.json")
    route = next(route for route in routes["nets"] if route["net"] == "clknet_2")
    for y in range(3285, 3466, 36):
        route["wires"].append({"layer": "M2", "rect": [16520, y - 9, 16576, y + 9]})
    failures = trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes)
    assert "b7/Y of another net is left without M2 access by the trunk landings" in failures


def test_net_left_out_fails():
    routes = load("good.json")
    routes["nets"] = routes["nets"][1:]
    failures = trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes)
    assert failures == ["clk_port is not laid"]


def test_open_pin_fails():
    routes = load("good.json")
    route = next(route for route in routes["nets"] if route["net"] == "clknet_0")
    route["vias"] = [via for via in route["vias"] if via["name"] != "VIA12"]
    failures = trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes)
    assert any("not joined to the rest of the net" in line for line in failures)


def test_lines_follow_the_paths():
    lines = trunk_route.tcl_lines(load("good.json"))
    assert lines[0] == "net clk_port"
    kinds = {line.split()[0] for line in lines}
    assert kinds == {"net", "wire", "via", "path", "branch", "point", "cut"}
    # every branch starts at a point laid before it
    points = set()
    layer = None
    for line in lines:
        words = line.split()
        if words[0] == "net":
            points = set()
        elif words[0] == "path":
            layer = words[1]
            points.add((layer, words[2], words[3]))
        elif words[0] == "branch":
            assert (words[1], words[2], words[3]) in points
            layer = words[1]
        elif words[0] == "point":
            points.add((layer, words[1], words[2]))
        elif words[0] == "cut":
            lower, _, upper = trunk_route.via_layers(words[1])
            layer = upper if layer == lower else lower


def test_check_command_fails_on_a_bad_case_and_a_missing_file(tmp_path):
    base = [sys.executable, str(SCRIPT), "check", "--tech", str(CASES / "tech.json"), "--rules", str(CASES / "rules.json"), "--facts", str(CASES / "facts.json")]
    good = subprocess.run(base + ["--routes", str(CASES / "good.json")], capture_output=True, text=True)
    assert good.returncode == 0 and "PASS" in good.stdout
    bad = subprocess.run(base + ["--routes", str(CASES / "bad_strap.json")], capture_output=True, text=True)
    assert bad.returncode == 1 and "FAIL" in bad.stdout
    missing = subprocess.run(base + ["--routes", str(tmp_path / "none.json")], capture_output=True, text=True)
    assert missing.returncode != 0 and "cannot read" in missing.stderr


def test_broken_routes_cannot_pass(tmp_path):
    routes = load("good.json")
    routes["nets"][0]["vias"].append({"name": "VIA99", "at": [0, 0]})
    path = tmp_path / "routes.json"
    path.write_text(json.dumps(routes))
    result = subprocess.run([sys.executable, str(SCRIPT), "check", "--tech", str(CASES / "tech.json"), "--rules", str(CASES / "rules.json"),
                             "--facts", str(CASES / "facts.json"), "--routes", str(path)], capture_output=True, text=True)
    assert result.returncode == 1 and "cannot run" in result.stdout


@pytest.mark.parametrize("layer, rect, expected", [
    ("M5", [48, 0, 72, 1000], False),
    ("M5", [40, 0, 64, 1000], True),
    ("M5", [0, 1040, 24, 2000], True),
    ("M5", [0, 1048, 24, 2000], False),
    ("M5", [60, 0, 180, 1000], True),
    ("M5", [96, 0, 216, 1000], False),
    ("V4", [60, 0, 84, 24], False),
    ("V4", [50, 0, 74, 24], True),
])
def test_spacing_model(layer, rect, expected):
    # against an M5 wire or V4 cut at x 0 to 24: minimum spacing 0.024 um beside it, 0.048 um
    # beyond its end, 0.072 um to a wide strap, and 0.034 um between V4 cuts
    tech = load("tech.json")
    other = [0, 0, 24, 1000] if layer == "M5" else [0, 0, 24, 24]
    assert trunk_route.conflict(tech, layer, rect, other) is expected


def test_via_laid_twice_fails():
    # a second branch that starts with the VIA56 an earlier path laid at the same point,
    # as final-7's vertical trunks did: sign-off reads the two equal cuts as a short
    routes = load("good.json")
    route = next(route for route in routes["nets"] if route["net"] == "clknet_0")
    route["paths"].append(json.loads(json.dumps(route["paths"][1])))
    first = route["paths"][1]
    route["vias"].append({"name": "VIA56", "at": first.get("from", first.get("start"))})
    failures = trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes)
    assert any("clknet_0: VIA56 at 3.084 2.832 laid more than once" in line for line in failures)


def test_plan_lays_each_via_once():
    routes = trunk_route.plan(load("tech.json"), load("rules.json"), load("facts.json"))
    assert all(not trunk_route.trunk_vias.repeated_vias(route) for route in routes["nets"])


def test_gap_within_the_net_itself_fails():
    # a second M5 piece of clknet_0 on the track of its run to (9.132, 3.720), 40 nm beyond
    # its end: the two pieces do not touch, and the gap is under the end-of-line spacing,
    # as on clknet_4_7_0_clk_regs of final-9
    routes = load("good.json")
    route = next(route for route in routes["nets"] if route["net"] == "clknet_0")
    top = max(wire["rect"][3] for wire in route["wires"] if wire["layer"] == "M5" and wire["rect"][0] == 9120)
    top = max([top] + [via["at"][1] + 20 for via in route["vias"] if via["at"][0] == 9132 and via["at"][1] >= top - 40])
    route["wires"].append({"layer": "M5", "rect": [9120, top + 40, 9144, top + 140]})
    failures = trunk_route.check(load("tech.json"), load("rules.json"), load("facts.json"), routes)
    assert any(line.startswith("clknet_0: M5 pieces at") and "of the net itself lie within spacing without touching" in line
               for line in failures), failures



def test_branch_shapes_meet_the_net_only_at_the_spine():
    # own_clash on the small block's technology: a vertical spine on the M5 track at x 1008
    tech = load("tech.json")
    spine_x = 1008
    earlier = [("M6", [1000, 484, 3000, 516])]
    # an M6 branch laid over the earlier one from the spine makes a loop of metal
    assert trunk_route.own_clash(tech, earlier, [("M6", [1000, 484, 2000, 516])], spine_x)
    # a branch that leaves the spine on the other side meets it at the spine only
    assert not trunk_route.own_clash(tech, earlier, [("M6", [-500, 484, 1016, 516])], spine_x)
    # an M5 run that ends 34 nm short of another on its track leaves a gap within spacing
    runs = [("M5", [2988, 100, 3012, 500])]
    assert trunk_route.own_clash(tech, runs, [("M5", [2988, 534, 3012, 800])], spine_x)
    # one a track pitch away keeps clear
    assert not trunk_route.own_clash(tech, runs, [("M5", [3084, 534, 3108, 800])], spine_x)
