# deliberate test bug: the first multi-pin net of a SPEF file loses its resistors, so its pins fall apart
import re
import sys

path = sys.argv[1]
text = open(path).read()
for net in re.finditer(r"^\*D_NET (\S+).*?^\*END$", text, re.M | re.S):
    pins = re.findall(r"^\*[IP] ", net.group(0), re.M)
    resistors = re.search(r"^\*RES\n.+?(?=^\*END$)", net.group(0), re.M | re.S)
    if len(pins) > 1 and resistors:
        broken = net.group(0).replace(resistors.group(0), "*RES\n")
        open(path, "w").write(text[:net.start()] + broken + text[net.end():])
        print(f"split_spef_net: net {net.group(1)} has no resistors now")
        sys.exit(0)
sys.exit(f"split_spef_net: no multi-pin net with resistors in {path}")
