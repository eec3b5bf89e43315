# ============================================================================
# stream.py   GDS of a routed level from its DEF
# ============================================================================

# KLayout runs this in batch mode and gives the inputs as variables (-rd).

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, which
    # would drop the vias of a DEF read from elsewhere, so absolute paths are
    # given here.
    config.lef_files = lefs.split()
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cells take their layout from the GDS files. Vias that the DEF reader
    # made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    allowed = re.compile(empty) if empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"stream: {cell.name} has no GDS and stays empty")
            else:
                print(f"stream: ERROR {cell.name} has no GDS")
                errors += 1
    for cell in result.top_cells():
        if cell.name != top:
            print(f"stream: ERROR {cell.name} is not placed in {top}")
            errors += 1

    # No timestamps, so that two builds of one commit give the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(out, save_options)
    print(f"stream: wrote {out} with {result.cells()} cells")
    return 1 if errors else 0


sys.exit(main())
