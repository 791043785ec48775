"""Write a mode's SDC as one file for the hand-off views, the port file in place of its source line.

The port delays take the reference register that make views chose on the hand-off block
(flow/views_reference.tcl) as a named pin, in place of the sign-off helper's call, so that a
timer without the helper reads the view and times from the same register.

With --no-clock-driver the chip's driver stays on the data inputs only: write_timing_model counts
the clock port's driving cell into every arc of the model, which the chip's own clock tree
already drives.
"""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^source\s+(constraints/\S+\.sdc)\s*$")
DRIVER = re.compile(r"^(set_driving_cell\s.*)\[all_inputs\]\s*$")
HELPER_SOURCE = re.compile(r"^source\s+(\S+)\s*$")
HELPER_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
EXPANSION = re.compile(r"\{\*\}\$(\w+)")

# the helper's own commands and namespace; none of them may be left in a view
HELPER_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w*)")


def inline(path):
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {match.group(1)}")
            lines.extend(inline(match.group(1)))
            lines.append(f"# end of {match.group(1)}")
        else:
            lines.append(line)
    return lines


def read_reference(path):
    """The SDC it was chosen for, {clock: pin} and {clock: [(corner, mean_ps, pin_ps)]}."""
    sdc, pins, arrivals = None, {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["sdc"] and len(words) == 2:
            sdc = words[1]
        elif words[:1] == ["reference"] and len(words) == 3:
            pins[words[1]] = words[2]
        elif words[:1] == ["arrival"] and len(words) == 5:
            arrivals.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
        elif words:
            sys.exit(f"views_sdc: {path}: unknown line {line!r}")
    return sdc, pins, arrivals


def reference_comment(clock, pin, arrivals):
    figures = ", ".join(f"{corner} {mean:.1f} and {own:.1f} ps" for corner, mean, own in arrivals.get(clock, []))
    return (f"# port delays on {clock} count from {pin}, the register clock pin nearest the mean {clock} "
            f"arrival at every corner on the hand-off block (mean and this pin: {figures})")


def resolve(lines, helper, pins, arrivals):
    """The lines with the helper's source line dropped and its reference written out."""
    clocks = {}
    resolved = []
    for line in lines:
        if line.lstrip().startswith("#"):
            resolved.append(line)
            continue
        source = HELPER_SOURCE.match(line)
        if source and source.group(1) == helper:
            continue
        setting = HELPER_SET.match(line)
        if setting and setting.group(2) in pins:
            variable, clock = setting.groups()
            clocks[variable] = clock
            resolved.append(reference_comment(clock, pins[clock], arrivals))
            continue

        def words(match):
            clock = clocks.get(match.group(1))
            if clock is None:
                return match.group(0)
            return f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"

        resolved.append(EXPANSION.sub(words, line))
    return resolved


def faults(lines):
    """What keeps a timer without the sign-off helper from reading the lines, one string each."""
    found = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#"):
            continue
        if re.match(r"source\b", text):
            found.append(f"line {number} sources another file: {text}")
        if "{*}" in text:
            found.append(f"line {number} expands a Tcl list into the command's options: {text}")
        for word in HELPER_WORDS.findall(text):
            found.append(f"line {number} calls {word} of the sign-off helper: {text}")
    return found


def check(lines, name):
    problems = faults(lines)
    for problem in problems:
        print(f"{name}: {problem}")
    if problems:
        sys.exit(f"views_sdc: {name} needs the sign-off helper ({len(problems)} faults), no view written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="a mode's SDC, as constraints/NAME.MODE.sdc, or a view with --check")
    parser.add_argument("--out")
    parser.add_argument("--reference", help="the reference registers that flow/views_reference.tcl chose for this SDC")
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl", help="the sign-off helper, whose source line is dropped")
    parser.add_argument("--no-clock-driver", action="store_true")
    parser.add_argument("--check", action="store_true", help="only check a written view")
    args = parser.parse_args()

    # a view as written: it must read without the helper
    if args.check:
        check(pathlib.Path(args.sdc).read_text().splitlines(), args.sdc)
        print(f"views_sdc: {args.sdc} needs no sign-off helper")
        return
    if not args.out or not args.reference:
        parser.error("--out and --reference are needed to write a view")

    sdc, pins, arrivals = read_reference(args.reference)
    if sdc != args.sdc:
        sys.exit(f"views_sdc: {args.reference} was chosen for {sdc}, not {args.sdc}")
    # the view quotes each pin name in braces
    for clock, pin in pins.items():
        if "{" in pin or "}" in pin:
            sys.exit(f"views_sdc: the reference pin {pin} of {clock} has a brace, which the view can't quote")
    lines = resolve(inline(args.sdc), args.helper, pins, arrivals)

    if args.no_clock_driver:
        drivers = [index for index, line in enumerate(lines) if DRIVER.match(line)]
        if len(drivers) != 1:
            sys.exit(f"views_sdc: {args.sdc} has {len(drivers)} set_driving_cell lines on [all_inputs], expected 1")
        index = drivers[0]
        lines[index] = DRIVER.sub(r"\1[all_inputs -no_clocks]", lines[index])
        lines.insert(index, "# the clock port takes no driver: write_timing_model would count it into every arc")
        header = f"# {args.sdc} for the timing models, without a driver on the clock port; written by make views (flow/views_sdc.py)"
    else:
        header = f"# {args.sdc} as signed off, with the port file and the port delays' reference register in place; written by make views (flow/views_sdc.py)"

    check(lines, args.sdc)
    pathlib.Path(args.out).write_text("\n".join([header] + lines) + "\n")


if __name__ == "__main__":
    main()
