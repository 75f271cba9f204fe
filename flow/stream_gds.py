import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are named with their full paths, because the technology file
    # counts its own from the DEF's folder and would lose the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL ABSTRACTS
    # A cell made from a LEF macro holds only its abstract. It is cleared and then
    # filled from the cell layouts, which are matched by name. Via cells stay.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = [layout.cell(index) for index in top.each_child_cell()]
    for cell in placed:
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty)
    empty = sorted({cell.name for cell in placed
                    if cell.name in macros and cell.is_empty() and not allowed.search(cell.name)})
    if empty:
        print(f"stream_gds: FAIL, no layout for {len(empty)} cells: {' '.join(empty[:20])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"stream_gds: {args.out}, {len(placed)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
