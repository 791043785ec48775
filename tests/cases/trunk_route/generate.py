#!/usr/bin/env python3
"""Generates the cases of tests/flow/test_trunk_route.py in this folder.

    python3 tests/cases/trunk_route/generate.py

tech.json holds the kit's figures that the trunk pre-route rests on, typed in from the
technology LEF and make_tracks.tcl. facts.json is a small block of 16 um by 4.32 um: eight
buffers on four trunk nets, the M2 rails, one M5 and one M6 strap pair with their supply
vias, and a clock port on M5. good.json is the pre-route's own plan of it; the bad cases
are good.json with one fault each.
"""

import copy
import json
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "flow"))

import trunk_route  # noqa: E402

# layer rules in nm: width, spacing, wide-metal width and spacing, end-of-line and corner
# keep-outs, minimum area in nm2
TECH = {
    "dbu": 1000,
    "layers": {
        "M1": {"direction": "VERTICAL", "width": 18, "spacing": 18, "wide_width": None, "wide_spacing": None, "end_spacing": 31, "side_within": 18, "area": 666},
        "M2": {"direction": "HORIZONTAL", "width": 18, "spacing": 18, "wide_width": None, "wide_spacing": None, "end_spacing": 31, "side_within": 20, "area": 666},
        "M3": {"direction": "VERTICAL", "width": 18, "spacing": 18, "wide_width": None, "wide_spacing": None, "end_spacing": 31, "side_within": 20, "area": 666},
        "M4": {"direction": "HORIZONTAL", "width": 24, "spacing": 24, "wide_width": 25, "wide_spacing": 72, "end_spacing": 48, "side_within": 40, "area": 2000},
        "M5": {"direction": "VERTICAL", "width": 24, "spacing": 24, "wide_width": 25, "wide_spacing": 72, "end_spacing": 48, "side_within": 40, "area": 2000},
        "M6": {"direction": "HORIZONTAL", "width": 32, "spacing": 32, "wide_width": 33, "wide_spacing": 72, "end_spacing": 48, "side_within": 40, "area": 2188},
    },
    "cuts": {"V1": {"spacing": 18}, "V2": {"spacing": 18}, "V3": {"spacing": 34}, "V4": {"spacing": 34}, "V5": {"spacing": 34}},
    "vias": {
        "VIA12": {"M1": [-9, -11, 9, 11], "M2": [-14, -9, 14, 9], "V1": [-9, -9, 9, 9]},
        "VIA23": {"M2": [-14, -9, 14, 9], "M3": [-9, -14, 9, 14], "V2": [-9, -9, 9, 9]},
        "VIA34": {"M3": [-9, -17, 9, 17], "M4": [-20, -12, 20, 12], "V3": [-9, -12, 9, 12]},
        "VIA45": {"M4": [-23, -12, 23, 12], "M5": [-12, -23, 12, 23], "V4": [-12, -12, 12, 12]},
        "VIA56": {"M5": [-12, -27, 12, 27], "M6": [-23, -16, 23, 16], "V5": [-12, -16, 12, 16]},
    },
    "tracks": {
        "M1": {"axis": "x", "grids": [[9, 36]]},
        "M2": {"axis": "y", "grids": [[45, 270], [81, 270], [117, 270], [153, 270], [189, 270], [225, 270], [270, 270]]},
        "M3": {"axis": "x", "grids": [[9, 36]]},
        "M4": {"axis": "y", "grids": [[12, 48]]},
        "M5": {"axis": "x", "grids": [[12, 48]]},
        "M6": {"axis": "y", "grids": [[16, 64]]},
    },
}

# the clock pin access allowance of the rule set (doc/plan.rst, clock pin access)
RULES = {
    "clock_trunk": {
        "layers": ["M5", "M6"],
        "pin_layer": "M1",
        "landing_um": {"M2": 0.082, "M3": 0.151, "M4": 0.307},
        "reach_um": {"M1": [0.0, 0.0], "M2": [0.082, 0.0], "M3": [0.082, 0.151], "M4": [0.389, 0.151]},
    }
}

# BUFx4 of the cell library: A and Y pins and the obstruction between them, in nm
BUFFER = {
    "size": [378, 270],
    "pins": {
        "A": [["M1", 18, 126, 73, 144], ["M1", 18, 189, 55, 207], ["M1", 18, 63, 55, 81], ["M1", 18, 63, 36, 207]],
        "Y": [["M1", 145, 225, 357, 243], ["M1", 339, 27, 357, 243], ["M1", 145, 27, 357, 45]],
        "VDD": [["M1", 0, 261, 378, 279]],
        "VSS": [["M1", 0, -9, 378, 9]],
    },
    "obs": [["M1", 40, 225, 120, 243], ["M1", 102, 27, 120, 243], ["M1", 102, 126, 314, 144], ["M1", 40, 27, 120, 45]],
}

# block: rows of 270 nm from y 2160, an M5 strap pair at x 5400 and an M6 pair at y 4000
ROWS = range(2160, 6480, 270)
STRAP_M5 = [[5400, 2160, 5520, 6480, "VDD"], [5592, 2160, 5712, 6480, "VSS"]]
STRAP_M6 = [[2000, 4000, 18000, 4288, "VDD"], [2000, 4384, 18000, 4672, "VSS"]]
SUPPLY_VIA = {"M4": [-52, -12, 52, 12], "M5": [-60, -23, 60, 23], "V4": [-41, -12, 41, 12]}

CELLS = [
    ("b0", 2700, 2160, "R0"),
    ("b1", 6480, 2700, "R0"),
    ("b2", 9180, 3510, "MX"),
    ("b3", 12420, 2160, "R0"),
    ("b4", 14040, 5130, "MX"),
    ("b5", 7020, 5400, "R0"),
    ("b6", 3780, 4860, "R0"),
    ("b7", 16200, 3240, "R0"),
]
NETS = {
    "clk_port": ["vclk", "b0/A"],
    "clknet_0": ["b0/Y", "b1/A", "b2/A"],
    "clknet_1": ["b1/Y", "b3/A", "b4/A", "b5/A"],
    "clknet_2": ["b2/Y", "b6/A", "b7/A"],
}
PORT = {"name": "vclk", "cell": None, "shapes": [["M5", 2976, 2160, 3000, 2244]]}


def facts():
    insts = []
    boxes = {}
    for name, x, y, orient in CELLS:
        width, height = BUFFER["size"]
        origin_y = y + height if orient == "MX" else y
        insts.append([name, "BUFx4", x, origin_y, orient, x, y, x + width, y + height])
        boxes[name] = [x, y, x + width, y + height]
    nets = []
    for net, pins in NETS.items():
        entries = []
        for pin in pins:
            if pin == "vclk":
                entries.append(PORT)
            else:
                entries.append({"name": pin, "cell": boxes[pin.split("/")[0]]})
        nets.append({"name": net, "pins": entries})
    rails = [["M2", 2000, y - 9, 18000, y + 9, "VDD" if index % 2 else "VSS"] for index, y in enumerate(ROWS)]
    vias = [["VDD" if index % 2 else "VSS", "supply45", strap[0] + 60 if strap[4] == "VDD" else strap[0] + 60, y]
            for index, y in enumerate(ROWS) for strap in STRAP_M5 if (strap[4] == "VDD") == bool(index % 2)]
    return {
        "dbu": 1000,
        "die": [0, 0, 20000, 8000],
        "nets": nets,
        "insts": insts,
        "masters": {"BUFx4": BUFFER},
        "obstacles": rails + STRAP_M5 + STRAP_M6,
        "vias": vias,
        "via_defs": {"supply45": [[layer, *rect] for layer, rect in SUPPLY_VIA.items()]},
    }


def net_of(routes, name):
    return next(route for route in routes["nets"] if route["net"] == name)


def main():
    block = facts()
    routes = trunk_route.plan(TECH, RULES, block)
    if routes["failures"]:
        sys.exit(f"generate: the plan of the small block failed: {routes['failures']}")
    write = {"tech.json": TECH, "rules.json": RULES, "facts.json": block, "good.json": routes}

    # an M4 landing run 0.3 um on beyond its V4
    bad = copy.deepcopy(routes)
    route = net_of(bad, "clknet_1")
    wire = next(wire for wire in route["wires"] if wire["layer"] == "M4")
    wire["rect"][2] += 300
    write["bad_landing.json"] = bad

    # a V4 of a trunk on the M5 strap
    bad = copy.deepcopy(routes)
    net_of(bad, "clknet_0")["vias"].append({"name": "VIA45", "at": [5460, 3012]})
    write["bad_strap.json"] = bad

    # an M6 wire of one trunk 0.016 um from another trunk's M6 spine, half its spacing
    bad = copy.deepcopy(routes)
    spine = next(wire for wire in net_of(bad, "clknet_1")["wires"] if wire["layer"] == "M6")
    close = [spine["rect"][0], spine["rect"][1] + 48, spine["rect"][2], spine["rect"][3] + 48]
    net_of(bad, "clknet_2")["wires"].append({"layer": "M6", "rect": close})
    write["bad_spacing.json"] = bad

    for name, data in write.items():
        (HERE / name).write_text(json.dumps(data, indent=1) + "\n")
    print(f"generate: {len(write)} files in {HERE}")


if __name__ == "__main__":
    main()
