# deliberate test bug: an abstract keeps the macro name of an earlier configuration
import re
import sys

path = sys.argv[1]
cell = sys.argv[2] if len(sys.argv) > 2 else "kernite_rqt_8k"
old = sys.argv[3] if len(sys.argv) > 3 else "kernite_rqt"
text, count = re.subn(rf"^(MACRO|END) {re.escape(cell)}$", rf"\1 {old}", open(path).read(), flags=re.M)
if count != 2:
    sys.exit(f"{path}: {count} MACRO and END lines name {cell}, not 2")
open(path, "w").write(text)
print(f"{path}: macro renamed {old}")
