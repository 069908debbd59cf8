# deliberate test bug: scan_out[3] moves one Metal2 track east in the abstract, off the x of scan_in[3]
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r"^  PIN scan_out\[3\]\n.*?^  END scan_out\[3\]\n", text, re.M | re.S)
rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(0))
x1, y1, x2, y2 = map(float, rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x1 + 0.48:.3f} {y1} {x2 + 0.48:.3f} {y2}")
open(path, "w").write(text.replace(pin.group(0), moved))
