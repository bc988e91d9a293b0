# GDS merge of a routed DEF

import re
import sys

import pya


def merge():
    lef_list = lefs.split()
    gds_list = cells.split()
    empty_ok = re.compile(allow_empty) if allow_empty else None

    # Read the DEF with the kit's layer map and LEFs given by full path.
    # The technology's own LEF list is relative to the DEF's folder, which drops the vias of a DEF written elsewhere.
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_list
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"gds_merge: {def_file} holds no cell {design}")
        return 1
    print(f"gds_merge: read {def_file} with {len(lef_list)} LEF file(s)")

    # Empty the cells that came from LEF, then take their drawn layouts from the cell libraries
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_list:
        layout.read(path)
        print(f"gds_merge: read cells from {path}")

    # Copy the design alone, which leaves the unused library cells behind
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    # Count cells still without a layout
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if empty_ok is not None and empty_ok.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != merged_top.cell_index():
            print(f"gds_merge: ERROR {cell.name} is placed nowhere")
            errors += 1

    if errors:
        return 1
    merged.write(gds_file)
    print(f"gds_merge: wrote {gds_file} with {merged.cells()} cell(s)")
    return 0


sys.exit(merge())
