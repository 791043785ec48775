"""Write a stage's stamp file only when the content of its inputs or settings changes.

make compares dates, so each stage depends on its stamp, and the stamp's date moves
only when the sha256 of the stage's input files and settings differs from the last run.
"""

import argparse
import hashlib
import pathlib
import sys


def digest(files, settings):
    total = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for item in settings:
        total.update(b"setting\0" + item.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    value = digest(args.files, args.settings)
    if stamp.is_file() and stamp.read_text().strip() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
