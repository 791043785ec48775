"""Stream the routed DEF to GDS with the platform's layer map, the cells as instances of the kit's layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout (black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the .lyt names its lef relative to the def's folder, so the lefs are given by absolute path
    # here; a lost lef drops every signal via with a warning only
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # cell views from lef give way to the kit's layouts; the vias that the def reader made stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top and what it uses, nothing else
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    empty = sorted({cell.name for cell in out.each_cell() if cell.is_empty() and cell.name != args.top})
    missing = [name for name in empty if name not in args.empty]
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(missing)}")
    orphans = [cell.name for cell in out.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream_gds: cells outside the top: {', '.join(orphans)}")
    out.write(args.out)
    print(f"stream_gds: {args.out}, {sum(1 for _ in out.each_cell())} cells, black boxes {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
