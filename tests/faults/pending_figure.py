# deliberate test bug: an open item of signoff/pending states a figure 1.0 ps larger than the
# one measured, so the stage-slack check no longer matches it to the listed miss
import re
import sys

path, key = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
rows = [index for index, line in enumerate(lines) if line.split(" ", 1)[0] == key]
if len(rows) != 1:
    sys.exit(f"{path}: {len(rows)} rows of {key}")


def raise_figure(match):
    return f"{match.group(1)}{float(match.group(2)) + 1.0:+.1f} ps"


line, count = re.subn(r"(largest |against an optimism of )([+-]?[0-9]+\.[0-9]) ps", raise_figure, lines[rows[0]], count=1)
if count != 1:
    sys.exit(f"{path}: the row of {key} states no figure")
lines[rows[0]] = line
open(path, "w").write("\n".join(lines))
print(f"{path}: the figure of {key} raised by 1.0 ps")
