#!/usr/bin/env python3
import re
import struct
import sys

SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
OBSTRUCTED = ["OVERLAP", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GRID = 0.001                            # um, the database unit


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise SystemExit(f"{path}: no MACRO or SIZE")

    def shapes_of(body):
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        return shapes

    pins, uses = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = name.replace("\\", "")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        uses[name] = use.group(1) if use else "SIGNAL"
        pins[name] = shapes_of(body)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1)) if obstruction else []
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, uses, obstructions


def read_order(path):
    groups = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        pins = []
        for word in words[3:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                pins += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                pins.append(word)
        groups.append((words[0], pins))
    return groups


# LAYER MAP
# Each layer's pin and label purposes, and the outline, as the kit's stream map gives them.
def read_map(path):
    pin, label, numbers = {}, {}, {}
    outline = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        name, kinds, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME" and kinds[0].endswith("/PIN"):
            label[kinds[0][:-4]] = (number, datatype)
        elif name == "DIEAREA":
            outline = (number, datatype)
        else:
            numbers.setdefault(name, number)
            if "PIN" in kinds and "NET" not in kinds:
                pin[name] = (number, datatype)
    return pin, label, numbers, outline


# STREAM
def real8(data):
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    value = mantissa * 16.0 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


def read_gds(path, top):
    data = open(path, "rb").read()
    unit = None
    layers = set()
    boundaries, paths, texts = [], [], []
    structure = element = layer = datatype = width = string = points = None
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        body = data[position + 4:position + length]
        position += length
        if kind == 0x0305:
            unit = real8(body[8:16]) / 1e-6
        elif kind == 0x0606:
            structure = body.rstrip(b"\0").decode()
        elif kind in (0x0800, 0x0900, 0x0C00, 0x0A00, 0x0B00, 0x2D00):
            element, layer, datatype, width, string, points = kind, None, None, 0, None, None
        elif kind == 0x0D02:
            layer = struct.unpack(">h", body[:2])[0]
        elif kind in (0x0E02, 0x1602, 0x2E02):
            datatype = struct.unpack(">h", body[:2])[0]
        elif kind == 0x0F03:
            width = abs(struct.unpack(">i", body[:4])[0])
        elif kind == 0x1003 and structure == top:
            values = struct.unpack(f">{len(body) // 4}i", body)
            points = list(zip(values[0::2], values[1::2]))
        elif kind == 0x1906:
            string = body.rstrip(b"\0").decode()
        elif kind == 0x1100:
            if layer is not None:
                layers.add(layer)
            if structure == top and points:
                scaled = [(x * unit, y * unit) for x, y in points]
                if element == 0x0800:
                    boundaries.append(((layer, datatype), scaled))
                elif element == 0x0900:
                    paths.append(((layer, datatype), scaled, width * unit))
                elif element == 0x0C00:
                    texts.append(((layer, datatype), string, scaled[0]))
            element = None
    if unit is None:
        raise SystemExit(f"{path}: no UNITS record")
    return layers, boundaries, paths, texts


def show(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def bounds(points, margin=0.0):
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


# OUTLINE
# A rectilinear outline as one rectangle for each band between its vertex heights.
def bands(points):
    rects = []
    heights = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if abs(x1 - x2) < GRID and (y1 - middle) * (y2 - middle) < 0)
        rects += [(left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2])]
    return rects


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def notch_of(outline, box):
    """What the bounding box holds beyond the outline, band by band."""
    rects = []
    for low, high in sorted({(rect[1], rect[3]) for rect in outline}):
        edges = [box[0]] + sorted(x for rect in outline if rect[1] == low for x in (rect[0], rect[2])) + [box[2]]
        rects += [(left, low, right, high) for left, right in zip(edges[0::2], edges[1::2]) if right - left >= GRID]
    return rects


def intrudes(box, notch):
    return any(overlap(box, rect) > 0.0 for rect in notch)


def covers(rects, outline):
    """The rectangles together cover exactly the outline, with nothing outside it."""
    xs = sorted({x for box in rects + outline for x in (box[0], box[2])})
    ys = sorted({y for box in rects + outline for y in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (low + high) / 2
            hit = lambda box: box[0] < x < box[2] and box[1] < y < box[3]
            if any(map(hit, rects)) != any(map(hit, outline)):
                return False
    return True


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


def main(lef_path, order_path, gds_path, map_path):
    macro, width, height, shapes, uses, obstructions = read_lef(lef_path)
    pins = {name: shapes[name][0][1] for name in shapes if uses[name] == "SIGNAL" and shapes[name]}
    groups = read_order(order_path)
    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(("pass: " if ok else "FAIL: ") + text)
        failures += not ok

    # EDGES
    edges = {name: edge_of(box, width, height) for name, box in pins.items()}
    listed = [pin for side, group in groups for pin in group]
    missing = [pin for pin in listed if pin not in pins]
    judge(not missing, f"{len(listed)} listed pins in the abstract {missing[:4]}")
    wrong = [f"{pin} on {edges[pin]}" for side, group in groups for pin in group if pin in pins and edges[pin] != side]
    judge(not wrong, f"every listed pin on its edge {wrong[:4]}")
    unlisted = sorted(set(pins) - set(listed))
    judge(not unlisted, f"every pin of the abstract is listed {unlisted[:4]}")

    # ORDER ON EACH EDGE
    # West and east run south to north, north and south west to east. Each group must stand on its
    # edge as one run of pins in the listed order.
    def position(pin):
        x1, y1, x2, y2 = pins[pin]
        return (y1 + y2) / 2 if edges[pin] in ("west", "east") else (x1 + x2) / 2

    for side in ("west", "east", "north", "south"):
        placed = sorted((pin for pin in pins if edges[pin] == side), key=position)
        for group_side, group in groups:
            if group_side != side or not group or group[0] not in placed:
                continue
            start = placed.index(group[0])
            run = placed[start:start + len(group)]
            judge(run == group, f"{side} edge holds {group[0]} to {group[-1]} in order")

    # NORTH AND SOUTH PARTNERS
    # Stacked instances connect by abutment, so each input on the north edge has its output at
    # exactly the same x on the south edge.
    pairs = [(pin, south + pin[len(north):]) for north, south in (("status_in", "status_out"), ("scan_in", "scan_out"))
             for pin in sorted(p for p in pins if p.startswith(north + "["))]
    apart = []
    for pin, partner in pairs:
        if partner not in pins or edges[pin] != "north" or edges[partner] != "south":
            apart.append(f"{pin} without {partner} below")
            continue
        offset = (pins[pin][0] + pins[pin][2]) / 2 - (pins[partner][0] + pins[partner][2]) / 2
        if offset != 0.0:
            apart.append(f"{pin} {offset:+.3f} um from {partner}")
    judge(pairs and not apart, f"{len(pairs)} north pins above their south partners {apart[:4]}")

    # SUPPLY PINS
    for use in ("POWER", "GROUND"):
        names = [name for name in shapes if uses[name] == use]
        layers = sorted({layer for name in names for layer, _ in shapes[name]})
        judge(len(names) == 1 and layers == [SUPPLY_LAYER], f"{use.lower()} pin {names} on {layers}")

    # LAYOUT
    pin_keys, label_keys, numbers, outline_key = read_map(map_path)
    if outline_key is None or FREE_LAYER not in numbers:
        raise SystemExit(f"{map_path}: no outline or no {FREE_LAYER} entry")
    layers, boundaries, paths, texts = read_gds(gds_path, macro)
    outlines = [points for key, points in boundaries if key == outline_key]
    judge(len(outlines) == 1, f"{len(outlines)} outline in the layout")
    if len(outlines) != 1:
        print(f"check_pins: {failures + 1} failed")
        return 1
    corners = outlines[0][:-1] if outlines[0][0] == outlines[0][-1] else outlines[0]
    outline = bands(corners)
    box = bounds(corners)
    notch = notch_of(outline, box)
    judge(abs(box[2] - box[0] - width) < GRID and abs(box[3] - box[1] - height) < GRID and box[:2] == (0.0, 0.0),
          f"abstract SIZE {width} x {height} um matches the layout's outline {show(box)}")

    # Pins where the layout has them
    layout_pins = {}
    for key, points in boundaries:
        layout_pins.setdefault(key, []).append(bounds(points))
    matched = set()
    astray = []
    for name, pin_shapes in shapes.items():
        for layer, rect in pin_shapes:
            found = [index for index, other in enumerate(layout_pins.get(pin_keys.get(layer), []))
                     if max(abs(a - b) for a, b in zip(rect, other)) < GRID]
            if not found:
                astray.append(f"{name} {layer} {show(rect)}")
            matched.update((layer, index) for index in found)
            labels = [text for key, text, (x, y) in texts if key == label_keys.get(layer) and text == name
                      and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for other, box in pin_shapes if other == layer)]
            if not labels:
                astray.append(f"{name} has no label on {layer}")
    judge(not astray, f"every pin shape of the abstract is a pin of the layout, with its label {astray[:4]}")
    extra = [f"{layer} {show(rect)}" for layer, key in pin_keys.items() for index, rect in enumerate(layout_pins.get(key, []))
             if (layer, index) not in matched]
    judge(not extra, f"every pin of the layout is in the abstract {extra[:4]}")

    # Obstructions
    for layer in OBSTRUCTED:
        rects = [rect for other, rect in obstructions if other == layer]
        judge(rects and covers(rects, outline),
              f"{layer} obstructed over the whole outline and nowhere else ({len(rects)} rectangles)")

    # TopMetal2 and the notch
    free = [name for name, pin_shapes in shapes.items() if any(layer == FREE_LAYER for layer, _ in pin_shapes)]
    free += ["OBS"] if any(layer == FREE_LAYER for layer, _ in obstructions) else []
    judge(not free, f"nothing on {FREE_LAYER} in the abstract {free[:4]}")
    judge(numbers[FREE_LAYER] not in layers, f"nothing on {FREE_LAYER} (layer {numbers[FREE_LAYER]}) in the layout")
    judge(notch, f"notch {' '.join(map(show, notch))}")
    intruders = [f"{name} {show(rect)}" for name, pin_shapes in list(shapes.items()) + [("OBS", obstructions)]
                 for _, rect in pin_shapes if intrudes(rect, notch)]
    judge(not intruders, f"no pin or obstruction of the abstract in the notch {intruders[:4]}")
    boxes = [bounds(points) for key, points in boundaries if key != outline_key]
    boxes += [bounds(points, path_width / 2) for key, points, path_width in paths]
    intruders = [show(box) for box in boxes if intrudes(box, notch)]
    judge(not intruders, f"no shape of the layout's top cell in the notch, of {len(boxes)} {intruders[:2]}")

    if failures:
        print(f"check_pins: {failures} failed")
        return 1
    print("check_pins: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: check_pins.py ABSTRACT.lef PIN_ORDER LAYOUT.gds LAYER_MAP")
    sys.exit(main(*sys.argv[1:]))
