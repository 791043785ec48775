"""Hold the placed block and the flow's settings to the floorplan and scan targets.

    gate.py --facts build/catnip_itm/gate_facts.json --rules build/catnip_itm/rules.json --settings FILE

FILE holds the flow's settings as NAME=VALUE lines (make print-settings). Exits 1 on any miss.
"""

import argparse
import json
import pathlib
import sys

import rules

UTILIZATION_PCT = (50.0, 70.0)
ASPECT = (1.3, 1.7)
SOUTH_BAND_UM = 60.0
CHANNEL_UM = 20.0
HALO_UM = 2.0
SCAN_CHAINS = 8
TALL = "fakeram7_2048x39"
SMALL = "fakeram_256x64"
SOUTH_PINS = ["vclk", "scan_clk", "rst_n", "test_mode", "scan_en"] + [f"scan_in[{bit}]" for bit in range(8)] + [
    f"scan_out[{bit}]" for bit in range(8)]
EPSILON = 0.1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_utilization(facts, settings, rule_set):
    core = facts["core"]
    macro_area = sum(area(macro["box"]) for macro in facts["macros"])
    value = 100 * (facts["cell_area_um2"] + macro_area) / area(core)
    low, high = UTILIZATION_PCT
    if not low <= value <= high:
        return [f"utilization {value:.1f}% outside {low}..{high}%"]
    return []


def check_outline(facts, settings, rule_set):
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        return [f"outline {width:.1f} x {height:.1f} um is not about 1.5:1 with the long side west to east"]
    return []


def tall_macros(facts):
    return [macro for macro in facts["macros"] if macro["master"] == TALL]


def check_keepouts(facts, settings, rule_set):
    failures = []
    halos = [grow(macro["box"], HALO_UM - EPSILON) for macro in facts["macros"]]
    for cell in facts["cells"]:
        for halo, macro in zip(halos, facts["macros"]):
            if overlaps(cell, halo):
                failures.append(f"a cell at {cell} lies in the halo of {macro['name']}")
                break
    core = facts["core"]
    tall = tall_macros(facts)
    if tall:
        band = min(macro["box"][1] for macro in tall) - core[1]
        if band < SOUTH_BAND_UM:
            failures.append(f"south band {band:.1f} um, under {SOUTH_BAND_UM} um")
    return failures


def pin_edge(macro):
    """West for r0 (the kit's pins are on the west edge), east when mirrored."""
    return "west" if macro["orient"] in ("R0", "MX") else "east"


def check_macros(facts, settings, rule_set):
    failures = []
    core = facts["core"]
    die_middle = (facts["die"][0] + facts["die"][2]) / 2
    tall = tall_macros(facts)
    for macro in tall:
        box = macro["box"]
        if macro["orient"] not in ("R0", "MY"):
            failures.append(f"{macro['name']} stands {macro['orient']}, not upright with its pins on a long edge")
        if abs(box[3] - core[3]) > EPSILON:
            failures.append(f"{macro['name']} is not flush with the north core edge")
        edge = pin_edge(macro)
        facing = [core[0]] if edge == "west" else [core[2]]
        for other in facts["macros"]:
            if other is macro or not (other["box"][1] < box[3] and box[1] < other["box"][3]):
                continue
            if edge == "west" and other["box"][2] <= box[0] + EPSILON:
                facing.append(other["box"][2])
            if edge == "east" and other["box"][0] >= box[2] - EPSILON:
                facing.append(other["box"][0])
        gap = box[0] - max(facing) if edge == "west" else min(facing) - box[2]
        if gap < CHANNEL_UM:
            failures.append(f"{macro['name']} faces {gap:.1f} um on its pin edge ({edge}), under {CHANNEL_UM} um")
    for macro in tall:
        x = center(macro["box"])[0]
        if macro["name"].startswith("u_line_buffer.") and x > die_middle:
            failures.append(f"{macro['name']} of line buffer 1 lies east of the centre")
        if macro["name"].startswith("u_guided_filter.u_coef_buffer.") and x < die_middle:
            failures.append(f"{macro['name']} of line buffer 2 lies west of the centre")
    for macro in facts["macros"]:
        if macro["master"] == SMALL:
            if center(macro["box"])[0] < die_middle or macro["box"][1] - core[1] > EPSILON:
                failures.append(f"{macro['name']} is not in the south-east flush with the south edge")
    counts = {TALL: len(tall), SMALL: sum(macro["master"] == SMALL for macro in facts["macros"])}
    if counts != {TALL: 9, SMALL: 4}:
        failures.append(f"macro counts {counts}, nine {TALL} and four {SMALL} expected")
    return failures


def check_pins(facts, settings, rule_set):
    failures = []
    die = facts["die"]
    tall = tall_macros(facts)
    band_top = min((macro["box"][1] for macro in tall), default=die[3])
    width = die[2] - die[0]
    pins = {pin["name"]: pin for pin in facts["pins"] if not pin.get("supply")}
    for name, pin in pins.items():
        box = pin["box"]
        x, y = center(box)
        if name.startswith("s_axis_"):
            if box[0] > die[0] + EPSILON or not die[1] <= y <= band_top:
                failures.append(f"{name} is not on the west edge at the band's height")
        elif name.startswith("m_axis_"):
            if box[2] < die[2] - EPSILON or not die[1] <= y <= band_top:
                failures.append(f"{name} is not on the east edge at the band's height")
        elif name in SOUTH_PINS:
            if box[1] > die[1] + EPSILON or not die[0] + width / 3 <= x <= die[2] - width / 3:
                failures.append(f"{name} is not in the middle of the south edge")
        else:
            failures.append(f"{name} is a port the plan does not name")
    missing = [name for name in SOUTH_PINS if name not in pins]
    if missing:
        failures.append(f"ports missing: {missing}")
    return failures


def check_scan(facts, settings, rule_set):
    failures = []
    flops = facts["flops"]
    plain = [flop["name"] for flop in flops if not flop["master"].startswith("SDF")]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    by_input = {}
    for flop in flops:
        by_input.setdefault(flop["si"], []).append(flop)
    # port and repair buffers sit on the chains: a net reaches whatever its buffers drive
    driven = {}
    for source, sink in facts.get("buffers", []):
        driven.setdefault(source, []).append(sink)

    def reach(net):
        found, todo = {net}, [net]
        while todo:
            for sink in driven.get(todo.pop(), []):
                if sink not in found:
                    found.add(sink)
                    todo.append(sink)
        return found

    pins = {pin["name"]: pin for pin in facts["pins"]}
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = pins.get(f"scan_in[{chain}]")
        end = pins.get(f"scan_out[{chain}]")
        if not start or not end:
            failures.append(f"chain {chain} has no scan ports")
            continue
        net = start["net"]
        length = 0
        while True:
            nets = reach(net)
            following = [flop for item in nets for flop in by_input.get(item, [])]
            if end["net"] in nets and not following:
                break
            if len(following) != 1:
                failures.append(f"chain {chain} breaks after {length} flops at net {net} ({len(following)} scan inputs)")
                break
            flop = following[0]
            if flop["name"] in seen:
                failures.append(f"chain {chain} loops at {flop['name']}")
                break
            seen.add(flop["name"])
            length += 1
            net = flop["q"]
        lengths.append(length)
    unchained = len(flops) - len(seen)
    if unchained:
        failures.append(f"{unchained} flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not balanced: {lengths}")
    return failures


def check_layers(facts, settings, rule_set):
    failures = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"signals route to {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        failures.append(f"signals start at {settings.get('MIN_ROUTING_LAYER')}")
    die = facts["die"]
    blocked = [obstruction["box"] for obstruction in facts["obstructions"] if obstruction["layer"] == "M7"]
    for left, right in rules.reserved_bands(rule_set, die[0], die[2]):
        left, right = max(left, die[0]), min(right, die[2])
        if not any(box[0] <= left + 1e-3 and box[2] >= right - 1e-3 and box[1] <= die[1] + 1e-3 and box[3] >= die[3] - 1e-3
                   for box in blocked):
            failures.append(f"reserved M7 band {left:.3f}..{right:.3f} um is not blocked")
    return failures


CHECKS = {
    "utilization": check_utilization,
    "outline": check_outline,
    "keepouts": check_keepouts,
    "macros": check_macros,
    "pins": check_pins,
    "scan": check_scan,
    "layers": check_layers,
}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            settings[name.strip()] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    facts = json.loads(pathlib.Path(args.facts).read_text())
    rule_set = json.loads(pathlib.Path(args.rules).read_text())
    settings = read_settings(args.settings)
    failed = 0
    for name, check in CHECKS.items():
        try:
            failures = check(facts, settings, rule_set)
        except (KeyError, ValueError, TypeError, ZeroDivisionError) as error:
            failures = [f"cannot run: {error!r}"]
        print(f"{name}: {'FAIL' if failures else 'pass'}")
        for line in failures[:10]:
            print(f"  {line}")
        failed += bool(failures)
    print("gate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
