# =====================================================================
# merge_gds.py : KLayout stream of a DEF with its cells' GDS
# =====================================================================

# Run as klayout -zz -r tools/merge_gds.py with -rd tech_file, in_def,
# design_name, in_files, allow_empty and out_file.

import re
import sys

import pya


def merge(tech_file, in_def, design_name, in_files, allow_empty, out_file):
    technology = pya.Technology()
    technology.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)
    top = layout.cell(design_name)

    # The DEF reader draws each cell from its LEF. Those drawings are
    # emptied and marked as not yet defined, so that the first GDS that
    # holds a cell fills it. A hardened block's GDS carries the kit's
    # cells too; later copies of a cell are skipped, not added onto it.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in in_files.split():
        print(f"reading {path}")
        layout.read(path, options)

    # Only the design's own tree is written.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                print(f"cell {cell.name} has no layout, as allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
    result.write(out_file)
    return errors


sys.exit(merge(tech_file, in_def, design_name, in_files, allow_empty, out_file))  # noqa: F821
