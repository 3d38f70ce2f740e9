#!/usr/bin/env python3
import os
import re
import subprocess
import sys

# two bad copies of the placed DEF, each of which must fail its own check: one west pin moved
# to the north edge, and a die 10 um wider than the fixed outline; and the placed DEF itself held
# to every other configuration's outline, which it must fail too. An ECO layout's floorplan DEF and
# technology set-up lie elsewhere, so they can be given after the two DEFs.
placed, bad = sys.argv[1], sys.argv[2]
build = os.path.dirname(os.path.abspath(placed))
floorplan = sys.argv[3] if len(sys.argv) > 3 else os.path.join(build, "scan_swap.def")
tech = sys.argv[4] if len(sys.argv) > 4 else os.path.join(build, "tech", "tech.json")
checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py")

text = open(placed).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
if not die:
    sys.exit("floorplan_bad: no DIEAREA")
top = int(die.group(4))
pin = re.search(r"(- coef_data\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
if not pin:
    sys.exit("floorplan_bad: no placed or fixed pin coef_data[0]")
moved = text[:pin.start()] + f"{pin.group(1)}{(int(die.group(1)) + int(die.group(3))) // 2} {top}{pin.group(4)}" + text[pin.end():]
wider = text[:die.start(3)] + str(int(die.group(3)) + 10 * units) + text[die.end(3):]

config = os.environ.get("CONFIG", "kernite_rqt")
configs = os.path.join(os.path.dirname(checker), "config")

def outline(name):
    """The last outline that the configuration's file sets, itself or in a file that it sources."""
    found = None
    text = open(os.path.join(configs, name + ".tcl")).read()
    pattern = (r"^\s*set\s+flow\(die\)\s+(.*?)\s*$"
               r"|^source \[file join \[file dirname \[info script\]\] (\S+?)\.tcl\]")
    for match in re.finditer(pattern, text, re.M):
        if match.group(2):
            found = outline(match.group(2)) or found
        else:
            found = match.group(1).strip("{}").split()
    return found


# an ECO keeps its base's outline, so only configurations with another outline can catch it
names = sorted(name[:-4] for name in os.listdir(configs) if name.endswith(".tcl"))
others = [name for name in names if name != config and outline(name) != outline(config)]
if not others:
    sys.exit("floorplan_bad: no other configuration in flow/config")
cases = [("moved pin", moved, "FAIL pin sides", "coef_data[0]", True, config),
         ("wider die", wider, "FAIL die outline", "against the fixed", False, config)]

# with spare clusters, a copy with each spare gate placed twelve times more, which puts the spares
# over the utilization bound; the flip-flops are left out, since they would also be unstitched
spares = re.findall(r"^\s*(- (spare_\d+_\S+) (\S+) .*?;)\s*$", text, re.M)
if spares:
    copies = [line.replace(f"- {name} ", f"- {name}_extra{copy} ", 1)
              for copy in range(12) for line, name, master in spares if not master.startswith(("SDF", "DFF"))]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    crowded = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {int(count.group(1)) + len(copies)} ;", text, count=1, flags=re.M)
    crowded = crowded.replace("END COMPONENTS", "\n".join(copies) + "\nEND COMPONENTS", 1)
    cases.append(("spares over the bound", crowded, "FAIL utilization at floorplan", "spare cells", True, config))
cases += [(f"outline of {other}", text, "FAIL die outline", "against the fixed", False, other) for other in others]
missed = 0
for name, content, line, detail, alone, held_to in cases:
    with open(bad, "w") as handle:
        handle.write(content)
    result = subprocess.run([sys.executable, checker, bad, "--floorplan", floorplan, "--tech", tech, "--config", held_to],
                            capture_output=True, text=True)
    failed = [row for row in result.stdout.splitlines() if row.startswith("FAIL ")]
    caught = [row for row in failed if row.startswith(line) and detail in row]
    if result.returncode == 1 and caught and (not alone or len(failed) == 1):
        print(f"floorplan_bad: the {name} fails the check, as it must: {caught[0]}")
    else:
        print(f"floorplan_bad: the checker did not catch the {name}" + (" alone" if alone else ""))
        print(result.stdout, end="")
        missed += 1
sys.exit(1 if missed else 0)
