# deliberate test bug: the fast timing model's delays of coef_ready, from clk and from rst_n, are 5% late
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.find('pin("coef_ready")')
end = text.find("pin(", start + 1)
if start < 0 or end < 0:
    sys.exit(f"no coef_ready pin in {path}")


def scale(match):
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) * 1.05:.2f}", match.group(2))
    return match.group(1) + values


block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", scale, text[start:end])
if count == 0:
    sys.exit(f"no delay tables under coef_ready in {path}")
open(path, "w").write(text[:start] + block + text[end:])
print(f"{path}: {count} delay tables of coef_ready 5% late")
