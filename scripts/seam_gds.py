#!/usr/bin/env python3
import sys

import klayout.db as db


def main(block_gds, pitch_um, output):
    layout = db.Layout()
    layout.read(block_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"seam_gds: FAIL: {block_gds} has {len(tops)} top cells")
    block = tops[0]
    pitch = round(float(pitch_um) / layout.dbu)
    height = block.bbox().height()
    if height != pitch:
        raise SystemExit(f"seam_gds: FAIL: {block.name} is {height * layout.dbu:.3f} um tall, not the pitch of {pitch_um} um")

    # Lower instance at the origin, upper one a pitch above, both R0 as the column places them.
    stack = layout.create_cell(f"{block.name}_stack")
    stack.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
    stack.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.R0, 0, pitch)))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(output, options)
    print(f"seam_gds: {output}: two {block.name} at (0, 0) and (0, {pitch_um}), box {stack.bbox().to_dtype(layout.dbu)}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: seam_gds.py BLOCK.gds PITCH_UM STACK.gds")
    sys.exit(main(*sys.argv[1:]))
