"""Product rule set of the block: generated from the installed kit, and checked on the routed block.

    rules.py generate --platform DIR --vt L SL --out build/catnip_itm/rules
    rules.py check --rules build/catnip_itm/rules.json --facts build/catnip_itm/rules_facts.json

generate writes NAME.json and NAME.tcl. check reads the facts that flow/rules_export.tcl
takes from a routed database and exits 1 on any violation.
"""

import argparse
import gzip
import itertools
import json
import math
import pathlib
import re
import sys

RULES_VERSION = 1

# m7 band plan: 32 tracks reserved in every 128, centred in the period
M7_PERIOD_TRACKS = 128
M7_RESERVED_TRACKS = 32
M7_FIRST_RESERVED = 48

TRUNK_LAYERS = ["M5", "M6"]
# lower layers within this distance of a pin of the net count as pin access
PIN_ACCESS_UM = 1.0

PADDING_SITES = 1
COMPLEX_GATE_INPUTS = 4


# liberty reading

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def liberty_cells(text):
    """Yield (cell name, body) for every cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def top_groups(body, kind):
    """Yield (name, body) of the groups of one kind directly in body."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), body[match.end():index - 1]


def cell_pins(body):
    pins = {}
    for name, pin_body in top_groups(body, "pin"):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "function": function.group(1) if function else None,
        }
    return pins


# boolean functions as truth tables

def truth_table(expression, inputs):
    """Evaluate a Liberty function over all input combinations; returns a bit mask."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&|+^]|[01]", expression)
    position = 0
    size = 1 << len(inputs)
    full = (1 << size) - 1

    def variable(name):
        index = inputs.index(name)
        return sum(1 << row for row in range(size) if row >> index & 1)

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = parse_or()
            take()
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        else:
            value = variable(token)
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def parse_and():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value |= parse_xor()
        return value

    return parse_or()


def is_single_term(table, width):
    """True for AND, NAND, OR and NOR gates with any input inversions."""
    size = 1 << width
    ones = bin(table).count("1")
    return ones == 1 or ones == size - 1


def is_full_adder(tables, width):
    if width != 3:
        return False
    rows = range(8)
    majority = sum(1 << row for row in rows if bin(row).count("1") >= 2)
    parity = sum(1 << row for row in rows if bin(row).count("1") % 2)
    found = {table & 0xFF for table in tables} | {~table & 0xFF for table in tables}
    return majority in found and parity in found


def classify(cell, body):
    """Return the padding class of a cell, or None."""
    pins = cell_pins(body)
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = [pin for pin in pins.values() if pin["direction"] == "output" and pin["function"]]
    sequential = any(True for kind in ("ff", "latch", "statetable") for _ in top_groups(body, kind))
    if sequential:
        if "SE" in pins and "SI" in pins:
            return "scan flop"
        return None
    if not outputs or not inputs:
        return None
    tables = [truth_table(pin["function"], inputs) for pin in outputs]
    if is_full_adder(tables, len(inputs)):
        return "full adder"
    if len(inputs) >= COMPLEX_GATE_INPUTS and not all(is_single_term(table, len(inputs)) for table in tables):
        return "complex gate"
    return None


def padding_masters(libraries):
    masters = {}
    for library in libraries:
        for cell, body in liberty_cells(liberty_text(library)):
            kind = classify(cell, body)
            if kind:
                masters[cell] = kind
    return dict(sorted(masters.items()))


# m7 tracks

def m7_tracks(make_tracks):
    text = pathlib.Path(make_tracks).read_text()
    match = re.search(r"make_tracks\s+M7\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)", text)
    if not match:
        sys.exit(f"rules: no M7 track definition in {make_tracks}")
    return float(match.group(1)), float(match.group(2))


def reserved_bands(rules, x_low, x_high):
    """Reserved M7 bands (left, right) in um that overlap [x_low, x_high]."""
    band = rules["reserved_m7"]
    pitch = band["pitch_um"]
    offset = band["offset_um"]
    period = band["period_tracks"]
    bands = []
    first = math.floor((x_low - offset) / pitch / period) - 1
    last = math.ceil((x_high - offset) / pitch / period) + 1
    for index in range(first, last + 1):
        start_track = index * period + band["first_reserved_track"]
        end_track = start_track + band["reserved_tracks"] - 1
        left = offset + start_track * pitch - pitch / 2
        right = offset + end_track * pitch + pitch / 2
        if right > x_low and left < x_high:
            bands.append((round(left, 4), round(right, 4)))
    return bands


def generate(args):
    platform = pathlib.Path(args.platform)
    libraries = []
    for vt in args.vt:
        libraries += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}VT_SS_nldm_*.lib*"))
    libraries = [path for path in libraries if "FAKE" not in path.name]
    if not libraries:
        sys.exit(f"rules: no Liberty for {args.vt} under {platform}")
    masters = padding_masters(libraries)
    offset, pitch = m7_tracks(platform / "openRoad" / "make_tracks.tcl")

    rules = {
        "version": RULES_VERSION,
        "padding": {"sites": PADDING_SITES, "masters": masters},
        "reserved_m7": {
            "layer": "M7",
            "pitch_um": pitch,
            "offset_um": offset,
            "period_tracks": M7_PERIOD_TRACKS,
            "reserved_tracks": M7_RESERVED_TRACKS,
            "first_reserved_track": M7_FIRST_RESERVED,
        },
        "clock_trunk": {"layers": TRUNK_LAYERS, "pin_access_um": PIN_ACCESS_UM},
        "sources": [str(path) for path in libraries],
    }
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".json").write_text(json.dumps(rules, indent=1) + "\n")

    lines = [
        "# generated by flow/rules.py from the installed kit",
        f"set rules_padding_sites {PADDING_SITES}",
        "set rules_padding_masters {" + " ".join(masters) + "}",
        f"set rules_m7_pitch {pitch}",
        f"set rules_m7_offset {offset}",
        f"set rules_m7_period_tracks {M7_PERIOD_TRACKS}",
        f"set rules_m7_reserved_tracks {M7_RESERVED_TRACKS}",
        f"set rules_m7_first_reserved {M7_FIRST_RESERVED}",
        "set rules_trunk_layers {" + " ".join(TRUNK_LAYERS) + "}",
    ]
    out.with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    counts = {}
    for kind in masters.values():
        counts[kind] = counts.get(kind, 0) + 1
    print(f"rules: {len(masters)} padded masters {counts}, M7 pitch {pitch} um")


# checks on the routed block

def check_reserved(rules, facts):
    failures = []
    for shape in facts["m7_shapes"]:
        x_low, _, x_high, _ = shape["rect"]
        for left, right in reserved_bands(rules, x_low, x_high):
            if x_high > left and x_low < right:
                failures.append(f"reserved M7 band {left}..{right} um holds a wire of {shape['net']} at {shape['rect']}")
                break
    return failures


def distance(rect, box):
    dx = max(box[0] - rect[2], rect[0] - box[2], 0)
    dy = max(box[1] - rect[3], rect[1] - box[3], 0)
    return math.hypot(dx, dy)


def check_trunks(rules, facts):
    trunk = rules["clock_trunk"]
    allowed = set(trunk["layers"])
    order = facts["layers"]
    lowest = min(order.index(layer) for layer in allowed)
    failures = []
    if not facts["clock_nets"]:
        return ["no clock net found; the facts are incomplete"]
    for net in facts["clock_nets"]:
        if not net["trunk"]:
            continue
        for segment in net["segments"]:
            if order.index(segment["layer"]) >= lowest:
                continue
            rect = segment["rect"]
            reach = min((distance(rect, pin) for pin in net["pins"]), default=math.inf)
            corners = [(rect[0], rect[1]), (rect[2], rect[3])]
            far = max(min(distance((x, y, x, y), pin) for pin in net["pins"]) for x, y in corners) if net["pins"] else math.inf
            if reach > trunk["pin_access_um"] or far > trunk["pin_access_um"]:
                failures.append(f"clock trunk {net['net']} has a {segment['layer']} wire at {rect} beyond pin access")
    return failures


def check_padding(rules, facts):
    masters = rules["padding"]["masters"]
    need = rules["padding"]["sites"] * facts["site_width_um"]
    failures = []
    cells = sorted(facts["cells"], key=lambda cell: (cell["row"], cell["x"][0]))
    for _, row in itertools.groupby(cells, key=lambda cell: cell["row"]):
        row = [cell for cell in row if not cell.get("filler")]
        for index, cell in enumerate(row):
            if cell["master"] not in masters:
                continue
            if index > 0 and cell["x"][0] - row[index - 1]["x"][1] < need - 1e-6:
                failures.append(f"{cell['name']} ({cell['master']}) has {row[index - 1]['name']} within one site on its left")
            if index + 1 < len(row) and row[index + 1]["x"][0] - cell["x"][1] < need - 1e-6:
                failures.append(f"{cell['name']} ({cell['master']}) has {row[index + 1]['name']} within one site on its right")
    listed = sum(1 for cell in cells if cell["master"] in masters)
    if listed == 0:
        failures.append("no instance of a padded master found; the facts are incomplete")
    return failures


CHECKS = {
    "reserved_m7": check_reserved,
    "clock_trunk": check_trunks,
    "padding": check_padding,
}


def check(args):
    rules = json.loads(pathlib.Path(args.rules).read_text())
    facts = json.loads(pathlib.Path(args.facts).read_text())
    failed = 0
    for name, function in CHECKS.items():
        try:
            failures = function(rules, facts)
        except (KeyError, ValueError, TypeError) as error:
            failures = [f"cannot run: {error!r}"]
        status = "FAIL" if failures else "pass"
        print(f"{name}: {status} ({len(failures)} violations)")
        for line in failures[:args.show]:
            print(f"  {line}")
        failed += bool(failures)
    print("rules: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--platform", required=True)
    make.add_argument("--vt", nargs="+", default=["L", "SL"])
    make.add_argument("--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--rules", required=True)
    judge.add_argument("--facts", required=True)
    judge.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
