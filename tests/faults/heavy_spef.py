# deliberate test bug: every capacitance of a SPEF file is twenty times too large, so every path is slow
import re
import sys

path = sys.argv[1]
text = open(path).read()
section = re.compile(r"^(\*CAP\n)(.*?)(?=^\*RES|^\*END)", re.M | re.S)
count = 0


def heavier(found):
    global count
    lines = []
    for line in found.group(2).splitlines():
        fields = line.split()
        if fields:
            fields[-1] = f"{float(fields[-1]) * 20:g}"
            count += 1
        lines.append(" ".join(fields))
    return found.group(1) + "\n".join(lines) + "\n"


text = section.sub(heavier, text)
if not count:
    sys.exit(f"heavy_spef: no capacitance in {path}")
open(path, "w").write(text)
print(f"heavy_spef: {count} capacitances scaled by 20")
