#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

WORST = 500
LIMIT_PS = 25.0
SIDES = {"max": "setup", "min": "hold"}
# the figure that an open item of signoff/pending states: a margin row the optimism, a
# global-routing row the largest difference from sign-off; the check prints the item OPEN only
# while the measured figure, to the tenth of a picosecond, is the listed one
FIGURES = {"margin": re.compile(r"against an optimism of ([+-]?[0-9]+\.[0-9]) ps"),
           "slack": re.compile(r"largest ([+-][0-9]+\.[0-9]) ps")}


def listed(pending, key, kind, measured):
    """Verdict and note for a check that fails and may be an open item of signoff/pending."""
    if key not in pending:
        return "FAIL", ""
    found = FIGURES[kind].search(pending[key])
    if not found:
        return "FAIL", f"; signoff/pending lists {key} without its figure"
    figure = float(found.group(1))
    if f"{measured:+.1f}" != f"{figure:+.1f}":
        return "FAIL", f"; signoff/pending lists {key} with {figure:+.1f} ps, not the measured {measured:+.1f} ps"
    return "OPEN", f" (listed in signoff/pending as {key})"


def read_signoff(folder):
    """Worst slack in ps of every endpoint over the corners, from the sign-off timer's facts."""
    slack = {"max": {}, "min": {}}
    corners = sorted(glob.glob(os.path.join(folder, "*", "sta.tsv")))
    for path in corners:
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                # slack, side, role, at port, ns, end, start
                if words[0] != "slack" or len(words) < 6 or words[1] not in slack:
                    continue
                if words[2] not in ("setup", "hold", "output setup", "output hold", ""):
                    continue
                value = float(words[4]) * 1000
                end = words[5]
                slack[words[1]][end] = min(value, slack[words[1]].get(end, math.inf))
    return [os.path.basename(os.path.dirname(path)) for path in corners], slack


def read_stage(path):
    slack = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) == 3 and words[0] in slack:
                slack[words[0]][words[1]] = min(float(words[2]), slack[words[0]].get(words[1], math.inf))
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the main mode, one folder a corner")
    parser.add_argument("--stage", action="append", default=[], help="NAME=TSV of a stage's endpoint slacks")
    parser.add_argument("--tech", required=True, help="tech.json with the stage margins")
    parser.add_argument("--against", default="grt", help="stage whose slack must match sign-off")
    parser.add_argument("--after", action="append", default=[], help="database that sign-off must be newer than")
    parser.add_argument("--config", default="", help="the configuration, whose open margin items signoff/pending may list")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"),
                        help="the project's open items; a miss listed there with its figure, as slack_margin_STAGE_SIDE_CONFIG "
                             "or slack_STAGE_SIDE_CONFIG for the comparison with sign-off, is printed OPEN, and a listed "
                             "item that is met or whose figure differs fails")
    args = parser.parse_args()
    pending = {}
    if os.path.isfile(args.pending):
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                key, _, text = line.strip().partition(" ")
                pending[key] = text

    corners, signoff = read_signoff(args.signoff)
    if not corners or not signoff["max"]:
        print(f"FAIL inputs: no sign-off slack under {args.signoff}")
        return 1
    # a layout built after sign-off ran has endpoints of its own
    oldest = min(os.path.getmtime(path) for path in glob.glob(os.path.join(args.signoff, "*", "sta.tsv")))
    stale = [path for path in args.after if os.path.isfile(path) and os.path.getmtime(path) > oldest]
    if stale:
        print(f"FAIL inputs: sign-off timing under {args.signoff} is older than {' '.join(stale)}")
        return 1
    tech = json.load(open(args.tech))
    margins = {"max": tech["margins_ps"], "min": {stage: tech["hold_margin_ps"] for stage in tech["margins_ps"]}}
    stages = {}
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
        stages[name] = read_stage(path)
    if args.against not in stages:
        print(f"FAIL inputs: no slack of the {args.against} stage")
        return 1
    print(f"sign-off corners {' '.join(corners)}, {len(signoff['max'])} setup and {len(signoff['min'])} hold endpoints")

    failed = False
    for side, word in SIDES.items():
        worst = sorted(signoff[side], key=signoff[side].get)[:WORST]

        # the routed estimate against sign-off
        stage = stages[args.against][side]
        missing = [end for end in worst if end not in stage]
        differences = sorted(((stage[end] - signoff[side][end], end) for end in worst if end in stage), key=lambda d: -abs(d[0]))
        over = [d for d in differences if abs(d[0]) > LIMIT_PS]
        ok = not missing and not over and differences
        if differences:
            bias = sum(d for d, _ in differences) / len(differences)
            largest, end = differences[0]
            detail = (f"{len(differences)} worst endpoints, {len(over)} beyond {LIMIT_PS:g} ps, largest {largest:+.1f} ps at {end},"
                      f" mean {bias:+.1f} ps")
        else:
            detail = "no endpoint in common"
        if missing:
            detail += f"; {len(missing)} not timed at the stage, such as {missing[0]}"
        key = f"slack_{args.against}_{word}_{args.config}"
        if ok:
            verdict, note = ("FAIL", f"; met, but signoff/pending still lists {key}") if key in pending else ("PASS", "")
        elif missing or not differences:
            verdict, note = "FAIL", ""
        else:
            verdict, note = listed(pending, key, "slack", largest)
        failed |= verdict == "FAIL"
        print(f"{verdict} {args.against} {word} slack: {detail}{note}")

        # margins: a stage's optimism over the worst endpoints must stay under its margin
        for name, slacks in stages.items():
            if name not in margins[side] or (side == "min" and name == "place"):
                continue
            margin = margins[side][name]
            common = [end for end in worst if end in slacks[side]]
            if not common:
                print(f"FAIL {name} {word} margin: no endpoint in common with sign-off")
                failed = True
                continue
            optimism, at = max((slacks[side][end] - signoff[side][end], end) for end in common)
            escaped = [end for end in signoff[side] if signoff[side][end] < 0 and slacks[side].get(end, -math.inf) >= margin]
            ok = optimism <= margin and not escaped
            key = f"slack_margin_{name}_{word}_{args.config}"
            if ok:
                verdict, note = ("FAIL", f"; met, but signoff/pending still lists {key}") if key in pending else ("PASS", "")
            elif escaped:
                verdict, note = "FAIL", ""
            else:
                verdict, note = listed(pending, key, "margin", optimism)
            failed |= verdict == "FAIL"
            needed = max(0, 5 * math.ceil(optimism / 5))
            print(f"{verdict} {name} {word} margin: {margin:g} ps against an optimism of {optimism:+.1f} ps"
                  f" over {len(common)} endpoints (needs {needed} ps), largest at {at}"
                  + (f"; {len(escaped)} endpoints meet it and fail sign-off, such as {escaped[0]}" if escaped else "") + note)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
