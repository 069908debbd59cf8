# deliberate test bug: the clock to output arcs of m_axis_tvalid read 100 ps late in one model
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r'^    pin\("m_axis_tvalid"\) \{\n.*?^    \}\n', text, re.M | re.S)


def later(table):
    values = re.sub(r"[-\d.]+", lambda number: f"{float(number.group(0)) + 0.1:.5f}", table.group(2))
    return table.group(1) + values + table.group(3)


moved = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\n.*?values\(")([^"]*)(")', later, pin.group(0), flags=re.S)
open(path, "w").write(text.replace(pin.group(0), moved))
