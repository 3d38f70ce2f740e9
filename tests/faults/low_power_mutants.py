#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PATCH = "eco/low_power.patch"
DESIGN = "designs/kernite_rqt_8k_lp.json"
SOURCE = "build/lp/src"
WORK = "build/lp_mut"


class Mutant:
    def __init__(self, name, path, line, old, new, order):
        self.name = name
        self.unit = name.split(".")[0]
        self.path = path
        self.line = line
        self.old = old
        self.new = new
        self.order = order


def added_rtl(patch):
    # the power intent closes each module, so everything added after its label is left out
    added = {}
    path = None
    intent = False
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                path = line[4:].strip().removeprefix("b/")
                added[path] = []
                intent = False
                continue
            if path is None or not line.startswith("+"):
                continue
            text = line[1:].rstrip("\n")
            if text.strip() == "// power intent":
                intent = True
            if intent:
                continue
            text = re.sub(r"/\*.*?\*/", "", text)
            text = re.sub(r"//.*", "", text)
            if text.strip():
                added[path].append(text)
    return added


def inside(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index].strip()
    raise ValueError(f"unbalanced parentheses in {text[start:start + 80]!r}")


def operands(expression):
    # split at the loosest binary | or &, never inside brackets or at a reduction
    for operator in "|&":
        parts = []
        depth = 0
        start = 0
        index = 0
        while index < len(expression):
            char = expression[index]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                depth -= 1
            elif char == operator and depth == 0 and expression[start:index].strip():
                width = 2 if expression[index + 1:index + 2] == operator else 1
                parts.append(expression[start:index].strip())
                start = index + width
                index += width
                continue
            index += 1
        if parts:
            parts.append(expression[start:].strip())
            return operator, parts
    return None, [expression]


def label(operand, taken):
    found = re.search(r"[A-Za-z_][\w.]*", operand)
    text = found.group(0) if found else "operand"
    if operand.lstrip("(").startswith(("~", "!")):
        text = "not_" + text
    text = text.replace(".", "_")
    while text in taken:
        text += "_"
    taken.add(text)
    return text


def expression_mutants(prefix, expression):
    mutants = [(f"{prefix}.stuck1", "1'b1"), (f"{prefix}.stuck0", "1'b0")]
    operator, parts = operands(expression)
    taken = set()
    for index, part in enumerate(parts if operator else []):
        rest = parts[:index] + parts[index + 1:]
        mutants.append((f"{prefix}.drop_{label(part, taken)}", f" {operator} ".join(rest)))
    return mutants


def source_line(lines, text, path):
    found = [number for number, line in enumerate(lines, 1) if line.strip() == text.strip()]
    if len(found) != 1:
        raise ValueError(f"{path}: the added line '{text.strip()}' is found {len(found)} times")
    return found[0]


def find_mutants(patch, source):
    mutants = []
    for path, lines in added_rtl(patch).items():
        unit = os.path.splitext(os.path.basename(path))[0]
        with open(os.path.join(source, path)) as handle:
            text = handle.read().splitlines()
        block = "\n".join(lines)

        # gate enables
        for found in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", block):
            instance = found.group(1)
            start = block.index(".enable", found.end())
            expression = inside(block, block.index("(", start))
            opening = [n for n, line in enumerate(text, 1) if re.search(rf"\bclock_gate\s+{instance}\s*\(", line)]
            if len(opening) != 1:
                raise ValueError(f"{path}: clock_gate {instance} is found {len(opening)} times")
            number = next(n for n in range(opening[0], len(text) + 1) if ".enable" in text[n - 1])
            if text[number - 1].count(f"({expression})") != 1:
                raise ValueError(f"{path}:{number}: the enable of {instance} is not ({expression})")
            for name, new in expression_mutants(f"{unit}.{instance}", expression):
                mutants.append(Mutant(name, path, number, f"({expression})", f"({new})", len(mutants)))

        # fifo entry enables
        for line in lines:
            found = re.match(r"\s*assign\s+fifo_active\[(\d+)\]\s*=\s*(.*);\s*$", line)
            if found:
                number = source_line(text, line, path)
                for name, new in expression_mutants(f"{unit}.fifo_active{found.group(1)}", found.group(2).strip()):
                    mutants.append(Mutant(name, path, number, found.group(2).strip(), new, len(mutants)))

        # reset history, each bit stuck at its input
        for line in lines:
            found = re.match(r"\s*reset_history\s*<=\s*\{(.*)\}\s*;\s*$", line)
            if found:
                number = source_line(text, line, path)
                bits = [bit.strip() for bit in found.group(1).split(",")]
                for position in range(len(bits)):
                    for value in "10":
                        stuck = bits[:position] + [f"1'b{value}"] + bits[position + 1:]
                        name = f"{unit}.reset_history{len(bits) - 1 - position}.stuck{value}"
                        mutants.append(Mutant(name, path, number, "{" + found.group(1) + "}",
                                              "{" + ", ".join(stuck) + "}", len(mutants)))

    # stuck-at mutants ahead of operand drops
    mutants.sort(key=lambda m: (".drop_" in m.name, m.order))
    return mutants


def make_copy(name, origin, source, design_text, change=None):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(origin, "rtl"), os.path.join(folder, "rtl"))
    if change:
        path = os.path.join(folder, change.path)
        with open(path) as handle:
            lines = handle.readlines()
        if lines[change.line - 1].count(change.old) != 1:
            raise ValueError(f"{change.path}:{change.line} does not hold '{change.old}' once")
        lines[change.line - 1] = lines[change.line - 1].replace(change.old, change.new)
        with open(path, "w") as handle:
            handle.writelines(lines)
    description = os.path.join(folder, f"lp_mut.{name}.json")
    with open(description, "w") as handle:
        handle.write(design_text.replace(f"{source}/rtl/", f"{folder}/rtl/"))
    return description


def meaningful(log):
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    return lines[-1] if lines else ""


def bench(name, description, runs, limit):
    # the bench writes its build and logs after the description's name
    folder = os.path.join("build/bench", f"lp_mut.{name}")
    shutil.rmtree(folder, ignore_errors=True)
    environment = dict(os.environ, DESIGN=description, RUNS="\n".join(runs))
    started = time.time()
    hung = False
    process = subprocess.Popen(["tb/run_bench.sh"], cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        hung = True
    seconds = time.time() - started
    with open(os.path.join(WORK, name, "bench.log"), "w") as handle:
        handle.write(output)
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)

    if "the bench did not build" in output:
        return "error", f"the copy does not build, see {folder}/build.log", seconds
    failures = []
    for run in runs:
        log = os.path.join(folder, "run." + run.replace("+", "").replace(" ", ",") + ".log")
        if not os.path.exists(log):
            if hung:
                break
            return "error", f"{run} left no log, see {WORK}/{name}/bench.log", seconds
        with open(log, errors="replace") as handle:
            content = handle.read()
        last = meaningful(content)
        if last == "BENCH PASS" and not re.search(r"BENCH FAIL|%Error|%Fatal", content):
            continue
        first = next((line for line in content.splitlines() if re.match(r"(\[\d+\] )?(FAIL|%Error|%Fatal)", line)), "")
        if not first:
            first = f"no end within {limit} s, after '{last}'" if hung else last
        failures.append((run, " ".join(first.split()) or "no output"))
    counted = re.search(r"(\d+) passed, (\d+) failed", output)
    if not failures and not hung and (not counted or int(counted.group(2)) > 0):
        # a run that exits non-zero after a clean log
        failures.append((runs[0], "the bench counts a failed run, see " + f"{WORK}/{name}/bench.log"))
    if failures:
        return "caught", failures, seconds
    if hung:
        return "error", f"no run log and no end within {limit} s", seconds
    return "survived", None, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=SOURCE)
    parser.add_argument("--jobs", type=int, default=4, help="mutants at a time, each bench builds on two threads")
    parser.add_argument("--only", nargs="+", metavar="PATTERN", help="mutants whose names match")
    parser.add_argument("--stuck-only", action="store_true", help="leave out the operand drops")
    parser.add_argument("--list", action="store_true", help="print the mutants and their changes, and run none")
    parser.add_argument("--limit", type=int, default=900, help="seconds for one bench of twelve runs")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    source = arguments.source.rstrip("/")

    for path in (PATCH, DESIGN, os.path.join(source, "rtl/kernite_rqt.sv"), "tb/run_bench.sh"):
        if not os.path.exists(path):
            print(f"ERROR inputs: {path} is missing")
            return 1
    with open(DESIGN) as handle:
        design_text = handle.read()
    if f'"{source}/rtl/' not in design_text:
        print(f"ERROR inputs: {DESIGN} does not take its RTL from {source}")
        return 1
    runs = [run for run in os.environ.get("RUNS", "").splitlines() if run.strip()]
    runs = runs or json.loads(design_text)["bench"]["plusargs"]

    # every copy starts from one snapshot, since make may rebuild the source during the run
    snapshot = source
    if not arguments.list:
        os.makedirs(WORK, exist_ok=True)
        description = make_copy("unchanged", source, source, design_text)
        snapshot = os.path.join(WORK, "unchanged")

    try:
        mutants = find_mutants(PATCH, snapshot)
    except (OSError, ValueError, StopIteration) as problem:
        print(f"ERROR mutants: {problem}")
        return 1
    if arguments.stuck_only:
        mutants = [m for m in mutants if ".drop_" not in m.name]
    if arguments.only:
        mutants = [m for m in mutants if any(fnmatch.fnmatch(m.name, p) for p in arguments.only)]
    if arguments.list:
        for m in mutants:
            print(f"{m.name:50} {m.path}:{m.line}  {m.old}  ->  {m.new}")
        print(f"{len(mutants)} mutants")
        return 0
    if not mutants:
        print("ERROR mutants: none selected")
        return 1
    started = time.time()

    # the unchanged copy must build and pass
    verdict, detail, seconds = bench("unchanged", description, runs, arguments.limit)
    if verdict != "survived":
        shown = detail if isinstance(detail, str) else f"{detail[0][0]}, {detail[0][1]}"
        print(f"ERROR unchanged copy: {shown}")
        return 1
    print(f"unchanged copy passes {len(runs)} runs in {seconds:.0f} s", flush=True)

    def one(mutant):
        try:
            description = make_copy(mutant.name, snapshot, source, design_text, mutant)
        except (OSError, ValueError) as problem:
            return mutant, "error", str(problem), 0.0
        return (mutant, *bench(mutant.name, description, runs, arguments.limit))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max(1, min(arguments.jobs, 4))) as pool:
        for mutant, verdict, detail, seconds in pool.map(one, mutants):
            if verdict == "caught":
                print(f"CAUGHT {mutant.name}: {detail[0][0]}, {detail[0][1]}", flush=True)
            elif verdict == "survived":
                print(f"SURVIVED {mutant.name}", flush=True)
            else:
                print(f"ERROR {mutant.name}: {detail}", flush=True)
            results.append((mutant, verdict))

    # counts by unit
    print()
    print(f"{'unit':24} {'mutants':>8} {'caught':>8} {'survived':>9} {'errors':>7}")
    units = sorted({m.unit for m, _ in results})
    for unit in units + ["total"]:
        chosen = [v for m, v in results if unit in (m.unit, "total")]
        print(f"{unit:24} {len(chosen):8} {chosen.count('caught'):8} {chosen.count('survived'):9} "
              f"{chosen.count('error'):7}")
    print(f"{len(results)} mutants in {(time.time() - started) / 60:.1f} min")
    return 1 if any(v == "error" for _, v in results) else 0


if __name__ == "__main__":
    sys.exit(main())
