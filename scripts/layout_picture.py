"""Draws the boxes from scripts/layout_boxes.tcl and saves a small PNG (klayout -zz -r)."""
import os
import sys

import pya

# ARGUMENTS
boxes_path = os.environ["PICTURE_BOXES"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
if not os.path.isfile(boxes_path):
    sys.exit(f"layout_picture: {boxes_path} not found")

# ONE LAYER PER KIND
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("sittang_demap")
kinds = ["die", "obstruction", "macro", "cell", "spare", "strap"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
counts = dict.fromkeys(kinds, 0)
with open(boxes_path) as lines:
    for line in lines:
        kind, *numbers = line.split()
        if kind not in layers or len(numbers) != 4:
            sys.exit(f"layout_picture: cannot read the line {line.strip()!r}")
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, numbers)))
        counts[kind] += 1
if counts["die"] != 1 or counts["macro"] == 0 or counts["cell"] == 0:
    sys.exit(f"layout_picture: unexpected content {counts}")

# STYLE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("sittang_demap"), index)
styles = {"die": (0x000000, 1), "obstruction": (0xc0c0c0, 2), "macro": (0x2050a0, 0),
          "cell": (0xd06020, 0), "spare": (0x10a040, 0), "strap": (0xa08000, 1)}
for kind in kinds:
    props = pya.LayerPropertiesNode()
    props.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    colour, pattern = styles[kind]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

# SAVE
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} from {counts}")
