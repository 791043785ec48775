"""Clock trunk nets that break the pin access rule, with the windows that their access needs.

Reads the rule set (rules.json) and the clock-net facts that flow/trunk.tcl writes, and checks
each trunk net alone with the rule report's own check (flow/rules.py). For every failing net
it prints one line 'net NAME COUNT' and then one line 'window X0 Y0 X1 Y1' (um) for each
box that its access needs free: the cell of each pin below the trunk layers grown by the
largest reach of the rule and a margin, and each failing wire piece grown by the margin.
"""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import rules  # noqa: E402

PIECE = re.compile(r"has a (\S+) wire of [\d.]+ um at \[([^\]]+)\]")


def failing_nets(rule_set, facts):
    """(net, [(layer, rect)]) for each trunk net that the rule report's check fails."""
    found = []
    for net in facts["clock_nets"]:
        if not net["trunk"]:
            continue
        failures = rules.check_trunks(rule_set, {"layers": facts["layers"], "clock_nets": [net]})
        pieces = []
        for line in failures:
            match = PIECE.search(line)
            if not match:
                sys.exit(f"trunk_nets: cannot read the check's line: {line}")
            pieces.append((match.group(1), [float(value) for value in match.group(2).split(",")]))
        if pieces:
            found.append((net, pieces))
    return found


def windows(rule_set, facts, net, pieces, margin):
    trunk = rule_set["clock_trunk"]
    order = facts["layers"]
    lowest = min(order.index(layer) for layer in trunk["layers"])
    reach_x = max(value[0] for value in trunk["reach_um"].values())
    reach_y = max(value[1] for value in trunk["reach_um"].values())
    boxes = []
    for pin in net["pins"]:
        if order.index(pin["layer"]) >= lowest:
            continue
        box = pin["cell"] or pin["rect"]
        boxes.append([box[0] - reach_x - margin, box[1] - reach_y - margin, box[2] + reach_x + margin, box[3] + reach_y + margin])
    for _, rect in pieces:
        boxes.append([rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin])
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--margin", type=float, default=0.2, help="um added around each box")
    args = parser.parse_args()
    rule_set = json.loads(pathlib.Path(args.rules).read_text())
    facts = json.loads(pathlib.Path(args.facts).read_text())
    if not facts.get("clock_nets"):
        sys.exit("trunk_nets: no clock net in the facts")
    for net, pieces in failing_nets(rule_set, facts):
        print(f"net {net['net']} {len(pieces)}")
        for box in windows(rule_set, facts, net, pieces, args.margin):
            print("window " + " ".join(f"{value:.4f}" for value in box))
    return 0


if __name__ == "__main__":
    sys.exit(main())
