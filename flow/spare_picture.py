# ============================================================================
# spare_picture.py   Layout picture with the spare islands marked
# ============================================================================

import re

import pya

MARK_LAYER = (1000, 0)
GROW_UM = 1.5


def lef_sizes(files):
    sizes = {}
    for name in files.split():
        master = None
        for line in open(name):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def spare_boxes(def_file, sizes):
    """Island outlines in um, each the box round its spare cells."""
    units = 1000.0
    islands = {}
    inside = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*-\s+(spare_\d+_\d+)_[a-z0-9]+_\d+\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if inside and found:
            width, height = sizes[found.group(2)]
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            box = islands.setdefault(found.group(1), [x, y, x + width, y + height])
            box[0] = min(box[0], x)
            box[1] = min(box[1], y)
            box[2] = max(box[2], x + width)
            box[3] = max(box[3], y + height)
    return islands


sizes = lef_sizes(lefs)
islands = spare_boxes(def_file, sizes)
if not islands:
    raise RuntimeError(f"no spare island in {def_file}")

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
cell = layout.cell(top)
marks = layout.layer(*MARK_LAYER)
for x0, y0, x1, y1 in islands.values():
    cell.shapes(marks).insert(pya.DBox(x0 - GROW_UM, y0 - GROW_UM, x1 + GROW_UM, y1 + GROW_UM))

view.add_missing_layers()
shown = {int(number) for number in keep.split()}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    if source == MARK_LAYER:
        properties.fill_color = 0xffff00
        properties.frame_color = 0xffff00
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.visible = properties.source_layer in shown
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = cell.dbbox()
width = int(box.width() / float(resolution))
view.save_image(out, width, int(width * box.height() / box.width()))
print(f"spare picture: {len(islands)} islands marked, {out}")
