#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# broken copies of a power folder (flat or as the sign-off writes it), each of which the power
# table must refuse with exit 1 and a message naming the fault; unchanged files are linked
if len(sys.argv) not in (2, 3):
    sys.exit("usage: power_bad.py POWER_FOLDER [WORK_FOLDER]")
good = os.path.abspath(sys.argv[1])
temporary = len(sys.argv) == 2
work = tempfile.mkdtemp(prefix="power_bad_") if temporary else os.path.abspath(sys.argv[2])
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "power_by_unit.py")

sources = {"instances": os.path.join(good, "power", "instances.tsv"), "report": os.path.join(good, "report.json")}
sources["activity"] = next((path for path in (os.path.join(good, "activity", "activity.tcl"), os.path.join(good, "activity.tcl"))
                            if os.path.isfile(path)), None)
for name, path in sources.items():
    if not path or not os.path.isfile(path):
        sys.exit(f"power_bad: the good folder {good} has no {name} file")


def run(folder, *options):
    return subprocess.run([sys.executable, script, folder, *options], capture_output=True, text=True)


def make(case, instances=None, activity=None, report=None, drop=()):
    folder = os.path.join(work, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "power"))
    targets = {"instances": os.path.join(folder, "power", "instances.tsv"), "activity": os.path.join(folder, "activity.tcl"),
               "report": os.path.join(folder, "report.json")}
    for name, text in (("instances", instances), ("activity", activity), ("report", report)):
        if name in drop:
            continue
        if text is None:
            os.symlink(sources[name], targets[name])
        else:
            with open(targets[name], "w") as handle:
                handle.write(text)
    return folder


# the good copy must pass, or no case below proves anything
result = run(make("good"))
if result.returncode != 0:
    print(result.stdout + result.stderr, end="")
    sys.exit("power_bad: the good folder itself fails the power table")

instances = open(sources["instances"]).read()
activity = open(sources["activity"]).read()
report = json.load(open(sources["report"]))

macro_row = re.search(r"^([^\t\n]+)\t(fake\w+)\t[^\n]*$", instances, re.M)
clock_line = re.search(r'^set "::so::activity\(\S+\.(?:r|w)?clk\)" \{\S+ \S+\}$', activity, re.M)
if not macro_row or not clock_line:
    sys.exit("power_bad: the good folder has no macro row or no macro clock pin to break")
macro, master = macro_row.group(1), macro_row.group(2)
cut = instances[:macro_row.start()] + "\t".join(macro_row.group(0).split("\t")[:3]) + instances[macro_row.end():]
letters = instances[:macro_row.start()] + macro_row.group(0).rsplit("\t", 1)[0] + "\tx" + instances[macro_row.end():]
fields = macro_row.group(0).split("\t")
uneven = instances[:macro_row.start()] + "\t".join(fields[:2] + [str(2 * float(fields[2]))] + fields[3:]) + instances[macro_row.end():]
renamed = instances.replace("leakage_w", "leak_w", 1)
short = activity[:clock_line.start()] + clock_line.group(0)[:-8] + activity[clock_line.end():]
no_power = json.loads(json.dumps(report))
del no_power["figures"]["power_mw"]
high = json.loads(json.dumps(report))
high["figures"]["power_mw"] *= 1.01
no_workload = json.loads(json.dumps(report))
no_workload["figures"]["workload_ns"] = "25459"

limits = os.path.join(work, "no_macro.limits.toml")
with open(limits, "w") as handle:
    handle.write("[power]\nmacro_mw = { unused_macro = 1.0 }\n")

cases = [
    ("instances.tsv line cut short", make("cut", instances=cut), [], "fields where the header has"),
    ("instances.tsv value that is not a number", make("letters", instances=letters), [], "is not a number"),
    ("instances.tsv row whose parts miss its total", make("uneven", instances=uneven), [], "do not add up to its total_w"),
    ("instances.tsv without leakage_w", make("column", instances=renamed), [], "column leakage_w"),
    ("report.json without power_mw", make("no_power", report=json.dumps(no_power)), [], "figure power_mw is missing"),
    ("report.json with workload_ns as text", make("text", report=json.dumps(no_workload)), [], "figure workload_ns is not a number"),
    ("report.json 1 % above the instance sums", make("high", report=json.dumps(high)), [], "off the report"),
    ("activity.tcl line cut short", make("short", activity=short), [], "activity line does not parse"),
    ("missing activity.tcl", make("no_activity", drop=("activity",)), [], "activity.tcl exists"),
    (f"limits without {master}", make("good"), ["--limits", limits], f"macro {macro} is a {master}"),
]
missed = 0
for name, folder, options, message in cases:
    result = run(folder, *options)
    said = result.stdout + result.stderr
    if result.returncode != 0 and message in said and "Traceback" not in said:
        print(f"PASS power_bad: the {name} fails the power table: {said.strip().splitlines()[-1]}")
    else:
        print(f"FAIL power_bad: the {name} was not refused as expected (exit {result.returncode})")
        print(said[-2000:], end="")
        missed += 1
if temporary:
    shutil.rmtree(work)
sys.exit(1 if missed else 0)
