"""Count the synthesized cells by kind from Yosys's stat -json."""

import json
import pathlib
import re
import sys

KINDS = [
    ("flop", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("macro", re.compile(r"^fakeram")),
    ("buffer", re.compile(r"^(BUF|HB|INV|CKINV)")),
    ("tie", re.compile(r"^TIE")),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "logic"


def main():
    # tee also captures yosys's log lines ahead of the json
    text = pathlib.Path(sys.argv[1]).read_text()
    stat = json.loads(text[text.index("\n{") + 1:])
    design = stat.get("design") or next(iter(stat["modules"].values()))
    cells = design["num_cells_by_type"]
    totals = {}
    for cell, count in cells.items():
        totals[kind_of(cell)] = totals.get(kind_of(cell), 0) + count
    vt = {"L": 0, "SL": 0}
    for cell, count in cells.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match and match.group(1) in vt:
            vt[match.group(1)] += count
    lines = [f"cells {sum(cells.values())}", f"area_um2 {design.get('area', 0):.1f}"]
    lines += [f"{kind} {count}" for kind, count in sorted(totals.items())]
    lines += [f"vt_{flavour} {count}" for flavour, count in vt.items()]
    pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(" ".join(lines))


if __name__ == "__main__":
    main()
