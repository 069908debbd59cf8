# deliberate test bug: the data input of s_axis_tready skips its last gate, so the port clear no longer holds it
import re
import sys

path = sys.argv[1]
text = open(path).read()
flop = re.search(r"\n\s*sg13g2_\w+\s+\\u_input\.s_axis_tready\S*\s*\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"clear_bypass: no s_axis_tready register in {path}")
data = re.search(r"\.D\(([^()]*)\)", flop.group(1)).group(1).strip()
gate = re.search(r"\n\s*sg13g2_\w+\s+\S+\s*\(([^;]*?\.[XY]\(" + re.escape(data) + r"\s*\)[^;]*)\);", text, re.S)
if gate is None:
    sys.exit(f"clear_bypass: no driver of {data} in {path}")
first = re.findall(r"\.(\w+)\(([^()]*)\)", gate.group(1))[0][1].strip()
body = flop.group(0).replace(f".D({data}", f".D({first}", 1)
open(path, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"clear_bypass: s_axis_tready now takes {first} instead of {data}")
