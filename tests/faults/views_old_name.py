# deliberate test bug: the derivative's abstract keeps the macro name of release 1.0
import re
import sys

path = sys.argv[1]
text, count = re.subn(r"^(MACRO|END) kernite_rqt_8k$", r"\1 kernite_rqt", open(path).read(), flags=re.M)
if count != 2:
    sys.exit(f"{path}: {count} MACRO and END lines name kernite_rqt_8k, not 2")
open(path, "w").write(text)
print(f"{path}: macro renamed kernite_rqt")
