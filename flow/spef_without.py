"""Copy a SPEF without the *D_NET sections of the named nets.

The closing ECO reads the input database's extracted parasitics after its edits. A net
whose pins the ECO changed keeps its name, so the SPEF would give it the wire and loads it
had before the edit; with its section left out, the net keeps the estimate from its global
route. Every name must be found in the name map and must have a section, else the copy
fails.
"""

import argparse
import pathlib
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in pathlib.Path(args.nets).read_text().splitlines() if line.strip()}
    lines = pathlib.Path(args.spef).read_text().splitlines(keepends=True)

    # *NAME_MAP lines map an index (*12) to a net or instance name
    index_of = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                index_of[unescape(name.strip())] = index
            elif line.strip():
                in_map = False
    missing = [name for name in wanted if unescape(name) not in index_of]
    if missing:
        sys.exit(f"spef_without: {len(missing)} nets not in the name map, such as {missing[0]}")
    drop = {index_of[unescape(name)] for name in wanted}

    out = []
    dropped = 0
    skipping = False
    for line in lines:
        if line.startswith("*D_NET"):
            skipping = line.split()[1] in drop
            dropped += int(skipping)
        if not skipping:
            out.append(line)
        if skipping and line.startswith("*END"):
            skipping = False
    if dropped != len(drop):
        sys.exit(f"spef_without: {dropped} sections dropped of {len(drop)} nets named")
    pathlib.Path(args.out).write_text("".join(out))
    print(f"spef_without: {dropped} nets left out of {args.spef}")


if __name__ == "__main__":
    main()
