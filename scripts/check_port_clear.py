#!/usr/bin/env python3
import itertools
import os
import re
import sys
from pathlib import Path

PORT_REGISTERS = r"u_input\.s_axis_tready|u_output_fifo\.m_axis_(tvalid|tdata|tuser)|u_status\.own"
STAGES = ["u_reset_sync.stage[1]", "u_reset_sync.stage[2]"]
LIBERTY = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(text):
    print(f"check_port_clear: FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_port_clear.py NETLIST")
netlist = Path(sys.argv[1])
for path in (netlist, LIBERTY):
    if not path.is_file():
        fail(f"{path} not found")

# CELL FUNCTIONS
functions = {}
cell = None
for line in LIBERTY.read_text().splitlines():
    found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if found:
        cell = found.group(1)
        functions[cell] = {}
        continue
    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if found:
        pin = found.group(1)
        continue
    found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
    if found and cell:
        text = found.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
        functions[cell][pin] = text


def evaluate(cell, output, values):
    return bool(eval(functions[cell][output], {}, values))


# NETLIST
text = netlist.read_text()
instances = {}
drivers = {}
for found in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    master, name, body = found.groups()
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in functions.get(master, {}) or pin in ("Q", "Q_N"):
            drivers[net] = (name, pin)

stage_nets = {}
for stage in STAGES:
    flop = next((name for name in instances if name.startswith(stage + "$")), None)
    if flop is None:
        fail(f"no flop {stage} in {netlist}")
    stage_nets[instances[flop][1]["Q"]] = stage


# CLEAR CONE
# A net belongs to the clear when it is a function of the two synchronizer stages, test_mode and
# rst_n alone. Its value is taken with test_mode at 0, for both values of rst_n.
def clear_value(net, stage1, stage2, depth=0):
    if net in stage_nets:
        return stage1 if stage_nets[net].endswith("[1]") else stage2
    if net == "test_mode":
        return False
    if net == "rst_n" or depth > 12 or net not in drivers:
        return None
    name, output = drivers[net]
    master, pins = instances[name]
    if output in ("Q", "Q_N") or output not in functions.get(master, {}):
        return None
    known = {}
    unknown = []
    for pin, input_net in pins.items():
        if pin == output:
            continue
        value = clear_value(input_net, stage1, stage2, depth + 1)
        if value is None:
            unknown.append(pin)
        else:
            known[pin] = value
    results = set()
    for assignment in itertools.product((False, True), repeat=len(unknown)):
        results.add(evaluate(master, output, {**known, **dict(zip(unknown, assignment))}))
    return results.pop() if len(results) == 1 else None


# PORT REGISTERS
# The clear must force each register's data input to 0 by itself, in the last gate ahead of it
# (buffers apart), at both edges of a clear: stage 1 low, and stage 2 low after it. Only then can
# a core register that is still settling from its asynchronous reset not reach the register.
registers = [name for name in instances if re.match(PORT_REGISTERS, name) and "D" in instances[name][1]]
if not registers:
    fail("no port register found")
misses = []
for name in sorted(registers):
    net = instances[name][1]["D"]
    while net in drivers and instances[drivers[net][0]][0].startswith("sg13g2_buf_"):
        net = instances[drivers[net][0]][1]["A"]
    if net not in drivers:
        misses.append(f"{name}: data input has no driver")
        continue
    gate, output = drivers[net]
    master, pins = instances[gate]
    inputs = [pin for pin in pins if pin != output]
    forced = True
    for stage1, stage2 in ((False, True), (True, False)):
        held = {pin: clear_value(pins[pin], stage1, stage2) for pin in inputs}
        free = [pin for pin in inputs if held[pin] is None]
        if len(free) == len(inputs):
            forced = False
            break
        for assignment in itertools.product((False, True), repeat=len(free)):
            values = {pin: held[pin] for pin in inputs if held[pin] is not None}
            values.update(zip(free, assignment))
            if evaluate(master, output, values):
                forced = False
                break
        if not forced:
            break
    if not forced:
        misses.append(f"{name}: {master} {gate} is not held at 0 by the clear alone")

for miss in misses[:20]:
    print(f"  {miss}")
if misses:
    fail(f"{len(misses)} of {len(registers)} port registers")
print(f"check_port_clear: PASS, {len(registers)} port registers held at 0 by the clear in their last gate")
