# deliberate test bug: standard cells of a DEF become SLVT until 30% of them are, counting the
# SLVT cells that the layout already has (the speed grade's) as the SLVT check counts them
import re
import sys

path = sys.argv[1]
lines = open(path).readlines()
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
cells = []
slvt = 0
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"(\s*- \S+ )(\w+_ASAP7_75t_)(R|L|SL)\b", line)
        if match and not match.group(2).startswith(PHYSICAL):
            if match.group(3) == "SL":
                slvt += 1
            else:
                cells.append((index, match))
total = len(cells) + slvt
need = round(0.3 * total) - slvt
if total == 0 or need <= 0:
    sys.exit(f"{path}: {slvt} of {total} standard cells are SLVT already; no fault can be planted at 30%")
# every cell whose share of the need passes a whole number, so the swaps spread over the die
for position, (index, match) in enumerate(cells):
    if (position + 1) * need // len(cells) > position * need // len(cells):
        lines[index] = match.group(1) + match.group(2) + "SL" + lines[index][match.end():]
open(path, "w").writelines(lines)
print(f"{path}: SLVT masters in {slvt + need} of {total} standard cells (30%), {need} of them planted")
