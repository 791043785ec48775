import copy
import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import gate  # noqa: E402
import rules  # noqa: E402

RULES = json.loads((ROOT / "tests" / "cases" / "rules" / "rules.json").read_text())
SETTINGS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}


def macro(name, master, orient, x, y):
    width, height = (20.33, 166.6) if master == gate.TALL else (16.72, 42.0)
    return {"name": name, "master": master, "orient": orient, "box": [x, y, x + width, y + height]}


def pin(name, box, net=None):
    return {"name": name, "layer": "M4", "box": box, "net": net or name}


@pytest.fixture
def layout():
    die = [0.0, 0.0, 337.6, 235.4]
    core = [2.16, 2.16, 335.44, 233.24]
    top = core[3] - 166.6
    macros = []
    west = [("MY", 2.16), ("R0", 44.5), ("MY", 64.83), ("R0", 107.2), ("MY", 127.53)]
    for index, (orient, x) in enumerate(west):
        macros.append(macro(f"u_line_buffer.g_ram[{index}].u_macro", gate.TALL, orient, x, top))
    east = [("R0", 210.1), ("MY", 230.43), ("R0", 272.8), ("MY", 293.13)]
    for index, (orient, x) in enumerate(east):
        macros.append(macro(f"u_guided_filter.u_coef_buffer.g_ram[{index}].u_macro", gate.TALL, orient, x, top))
    for index, (orient, x) in enumerate([("R0", 186.0), ("MY", 202.72), ("R0", 241.44), ("MY", 258.16)]):
        macros.append(macro(f"u_highlight_seg.g_ram[{index}].u_macro", gate.SMALL, orient, x, core[1]))
    pins = [pin("s_axis_tdata[0]", [0.0, 30.0, 0.1, 30.02]), pin("m_axis_tdata[0]", [337.5, 30.0, 337.6, 30.02])]
    for index, name in enumerate(gate.SOUTH_PINS):
        pins.append(pin(name, [150.0 + index, 0.0, 150.02 + index, 0.1]))
    flops = []
    for chain in range(gate.SCAN_CHAINS):
        flops.append({"name": f"f{chain}a", "master": "SDFHx1_ASAP7_75t_L", "si": f"scan_in[{chain}]", "q": f"n{chain}"})
        flops.append({"name": f"f{chain}b", "master": "SDFHx1_ASAP7_75t_L", "si": f"n{chain}", "q": f"out{chain}"})
        next(item for item in pins if item["name"] == f"scan_out[{chain}]")["net"] = f"out{chain}"
    obstructions = [{"layer": "M7", "box": [left, die[1], right, die[3]]}
                    for left, right in rules.reserved_bands(RULES, die[0], die[2])]
    cells = [[30.0, 20.0, 30.3, 20.27], [170.0, 140.0, 170.3, 140.27]]
    # enough cell area for the starting utilization
    return {"die": die, "core": core, "cell_area_um2": 8000.0, "macros": macros, "pins": pins,
            "obstructions": obstructions, "flops": flops, "cells": cells}


def test_clean_layout_passes(layout):
    for name, check in gate.CHECKS.items():
        assert check(layout, SETTINGS, RULES) == [], name


def test_low_utilization_fails(layout):
    layout["cell_area_um2"] = 100.0
    assert gate.check_utilization(layout, SETTINGS, RULES)


def test_square_outline_fails(layout):
    layout["die"] = [0.0, 0.0, 300.0, 300.0]
    assert gate.check_outline(layout, SETTINGS, RULES)


def test_cell_in_halo_fails(layout):
    box = layout["macros"][1]["box"]
    layout["cells"].append([box[0] - 1.0, box[1] + 5.0, box[0] - 0.7, box[1] + 5.27])
    assert gate.check_keepouts(layout, SETTINGS, RULES)


def test_rotated_macro_fails(layout):
    layout["macros"][3]["orient"] = "R90"
    assert gate.check_macros(layout, SETTINGS, RULES)


def test_narrow_channel_fails(layout):
    for item in layout["macros"][3:5]:
        item["box"][0] -= 10.0
        item["box"][2] -= 10.0
    assert any("pin edge" in line for line in gate.check_macros(layout, SETTINGS, RULES))


def test_video_pin_on_wrong_edge_fails(layout):
    layout["pins"][0]["box"] = [100.0, 0.0, 100.02, 0.1]
    assert gate.check_pins(layout, SETTINGS, RULES)


def test_broken_chain_fails(layout):
    layout["flops"][1]["si"] = "elsewhere"
    assert gate.check_scan(layout, SETTINGS, RULES)


def test_unbalanced_chains_fail(layout):
    layout["flops"].append({"name": "f0c", "master": "SDFHx1_ASAP7_75t_L", "si": "out0", "q": "out0b"})
    next(item for item in layout["pins"] if item["name"] == "scan_out[0]")["net"] = "out0b"
    layout["flops"].append({"name": "f0d", "master": "SDFHx1_ASAP7_75t_L", "si": "out0b", "q": "out0c"})
    next(item for item in layout["pins"] if item["name"] == "scan_out[0]")["net"] = "out0c"
    assert any("balanced" in line for line in gate.check_scan(layout, SETTINGS, RULES))


def test_plain_flop_fails(layout):
    layout["flops"][0]["master"] = "DFFHQNx1_ASAP7_75t_L"
    assert gate.check_scan(layout, SETTINGS, RULES)


def test_routing_layer_and_open_band_fail(layout):
    assert gate.check_layers(layout, {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M8"}, RULES)
    layout["obstructions"].pop(3)
    assert gate.check_layers(layout, SETTINGS, RULES)


def test_buffered_chain_passes(layout):
    layout["buffers"] = [["scan_in[0]", "scan_in_buffered"], ["n0", "n0_repair"]]
    layout["flops"][0]["si"] = "scan_in_buffered"
    layout["flops"][1]["si"] = "n0_repair"
    layout["pins"].append({"name": "VDD", "layer": "M9", "box": [10.0, 10.0, 11.6, 230.0], "net": "VDD", "supply": True})
    assert gate.check_scan(layout, SETTINGS, RULES) == []
    assert gate.check_pins(layout, SETTINGS, RULES) == []
