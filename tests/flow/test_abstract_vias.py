"""The abstract of a routed block with vias: flow/views_lef.tcl as make runs it on the block of
tests/cases/rules/via_block.tcl, then flow/views_lef.py with the rule set of tests/cases/views.
The block is 16 um by 10 um with the kit's M7, so the open bands are 3.0 to 5.16 um and 11.192
to 13.352 um (the reserved bands and 0.056 um each side)."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "views"


def abstract(via_block, openroad, tmp_path, name, signal_via_x, supply_via_x):
    env = via_block(name, signal_via_x, supply_via_x)
    raw = tmp_path / f"{name}_abstract.lef"
    facts = tmp_path / f"{name}_facts.json"
    out = tmp_path / f"{name}.lef"
    env.update(HANDOFF=name, LEF_RAW=str(raw), LEF_FACTS=str(facts))
    log = openroad(ROOT / "flow" / "views_lef.tcl", env, f"{name}_views_lef")
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "views_lef.py"), "--raw", str(raw), "--facts", str(facts),
                             "--rules", str(CASES / "rules.json"), "--out", str(out)], capture_output=True, text=True, timeout=60)
    return json.loads(facts.read_text()), log, result, out


def m7_obstructions(lef):
    lines = lef.splitlines()
    start = lines.index("  OBS")
    first = lines.index("    LAYER M7 ;", start) + 1
    rects = []
    for line in lines[first:]:
        words = line.split()
        if words[0] != "RECT":
            break
        rects.append([float(value) for value in words[1:5]])
    return rects


def covered(rect, strips):
    return any(strip[0] <= rect[0] and rect[2] <= strip[2] and strip[1] <= rect[1] and rect[3] <= strip[3] for strip in strips)


def test_vias_in_clearance_fail(via_block, openroad, tmp_path):
    # data_a's V6 via on track 46 and a grid via of VSS west of the second band: neither
    # enters a band, and neither has an M7 wire of its net beside it
    _, log, result, out = abstract(via_block, openroad, tmp_path, "clearance", 2.992, 11.15)
    assert result.returncode != 0
    lines = result.stdout.splitlines()
    assert "views_lef: M7 shape of data_a (via VIA67) at [2.976, 2.973, 3.008, 3.027] lies in the open band 3..5.16 um" in lines
    assert "views_lef: M7 shape of VSS (via M6_M7_2x2) at [11.068, 8.418, 11.232, 8.582] lies in the open band 11.192..13.352 um" in lines
    assert "2 faults, no abstract written" in result.stderr
    assert not out.exists()
    assert "views_lef: 0 pin shapes, 4 top straps, 4 M7 shapes (3 of vias)" in log


def test_vias_clear_stay_under_obstruction(via_block, openroad, tmp_path):
    facts, _, result, out = abstract(via_block, openroad, tmp_path, "clear", 6.0, 10.0)
    assert result.returncode == 0, result.stdout + result.stderr
    strips = m7_obstructions(out.read_text())
    assert strips == [[0.0, 0.0, 3.0, 10.0], [5.16, 0.0, 11.192, 10.0], [13.352, 0.0, 16.0, 10.0]]
    vias = [shape["rect"] for shape in facts["m7_shapes"] if "via" in shape]
    assert len(vias) == 3
    assert all(covered(rect, strips) for rect in vias)
