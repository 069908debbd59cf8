#!/usr/bin/env python3
import sys

import klayout.db as db

from check_pins import read_lef, read_map, show

PARTNERS = (("status_in", "status_out"), ("scan_in", "scan_out"))
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GRID = 0.001                            # um, the database unit
BAND = 0.005                            # um either side of the seam


def drawing_keys(path):
    keys = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] in METALS and "NET" in words[1].split(","):
            keys[words[0]] = (int(words[2]), int(words[3]))
    return keys


def same(a, b):
    return max(abs(x - y) for x, y in zip(a, b)) < GRID / 2


# PARTNER PAIRS
# The upper instance's south pin must be the mirror image of the lower one's north pin across
# the seam: one layer, one x extent, one depth, and both ending exactly on the seam.
def pairs_meet(north, south, seam):
    apart = []
    names = sorted(name for name in north if any(name.startswith(inner + "[") for inner, _ in PARTNERS))
    for name in names:
        inner, outer = next(pair for pair in PARTNERS if name.startswith(pair[0] + "["))
        partner = outer + name[len(inner):]
        if len(north[name]) != 1 or len(south.get(partner, [])) != 1:
            apart.append(f"{name} has {len(north[name])} shapes, {partner} {len(south.get(partner, []))}")
            continue
        (layer, low), (other, high) = north[name][0], south[partner][0]
        if layer != other:
            apart.append(f"{name} on {layer}, {partner} on {other}")
        elif not same((low[0], low[2], low[3], high[1]), (high[0], high[2], seam, seam)):
            apart.append(f"{name} {show(low)} against {partner} {show(high)}")
        elif abs((low[3] - low[1]) - (high[3] - high[1])) >= GRID / 2:
            apart.append(f"{name} is {low[3] - low[1]:g} um deep, {partner} {high[3] - high[1]:g} um")
    return names, apart


def main(lef_path, stack_path, map_path, pitch_text):
    pitch = float(pitch_text)
    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(("pass: " if ok else "FAIL: ") + text)
        failures += not ok

    # ABSTRACT
    macro, width, height, shapes, _, _ = read_lef(lef_path)
    judge(abs(height - pitch) < GRID / 2, f"abstract: {macro} is {height:g} um tall, the pitch is {pitch:g} um")
    lower = {name: [(layer, rect) for layer, rect in shapes[name] if rect[3] >= height - GRID / 2] for name in shapes}
    upper = {name: [(layer, (rect[0], rect[1] + pitch, rect[2], rect[3] + pitch)) for layer, rect in shapes[name]
                    if rect[1] <= GRID / 2] for name in shapes}
    names, apart = pairs_meet({name: rects for name, rects in lower.items() if rects},
                              {name: rects for name, rects in upper.items() if rects}, pitch)
    judge(names and not apart, f"abstract: {len(names)} north pins of u_lower meet their south partners of u_upper {apart[:4]}")

    # STACKED LAYOUT
    layout = db.Layout()
    layout.read(stack_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        judge(False, f"layout: {len(tops)} top cells in {stack_path}")
        print(f"seam_pins: {failures} failed")
        return 1
    stack = tops[0]
    dbu = layout.dbu
    instances = sorted(stack.each_inst(), key=lambda inst: inst.trans.disp.y)
    places = [(inst.cell.name, inst.trans.rot, inst.trans.is_mirror(), inst.trans.disp.x * dbu, inst.trans.disp.y * dbu)
              for inst in instances]
    expected = [(macro, 0, False, 0.0, 0.0), (macro, 0, False, 0.0, pitch)]
    placed = len(places) == 2 and all(a[:3] == b[:3] and same(a[3:], b[3:]) for a, b in zip(places, expected))
    judge(placed, f"layout: two instances of {macro}, R0, at (0, 0) and (0, {pitch:g}) {places[:3]}")
    if not placed:
        print(f"seam_pins: {failures} failed")
        return 1

    # Pin shapes and their labels, in each instance's place
    pin_keys, label_keys, _, _ = read_map(map_path)
    block = instances[0].cell
    labelled = {}
    for layer in METALS:
        if layer not in pin_keys or layer not in label_keys:
            continue
        boxes = [shape.box for shape in block.shapes(layout.layer(*pin_keys[layer])).each() if shape.is_box()]
        for text in block.shapes(layout.layer(*label_keys[layer])).each(db.Shapes.STexts):
            inside = [box for box in boxes if box.contains(db.Point(text.text.x, text.text.y))]
            for box in inside:
                labelled.setdefault(text.text.string, []).append((layer, box))

    def placed_pins(instance, keep):
        move = instance.trans.disp.y
        pins = {}
        for name, boxes in labelled.items():
            for layer, box in boxes:
                rect = (box.left * dbu, (box.bottom + move) * dbu, box.right * dbu, (box.top + move) * dbu)
                if keep(rect):
                    pins.setdefault(name, []).append((layer, rect))
        return pins

    north = placed_pins(instances[0], lambda rect: rect[3] >= pitch - GRID / 2)
    south = placed_pins(instances[1], lambda rect: rect[1] <= pitch + GRID / 2)
    names, apart = pairs_meet(north, south, pitch)
    judge(names and not apart, f"layout: {len(names)} north pins of u_lower meet their south partners of u_upper {apart[:4]}")

    # The layout's pins are the abstract's
    def agree(layout_pins, abstract_pins):
        return len(layout_pins) == len(abstract_pins) and all(
            a[0] == b[0] and same(a[1], b[1]) for a, b in zip(sorted(layout_pins), sorted(abstract_pins)))

    partners = [outer + name[len(inner):] for name in names for inner, outer in PARTNERS if name.startswith(inner + "[")]
    differ = [name for name in names if not agree(north.get(name, []), lower.get(name, []))]
    differ += [name for name in partners if not agree(south.get(name, []), upper.get(name, []))]
    judge(not differ, f"layout: the seam pins of both instances are those of the abstract {differ[:4]}")

    # METAL ACROSS THE SEAM
    # Wherever metal of one instance touches metal of the other, the two must be a pin and its
    # partner, and each partner pair must touch over the whole pin width.
    drawn = drawing_keys(map_path)
    seam = round(pitch / dbu)
    band = round(BAND / dbu)
    span = round(width / dbu)
    contacts, strays = {}, []
    for layer, key in drawn.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        below = db.Region(stack.begin_shapes_rec_touching(index, db.Box(0, seam - band, span, seam))) & db.Region(db.Box(0, seam - band, span, seam))
        above = db.Region(stack.begin_shapes_rec_touching(index, db.Box(0, seam, span, seam + band))) & db.Region(db.Box(0, seam, span, seam + band))
        touch = (below.moved(0, band) & above).merged()
        for polygon in touch.each():
            box = polygon.bbox()
            left, right = box.left * dbu, box.right * dbu
            lows = [name for name, rects in north.items() if any(l == layer and r[0] < right and r[2] > left for l, r in rects)]
            highs = [name for name, rects in south.items() if any(l == layer and r[0] < right and r[2] > left for l, r in rects)]
            pair = [(low, high) for low in lows for high in highs for inner, outer in PARTNERS
                    if low.startswith(inner + "[") and high == outer + low[len(inner):]]
            if len(lows) != 1 or len(highs) != 1 or not pair:
                strays.append(f"{layer} x {left:g} to {right:g} joins {lows + highs}")
                continue
            contacts[pair[0][0]] = max(contacts.get(pair[0][0], 0.0), right - left)
    narrow = [name for name in names if contacts.get(name, 0.0) < (north[name][0][1][2] - north[name][0][1][0]) - GRID / 2]
    judge(not strays, f"layout: metal crosses the seam only between partner pins {strays[:4]}")
    judge(names and not narrow, f"layout: {len(names) - len(narrow)} of {len(names)} partner pairs touch over the full pin width {narrow[:4]}")

    if failures:
        print(f"seam_pins: {failures} failed")
        return 1
    print("seam_pins: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: seam_pins.py ABSTRACT.lef STACK.gds LAYER_MAP PITCH_UM")
    sys.exit(main(*sys.argv[1:]))
