#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_input", "u_qdelay", "u_cell_buffer", "u_config", "u_transform",
         "u_transform.u_line_search", "u_candidates", "u_point_table",
         "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]",
         "u_min_tree", "u_llr", "u_output_fifo", "u_status", "u_reset_sync"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "workload_ns"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of(name):
    if name.startswith("u_transform.u_line_search."):
        return "u_transform.u_line_search"
    head = name.split(".", 1)[0]
    return head if head in UNITS else "other"


def register_group(name):
    group = name.split("$", 1)[0]
    while re.search(r"\[\d+\]$", group):
        group = re.sub(r"\[\d+\]$", "", group)
    return group


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


def is_sram(cell):
    return cell.startswith("RM_IHPSG13")


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def majority(counts):
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


# ARGUMENTS
if len(sys.argv) not in (2, 3):
    sys.exit("usage: power_breakdown.py OUT_FOLDER [NETLIST]")
out_folder = Path(sys.argv[1])
netlist_path = Path(sys.argv[2]) if len(sys.argv) == 3 else out_folder / "layout" / "final.v"
if not netlist_path.is_file():
    fail(f"no netlist at {netlist_path}; give the routed netlist (build/flow/6_final.v) as NETLIST")

# REPORT FIGURES
try:
    report = json.loads(read_text(out_folder / "report.json"))
except json.JSONDecodeError as error:
    fail(f"{out_folder / 'report.json'} is not JSON: {error}")
figures = report.get("figures", {})
missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
if missing:
    fail(f"report.json has no {', '.join(missing)}")

# INSTANCE POWER
power = {}
rows = read_text(out_folder / "power" / "instances.tsv").splitlines()
if not rows or rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("power/instances.tsv does not start with the expected header")
for line in rows[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"power/instances.tsv: bad line: {line}")
    power[fields[0]] = (fields[1], float(fields[5]))
if not power:
    fail("power/instances.tsv lists no instance")
instance_total_mw = sum(total for _, total in power.values()) * 1e3

# ACTIVITY
# Names in the activity file escape brackets and dollar signs with a backslash.
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in read_text(out_folder / "activity" / "activity.tcl").splitlines():
    match = pattern.match(line)
    if match:
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
if "clk" not in activity or activity["clk"] <= 0:
    fail("activity/activity.tcl gives no toggle rate for clk")
clock_toggles = activity["clk"]
cycles_per_second = clock_toggles / 2

# NETLIST
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(netlist_path), flags=re.S)
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
instances = {}
drivers = {}
sinks = defaultdict(list)
output_ports = set()
input_ports = set()


def parse_nets(tokens, position):
    nets = []
    token = tokens[position]
    if token == "{":
        position += 1
        while tokens[position] != "}":
            inner, position = parse_nets(tokens, position)
            nets.extend(inner)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if "'" in token:
        return [], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return [name], position


for statement in text.split(";"):
    tokens = token_pattern.findall(statement)
    if not tokens or tokens[0] in ("module", "endmodule", "wire"):
        continue
    if tokens[0] in ("input", "output"):
        ports = input_ports if tokens[0] == "input" else output_ports
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name != ",":
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.update(name for name in tokens[1:] if name != ",")
        continue
    if tokens[0] == "assign":
        equal = tokens.index("=")
        target, _ = parse_nets(tokens, 1)
        source, _ = parse_nets(tokens, equal + 1)
        for net in source:
            sinks[net].extend(("port", name) for name in target)
        continue
    cell = tokens[0]
    name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
    connections = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        nets, position = parse_nets(tokens, position + 3)
        connections[pin] = nets
        position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    instances[name] = (cell, connections)
    for pin, nets in connections.items():
        for net in nets:
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"{netlist_path}: net {net} has two drivers")
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
for port in output_ports:
    sinks[port].append(("port", port))
if not instances:
    fail(f"{netlist_path} holds no instance")
undriven = [net for net in sinks if net not in drivers and net not in input_ports
            and any(owner != "port" for owner, _ in sinks[net])]
if undriven:
    fail(f"{netlist_path}: {len(undriven)} nets without a driver, first {undriven[0]}")

# The netlist leaves out the fill cells, which draw no power.
powered = {name for name, (cell, _) in power.items() if not cell.startswith("sg13g2_fill")}
if powered != set(instances):
    fail(f"{netlist_path} and power/instances.tsv differ in "
         f"{len(powered ^ set(instances))} instances; the netlist is not this database's")

# CLOCK NETWORK
if "clk" not in input_ports:
    fail(f"{netlist_path} has no clk input")


def output_nets(name):
    return [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]


tree_cells = {}
gate_above = {}
leaves = []
queue = [("clk", 0, None)]
while queue:
    net, level, gate = queue.pop()
    for owner, pin in sinks[net]:
        if owner == "port":
            continue
        cell = instances[owner][0]
        if is_flop(cell) or is_sram(cell):
            if pin not in ("CLK", "A_CLK"):
                fail(f"clock net {net} reaches {owner}.{pin}")
            leaves.append((owner, net))
            gate_above[owner] = gate
        elif owner not in tree_cells and not cell.startswith("sg13g2_antenna"):
            tree_cells[owner] = (level, net)
            for output in output_nets(owner):
                queue.append((output, level + 1, owner if is_gate(cell) else gate))
if not leaves:
    fail("no register is clocked from clk")

below = defaultdict(Counter)
for owner, net in leaves:
    below[net][unit_of(owner)] += 1
for owner, (level, net) in sorted(tree_cells.items(), key=lambda item: -item[1][0]):
    for output in output_nets(owner):
        below[net].update(below[output])

# A clock load cell has no output, so it goes with the registers on the net that it loads.
clock_unit = {}
for owner, (level, net) in tree_cells.items():
    counts = Counter()
    for output in output_nets(owner):
        counts.update(below[output])
    clock_unit[owner] = majority(counts or below[net]) or "other"

# COMBINATIONAL FAN-OUT
endpoint_unit = {name: unit_of(name) for name, (cell, _) in instances.items()
                 if is_flop(cell) or is_sram(cell) or is_gate(cell)}
combinational = {name for name in instances if name not in tree_cells and name not in endpoint_unit}

# Walk back from the register and SRAM inputs one logic level at a time. A cell takes the unit
# of the nearest register it feeds, and a tie goes to the unit with most of them.
net_unit = {}
frontier = []
for net, loads in sinks.items():
    counts = Counter(endpoint_unit[owner] for owner, _ in loads if owner in endpoint_unit)
    if counts:
        net_unit[net] = majority(counts)
        frontier.append(net)
cell_unit = {}
while frontier:
    newly = []
    for net in frontier:
        driver = drivers.get(net)
        if driver in combinational and driver not in cell_unit:
            cell_unit[driver] = net_unit[net]
            newly.append(driver)
    fresh = set(newly)
    frontier = []
    for name in newly:
        for pin, nets in instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                if net not in net_unit:
                    net_unit[net] = majority(Counter(cell_unit[owner] for owner, _ in sinks[net] if owner in fresh))
                    frontier.append(net)

# Antenna diodes go with the net they sit on, clock nets included. Cells that feed no register
# go with the output ports when they reach one.
for name in combinational - set(cell_unit):
    nets = output_nets(name)
    if not nets:
        inputs = [net for pin_nets in instances[name][1].values() for net in pin_nets]
        units = [net_unit.get(net) or majority(below[net]) for net in inputs]
        cell_unit[name] = next((unit for unit in units if unit), "no load")
        continue
    seen = set()
    while nets:
        net = nets.pop()
        for owner, _ in sinks[net]:
            if owner == "port":
                cell_unit[name] = "output ports"
            elif owner in combinational and owner not in seen:
                seen.add(owner)
                nets.extend(output_nets(owner))
    cell_unit.setdefault(name, "no load")

# POWER BY UNIT
columns = ("registers", "clock", "combinational", "SRAMs")
table = defaultdict(lambda: dict.fromkeys(columns + ("flops",), 0.0))
for name, (cell, total) in power.items():
    if cell.startswith("sg13g2_fill"):
        continue
    if name in tree_cells:
        table[clock_unit[name]]["clock"] += total * 1e3
    elif is_flop(cell):
        table[unit_of(name)]["registers"] += total * 1e3
        table[unit_of(name)]["flops"] += 1
    elif is_sram(cell):
        table[unit_of(name)]["SRAMs"] += total * 1e3
    else:
        table[cell_unit[name]]["combinational"] += total * 1e3

# REGISTER GROUPS
groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "clock": 0.0, "load": 0.0, "gates": set()})
for name, (cell, total) in power.items():
    if not is_flop(cell):
        continue
    if f"{name}.CLK" not in activity or f"{name}.Q" not in activity:
        fail(f"activity/activity.tcl has no toggle rate for {name}")
    group = groups[register_group(name)]
    group["flops"] += 1
    group["mw"] += total * 1e3
    group["clock"] += activity[f"{name}.CLK"] / clock_toggles
    group["load"] += activity[f"{name}.Q"] / cycles_per_second
    if gate_above.get(name):
        group["gates"].add(gate_above[name])
for group in groups.values():
    group["clock"] /= group["flops"]
    group["load"] /= group["flops"]

# PRINT
print(f"FIGURES OF THE POWER CHECK ({out_folder / 'report.json'}, workload {figures['workload_ns']:,.0f} ns)")
print(f"{'group':<24}{'mW':>9}{'share':>8}")
for label, key in [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
                   ("combinational", "combinational_power_mw"), ("SRAMs", "macro_power_mw"),
                   ("total", "power_mw")]:
    print(f"{label:<24}{figures[key]:>9.3f}{figures[key] / figures['power_mw']:>8.1%}")
print(f"internal {figures['internal_power_mw']:.3f} mW, switching {figures['switching_power_mw']:.3f} mW, "
      f"leakage {figures['leakage_power_mw']:.3f} mW")
print()

print("POWER BY UNIT IN mW, combinational cells attributed by fan-out to the first register or SRAM they feed")
print("and clock cells to the unit that owns most of the registers below them")
print(f"{'unit':<27}{'flops':>6}{'registers':>10}{'clock':>8}{'combinational':>14}{'SRAMs':>7}{'total':>8}{'share':>7}")
order = UNITS + sorted(unit for unit in table if unit not in UNITS)
sum_mw = 0.0
for unit in order:
    if unit not in table:
        continue
    row = table[unit]
    unit_mw = sum(row[column] for column in columns)
    sum_mw += unit_mw
    print(f"{unit:<27}{row['flops']:>6.0f}{row['registers']:>10.3f}{row['clock']:>8.3f}"
          f"{row['combinational']:>14.3f}{row['SRAMs']:>7.3f}{unit_mw:>8.3f}{unit_mw / instance_total_mw:>7.1%}")
print(f"{'sum of units':<27}{sum(row['flops'] for row in table.values()):>6.0f}"
      + "".join(f"{sum(row[column] for row in table.values()):>{width}.3f}"
                for column, width in zip(columns, (10, 8, 14, 7)))
      + f"{sum_mw:>8.3f}")
print(f"instances total {instance_total_mw:.3f} mW, power_mw {figures['power_mw']:.3f} mW "
      f"(difference {instance_total_mw - figures['power_mw']:+.3f} mW)")
if abs(sum_mw - instance_total_mw) > 1e-6:
    fail(f"units add up to {sum_mw:.6f} mW against {instance_total_mw:.6f} mW")
kinds = defaultdict(lambda: [0, 0.0])
for name in tree_cells:
    kind = "gates" if is_gate(instances[name][0]) else "buffers" if output_nets(name) else "clock loads"
    kinds[kind][0] += 1
    kinds[kind][1] += power[name][1] * 1e3
print("clock network: " + ", ".join(f"{kinds[kind][0]} {kind} {kinds[kind][1]:.3f} mW"
                                    for kind in ("buffers", "gates", "clock loads")))
print()

gated = {name: group for name, group in groups.items() if group["gates"]}
free = {name: group for name, group in groups.items() if not group["gates"]}
gated_flops = sum(group["flops"] for group in gated.values())
print(f"REGISTER GROUPS: {len(groups)} groups, {sum(group['flops'] for group in groups.values())} flops; "
      f"{gated_flops} flops behind {len({gate for group in gated.values() for gate in group['gates']})} gates "
      f"draw {sum(group['mw'] for group in gated.values()):.3f} mW, "
      f"{sum(group['flops'] for group in free.values())} free-running flops "
      f"{sum(group['mw'] for group in free.values()):.3f} mW")
quiet = [group for group in free.values() if group["load"] < 0.05]
all_flops = sum(group["flops"] for group in groups.values())
print(f"Q changes in {sum(group['load'] * group['flops'] for group in groups.values()) / all_flops:.3f} of cycles "
      f"on average; {len(quiet)} free-running groups ({sum(group['flops'] for group in quiet)} flops, "
      f"{sum(group['mw'] for group in quiet):.3f} mW) change in fewer than 5% of cycles")
print("clock = fraction of cycles with a clock edge at CLK, load = fraction of cycles in which Q changes "
      "(mean over the flops)")
print(f"{'gated group':<44}{'gate':<42}{'flops':>6}{'mW':>8}{'clock':>7}{'load':>7}")
for name, group in sorted(gated.items()):
    gate = ", ".join(sorted(group["gates"]))
    print(f"{name:<44}{gate:<42}{group['flops']:>6}{group['mw']:>8.3f}{group['clock']:>7.3f}{group['load']:>7.3f}")
print()
print(f"{'free-running group, 25 largest':<44}{'flops':>6}{'mW':>8}{'clock':>7}{'load':>7}")
for name, group in sorted(free.items(), key=lambda item: -item[1]["mw"])[:25]:
    print(f"{name:<44}{group['flops']:>6}{group['mw']:>8.3f}{group['clock']:>7.3f}{group['load']:>7.3f}")
slow_clock = [name for name, group in free.items() if group["clock"] < 0.999]
if slow_clock:
    print(f"free-running groups with fewer clock edges than cycles: {', '.join(sorted(slow_clock))}")
