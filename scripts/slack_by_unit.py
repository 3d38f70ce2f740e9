#!/usr/bin/env python3
"""Worst setup slack by unit from a sign-off timing table (timing/MODE/CORNER/sta.tsv).

usage: slack_by_unit.py STA_TSV [--under PS]

Each 'slack max' row names an endpoint pin and a startpoint. The unit is the endpoint's first
hierarchy name (top for a port or a cell at the top). Paths from the resets (rst_n, cfg_rst_n) are
kept apart from the rest, since they are the crossings and reset cones. For each unit and kind the
table gives the worst slack, its path, and the endpoints under PS (default 50 ps). A row that is
not of the form expected fails the script."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--under", type=float, default=50.0)
    args = parser.parse_args()

    worst = {}
    counts = {}
    rows = 0
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL unparsed: {args.table}:{number}: {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"FAIL unparsed: {args.table}:{number}: {line.strip()}")
            endpoint, start = fields[5], fields[6]
            unit = endpoint.split(".")[0] if "." in endpoint else "top"
            kind = f"from {start}" if start in ("rst_n", "cfg_rst_n") else "other paths"
            key = (unit, kind)
            rows += 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, f"{start} -> {endpoint}")
            counts.setdefault(key, 0)
            if slack < args.under:
                counts[key] += 1
    if not rows:
        sys.exit(f"FAIL inputs: {args.table} holds no setup slack rows")
    print(f"worst setup slack by unit, {rows} endpoints of {args.table}")
    print(f"{'unit':<20} {'paths':<18} {'worst (ps)':>10} {'under ' + format(args.under, 'g') + ' ps':>12}  worst path")
    for key in sorted(worst, key=lambda k: worst[k][0]):
        slack, path = worst[key]
        print(f"{key[0]:<20} {key[1]:<18} {slack:>10.1f} {counts[key]:>12}  {path}")


if __name__ == "__main__":
    main()
