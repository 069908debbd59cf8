#!/usr/bin/env python3
import re
import sys

from check_pins import read_order

MODULE = "sittang_demap"
SHARED = ["rst_n", "scan_en", "test_mode"]
INSTANCES = {"u_upper": "upper", "u_lower": "lower"}


def read_ports(path):
    text = open(path).read()
    body = re.search(rf"^module\s+{MODULE}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise SystemExit(f"seam_wrapper: FAIL: no module {MODULE} in {path}")
    ports = {}
    for direction, msb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", body.group(2), re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) + 1 if msb else 0)
    if sorted(body.group(1).replace(",", " ").split()) != sorted(ports):
        raise SystemExit(f"seam_wrapper: FAIL: the port list and the declarations of {MODULE} differ")
    return ports


def main(netlist, order, output):
    ports = read_ports(netlist)
    sides = {}
    for side, pins in read_order(order):
        for pin in pins:
            bus = re.sub(r"\[\d+\]$", "", pin)
            sides.setdefault(side, [])
            if bus not in sides[side]:
                sides[side].append(bus)

    # NORTH AND SOUTH PARTNERS
    # The pin order lists the south buses in the order of their north partners, so the upper
    # instance's south bus drives the lower one's north bus at the same place in the list.
    north, south = sides.get("north", []), sides.get("south", [])
    if not north or len(north) != len(south):
        raise SystemExit(f"seam_wrapper: FAIL: {order} gives north {north} and south {south}")
    for inner, outer in zip(north, south):
        if ports.get(inner, ("",))[0] != "input" or ports.get(outer, ("",))[0] != "output" or ports[inner][1] != ports[outer][1]:
            raise SystemExit(f"seam_wrapper: FAIL: {outer} of one instance cannot drive {inner} of the next")
    missing = [name for name in SHARED + ["clk"] if ports.get(name, ("",))[0] != "input"]
    if missing:
        raise SystemExit(f"seam_wrapper: FAIL: {MODULE} has no input {missing}")

    # STACK PORTS
    # Every port that the seam does not join becomes a port of the stack, named after its
    # instance, so that each instance's extraction finds all of its nets connected.
    links = {outer: re.sub(r"_out$", "_link", outer) for outer in south}
    joined = set(SHARED + ["clk"] + north + south)
    own = {(instance, name): f"{prefix}_{name}" for instance, prefix in INSTANCES.items() for name in ports if name not in joined}
    width = {name: ports[name][1] for name in ports}
    width.update({own[key]: ports[key[1]][1] for key in own})
    width.update({links[outer]: ports[outer][1] for outer in south})
    width.update({f"clk_{prefix}": 0 for prefix in INSTANCES.values()})
    inputs = [f"clk_{prefix}" for prefix in INSTANCES.values()] + SHARED + north
    inputs += [own[key] for key in own if ports[key[1]][0] == "input"]
    outputs = south + [own[key] for key in own if ports[key[1]][0] == "output"]

    def declare(kind, name):
        return f"  {kind} [{width[name] - 1}:0] {name};" if width[name] else f"  {kind} {name};"

    lines = [f"module {MODULE}_stack ("]
    lines.append("    " + ",\n    ".join(inputs + outputs) + ");")
    lines += [declare("input", name) for name in inputs]
    lines += [declare("output", name) for name in outputs]
    lines += [declare("wire", links[outer]) for outer in south]

    # INSTANCES
    for instance, prefix in INSTANCES.items():
        connections = {"clk": f"clk_{prefix}"}
        connections.update({name: name for name in SHARED})
        for inner, outer in zip(north, south):
            connections[inner] = inner if prefix == "upper" else links[outer]
            connections[outer] = links[outer] if prefix == "upper" else outer
        pins = [f".{name}({connections.get(name) or own[(instance, name)]})" for name in ports]
        lines.append("")
        lines.append(f"  {MODULE} {instance} (")
        lines.append("    " + ",\n    ".join(pins) + ");")
    lines.append("endmodule")

    open(output, "w").write("\n".join(lines) + "\n")
    print(f"seam_wrapper: {output}: {', '.join(south)} of u_upper into {', '.join(north)} of u_lower")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: seam_wrapper.py NETLIST.v PIN_ORDER WRAPPER.v")
    sys.exit(main(*sys.argv[1:]))
