"""Time that the clocks must stand after a change of test_mode or scan_en, from the arrival
report of flow/settle.tcl.

The stand time of a control is its latest arrival over every pin class that it reaches, plus
the margin, rounded up to a whole ns. A line that does not parse, a missing or empty class, a
figure that is not a finite number of ps, and a missing control fail.
"""

import argparse
import math
import pathlib
import re
import sys

HEADER_KEYS = ("stage", "corner", "parasitics", "clock_mux")
REQUIRED_CLASSES = {
    "scan_en": ("scan_flop/SE", "clock_gate/SE", "clock_mux/select"),
    "test_mode": ("clock_mux/select", "reset_select"),
}
ARRIVAL = re.compile(r"arrival (\S+) (\S+) pins (\d+) max_ps (\S+) at (\S+) min_ps (\S+) at (\S+)")


def number(text):
    # nan and inf parse as floats but are no arrival
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_report(path, problems):
    header = {}
    classes = {}
    lines = path.read_text().splitlines()
    if not lines:
        problems.append(f"empty: {path.name} has no line")
    for index, line in enumerate(lines, 1):
        parts = line.split()
        match = ARRIVAL.fullmatch(line.strip())
        if match:
            control, name, pins, late, late_pin, early, early_pin = match.groups()
            late_ps = number(late)
            early_ps = number(early)
            if late_ps is None or early_ps is None or late_ps < early_ps:
                problems.append(f"unreadable: line {index} gives arrivals '{late}' and '{early}' ps")
                continue
            if int(pins) == 0:
                problems.append(f"empty: {control} class {name} has no pin")
                continue
            if (control, name) in classes:
                problems.append(f"unreadable: line {index} repeats {control} class {name}")
                continue
            classes[(control, name)] = (int(pins), late_ps, late_pin, early_ps, early_pin)
        elif len(parts) == 2 and parts[0] in HEADER_KEYS and parts[0] not in header:
            header[parts[0]] = parts[1]
        else:
            problems.append(f"unparsed: line {index}: {line}")
    for key in HEADER_KEYS:
        if key not in header:
            problems.append(f"missing: {path.name} lacks {key}")
    return header, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    args = parser.parse_args()
    path = pathlib.Path(args.report)

    problems = []
    if not path.is_file():
        problems.append(f"missing: {path} does not exist")
        header, classes = {}, {}
    else:
        header, classes = read_report(path, problems)
    for control, required in REQUIRED_CLASSES.items():
        for name in required:
            if (control, name) not in classes:
                problems.append(f"missing: {control} reaches no pin of class {name}")

    for key in HEADER_KEYS:
        if key in header:
            print(f"{key} {header[key]}")
    print(f"{'control':10} {'class':24} {'pins':>6} {'max ps':>8} {'min ps':>8}  latest pin")
    for (control, name), (pins, late_ps, late_pin, early_ps, _) in sorted(classes.items()):
        print(f"{control:10} {name:24} {pins:6d} {late_ps:8.1f} {early_ps:8.1f}  {late_pin}")
    print(f"margin_ps {args.margin_ps:.1f}")
    for control in REQUIRED_CLASSES:
        found = [(late_ps, name, late_pin) for (owner, name), (_, late_ps, late_pin, _, _) in classes.items()
                 if owner == control]
        if not found:
            continue
        late_ps, name, late_pin = max(found)
        stand_ns = math.ceil((late_ps + args.margin_ps) / 1000.0)
        print(f"stand {control} {stand_ns} ns after a change: latest arrival {late_ps:.1f} ps at {name} {late_pin}")

    for line in problems:
        print(line)
    verdict = "FAIL" if problems else "PASS"
    print(f"settle time of test_mode and scan_en: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
