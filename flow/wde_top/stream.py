# ============================================================================
# stream.py   Top GDS with the partitions' own layouts
# ============================================================================

# KLayout runs this in batch mode and gives the inputs as variables (-rd).

import re
import sys

import pya


def shapes_by_layer(layout, cell):
    """Shapes of one cell as text, sorted, under each layer and datatype.

    Boxes are compared as polygons, since the DEF reader draws vias as
    polygons where a GDS file holds boxes. The reader also names its layers,
    so one layer and datatype can have two entries in the layer table, and
    their shapes are taken together.
    """
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = [str(shape.polygon if shape.polygon else shape.text) for shape in cell.shapes(index).each()]
        if items:
            found.setdefault((info.layer, info.datatype), []).extend(items)
    return {key: sorted(items) for key, items in found.items()}


def read_layouts(layout, paths):
    """Fill the empty cells from the GDS files, first file first.

    The partitions' GDS files hold the kit's cells and vias again. A cell
    that is already filled keeps its layout, so nothing is drawn twice, and
    every skipped copy must match the one kept.
    """
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    errors = 0
    for path in paths:
        filled = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        layout.read(path, options)

        alone = pya.Layout()
        alone.read(path)
        compared = 0
        for cell in alone.each_cell():
            if cell.name not in filled:
                continue
            kept = layout.cell(cell.name)
            if shapes_by_layer(alone, cell) != shapes_by_layer(layout, kept):
                print(f"stream: ERROR {cell.name} in {path} differs from the copy already read")
                errors += 1
            compared += 1
        print(f"stream: {path} read, {compared} cells already present and compared")
    return errors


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

    # Cells and partitions take their layout from the GDS files. Vias that
    # the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    errors = read_layouts(layout, gds.split())

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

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
