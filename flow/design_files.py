"""Print the RTL file list: design.json's files, else every .sv file of the RTL folder."""

import json
import pathlib
import sys


def main():
    design = pathlib.Path(sys.argv[1])
    folder = pathlib.Path(sys.argv[2])
    if design.is_file():
        files = json.loads(design.read_text()).get("files") or []
        if files:
            print(" ".join(files))
            return
    print(" ".join(str(path) for path in sorted(folder.glob("*.sv"))))


if __name__ == "__main__":
    main()
