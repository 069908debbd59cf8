# deliberate test bug: status_in[5] moves one Metal2 track east in the layout, off the x of status_out[5] of the instance above
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
block = layout.top_cells()[0]
pins = block.shapes(layout.layer(10, 2))
labels = block.shapes(layout.layer(10, 25))
step = round(0.48 / layout.dbu)
height = block.bbox().top

label = next(shape for shape in labels.each(db.Shapes.STexts) if shape.text.string == "status_in[5]")
pin = next(shape for shape in pins.each() if shape.is_box() and shape.box.top == height
           and shape.box.contains(db.Point(label.text.x, label.text.y)))
pin.box = pin.box.moved(step, 0)
label.text = label.text.moved(step, 0)
layout.write(path)
print(f"seam_north_pin: status_in[5] now at x = {pin.box.left * layout.dbu:.3f} um in {path}")
