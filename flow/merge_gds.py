"""GDS of a routed level: its DEF with the cells' own layouts (KLayout, klayout -b -r)."""

import os
import re
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(os.environ["GDS_TECH"])
    options = tech.load_layout_options
    # The reader looks for relative LEF paths in the DEF's folder. A block's
    # LEF that it misses becomes an empty macro, and a mirrored copy of the
    # block then lands one block width west of its place, so every path is
    # made absolute here.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(os.environ["GDS_DEF"], options)
    top_name = os.environ["GDS_TOP"]
    top = layout.cell(top_name)

    # The cells read from LEF hold only pins and obstructions; their drawn
    # layouts replace them. Vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    # A block's GDS brings the cells again; each read replaces a cell's
    # content, so that no cell ends up with its shapes twice.
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in os.environ["GDS_CELLS"].split():
        layout.read(path, merge)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    allowed = re.compile(os.environ.get("GDS_EMPTY", "^$"))
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
    missing = [name for name in empty if not allowed.match(name)]
    for name in empty:
        print(f"gds: {name} has no layout{'' if name in missing else ', as allowed'}")
    result.write(os.environ["GDS_OUT"])
    print(f"gds: {os.environ['GDS_OUT']} with {result.cells()} cells")
    return 1 if missing else 0


sys.exit(main())
