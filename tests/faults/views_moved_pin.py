# deliberate test bug: one signal pin of the abstract moved by a track along its edge
import re
import sys

path, pin = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        lines[number] = re.sub(r"RECT.*", f"RECT {x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f} ;", line)
        moved += 1
    elif inside and words[:2] == ["END", pin]:
        break
if not moved:
    sys.exit(f"{path}: no shape of pin {pin}")
open(path, "w").write("\n".join(lines))
print(f"{path}: pin {pin} moved by 0.048 um")
