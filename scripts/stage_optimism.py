#!/usr/bin/env python3
"""Optimism of the placement and clock-tree stages against global routing, by unit.

Reads the endpoint slack files that flow/stage_slack.tcl writes for the placement, clock-tree and
global-route stages of one layout, takes the global route's worst endpoints in setup (global-route
slack lies within the stage-slack check's 25 ps of sign-off on the grade's layouts), and prints for
each earlier stage its largest optimisms (stage slack minus global-route slack), how many exceed
the stage's margin, by unit, and the spread at the clock gates' enables. It is a study of a layout
ahead of routing, not the stage-slack check, which compares with sign-off.
"""
import argparse
import collections
import os
import sys


def read(path):
    slack = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3 or words[0] not in slack:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            slack[words[0]][words[1]] = min(float(words[2]), slack[words[0]].get(words[1], float("inf")))
    if not slack["max"]:
        sys.exit(f"FAIL {path}: no setup endpoints")
    return slack


def unit(endpoint):
    return "clock-gate enables" if endpoint.endswith("/ENA") else endpoint.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with place.tsv, cts.tsv and grt.tsv")
    parser.add_argument("--worst", type=int, default=500)
    parser.add_argument("--margins", default="place=80,cts=30", help="stage margins in ps")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    margins = {k: float(v) for k, v in (item.split("=") for item in args.margins.split(","))}
    grt = read(os.path.join(args.folder, "grt.tsv"))["max"]
    worst = sorted(grt, key=grt.get)[:args.worst]
    print(f"global route: {len(worst)} worst endpoints, slack {grt[worst[0]]:.1f} to {grt[worst[-1]]:.1f} ps")
    for stage, margin in margins.items():
        slack = read(os.path.join(args.folder, f"{stage}.tsv"))["max"]
        missing = [end for end in worst if end not in slack]
        if missing:
            sys.exit(f"FAIL {stage}: {len(missing)} endpoints missing, first {missing[0]}")
        optimism = sorted(((slack[end] - grt[end], end) for end in worst), reverse=True)
        print(f"{stage}: largest optimism (stage, global route, ps)")
        for value, end in optimism[:args.top]:
            print(f"  {value:7.1f} {slack[end]:7.1f} {grt[end]:7.1f}  {end}")
        over = collections.Counter(unit(end) for value, end in optimism if value > margin)
        print(f"  over the margin of {margin:.0f} ps: {sum(over.values())}: "
              + ", ".join(f"{name} {count}" for name, count in over.most_common()))
        gates = [value for value, end in optimism if end.endswith("/ENA")]
        if gates:
            print(f"  clock-gate enables: {len(gates)}, optimism {min(gates):.1f} to {max(gates):.1f} ps, "
                  f"mean {sum(gates) / len(gates):.1f}")


if __name__ == "__main__":
    main()
