#!/usr/bin/env python3
import os
import re
import shlex
import shutil
import subprocess
import sys

# The floorplan of a configuration with a pin table must stop when a port of the netlist has no
# row. The stage runs from a copy of flow/ whose configuration names a copy of the table without
# the row of coef_data[0], in a folder of its own, so the configuration's own floorplan is kept.
table, folder = sys.argv[1:3]
config = os.environ["CONFIG"]
run = shlex.split(os.environ["PNR_RUN"])
pin = "coef_data[0]"
flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")
if not os.path.isfile(table):
    sys.exit(f"pin_table_bad: {table} is missing")

shutil.rmtree(folder, ignore_errors=True)
shutil.copytree(flow, os.path.join(folder, "flow"))
rows = open(table).read()
dropped = re.sub(r"^" + re.escape(pin) + r"\s.*\n", "", rows, count=1, flags=re.M)
if dropped == rows:
    sys.exit(f"pin_table_bad: no row of {pin} in {table}")
bad = os.path.abspath(os.path.join(folder, "table_dropped.txt"))
with open(bad, "w") as handle:
    handle.write(dropped)
settings = os.path.join(folder, "flow", "config", f"{config}.tcl")
text = open(settings).read()
text, count = re.subn(r"^set flow\(pin_table\) .*$", f"set flow(pin_table) {bad}", text, flags=re.M)
if count != 1:
    sys.exit(f"pin_table_bad: {config} sets no pin table")
with open(settings, "w") as handle:
    handle.write(text)

environment = dict(os.environ, BUILD_DIR=os.path.join(folder, "build"))
result = subprocess.run(run + [os.path.join(folder, "flow", "floorplan.tcl")], env=environment,
                        capture_output=True, text=True)
with open(os.path.join(folder, "floorplan.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
expected = f"floorplan: port {pin} has no row in {bad}"
if result.returncode != 0 and expected in result.stdout + result.stderr:
    print(f"pin_table_bad: the floorplan stops on the table without {pin}, as it must: {expected}")
    sys.exit(0)
print(f"pin_table_bad: the floorplan did not stop on the table without {pin}; see {folder}/floorplan.log")
sys.exit(1)
