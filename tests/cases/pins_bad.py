#!/usr/bin/env python3
import os
import re
import subprocess
import sys

# bad copies of the placed DEF and of the pin table, each of which the pin check must fail on,
# naming the changed pin alone: coef_data[0] moved by one M4 track along the west edge, the same
# pin left PLACED, an entry the check can't read, and the table's row of the pin moved by one track.
# A missing reference must fail too.
placed, table, reference, folder = sys.argv[1:5]
checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_pins.py")
pin = "coef_data[0]"
for path in (placed, table, reference):
    if not os.path.isfile(path):
        sys.exit(f"pins_bad: {path} is missing")
os.makedirs(folder, exist_ok=True)

text = open(placed).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
track = re.search(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER M4 ;", text, re.M)
entry = re.search(r"(- " + re.escape(pin) + r" \+ NET .*?\+ LAYER M4 .*?\+ )(FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
if not track or not entry:
    sys.exit(f"pins_bad: no M4 tracks or no fixed M4 pin {pin} in {placed}")
step = int(track.group(1))
moved = text[:entry.start(4)] + str(int(entry.group(4)) + step) + text[entry.end(4):]
unfixed = text[:entry.start(2)] + "PLACED" + text[entry.end(2):]
unread = text[:entry.start(1)] + entry.group(1).replace("+ LAYER M4", "+ LAYER M4 MASK 1", 1) + text[entry.end(1):]

rows = open(table).read()
row = re.search(r"^(" + re.escape(pin) + r"\s+\S+\s+M4\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)", rows, re.M)
if not row:
    sys.exit(f"pins_bad: no M4 row of {pin} in {table}")
shift = step / units
table_moved = (rows[:row.start(2)] + f"{float(row.group(2)) + shift:.3f}" + row.group(3)
               + f"{float(row.group(4)) + shift:.3f}" + rows[row.end(4):])


def write(name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content)
    return path


missing = os.path.join(folder, "no_reference.def")
if os.path.exists(missing):
    os.remove(missing)
cases = [
    ("pin moved by one track", [write("moved.def", moved), "--reference", reference, "--fixed"], f"FAIL pin {pin}:"),
    ("pin left placed", [write("unfixed.def", unfixed), "--reference", reference, "--fixed"], f"FAIL pin {pin}: PLACED, not FIXED"),
    ("unreadable entry", [write("unread.def", unread), "--reference", reference, "--fixed"], f"FAIL unparsed: {folder}/unread.def: pin {pin}"),
    ("table row moved", ["--table", write("table_moved.txt", table_moved), "--reference", reference], f"FAIL pin {pin}:"),
    ("missing reference", [placed, "--reference", missing, "--fixed"], f"FAIL inputs: {missing} is missing"),
]
missed = 0
for name, arguments, line in cases:
    result = subprocess.run([sys.executable, checker] + arguments, capture_output=True, text=True)
    failed = [text for text in result.stdout.splitlines() if text.startswith("FAIL ")]
    if result.returncode == 1 and len(failed) == 1 and failed[0].startswith(line):
        print(f"pins_bad: the {name} fails the check, as it must: {failed[0][:160]}")
    else:
        print(f"pins_bad: the check did not catch the {name} alone")
        print(result.stdout, end="")
        missed += 1
sys.exit(1 if missed else 0)
