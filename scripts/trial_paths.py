#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def unit_of(name):
    if "/" not in name and "." not in name.split("[")[0]:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    top = name.split("/")[0].split(".")[0]
    return top if top.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description="worst placed setup endpoints by unit")
    parser.add_argument("paths", help="the list that trial_paths.tcl writes")
    parser.add_argument("--margin", type=float, required=True, help="planned placement margin, ps")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    rows = []
    for number, line in enumerate(open(args.paths), 1):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"{args.paths}:{number}: not slack, start, end and cells")
        rows.append((float(words[0]), words[1], words[2], int(words[3])))
    if not rows:
        sys.exit(f"{args.paths}: no endpoints")

    groups = defaultdict(list)
    for slack, start, end, cells in rows:
        groups[(unit_of(start), unit_of(end))].append((slack, start, end, cells))
    below = [row for row in rows if row[0] < args.margin]
    print(f"{len(rows)} endpoints, worst {rows[0][0]:.1f} ps, {len(below)} below the margin of {args.margin:g} ps")
    print(f"{'from':<28} {'to':<28} {'below':>6} {'worst':>8} {'cells':>6}")
    ranked = sorted(groups.items(), key=lambda item: min(row[0] for row in item[1]))
    for (start, end), members in ranked:
        count = sum(1 for row in members if row[0] < args.margin)
        if count == 0:
            continue
        worst = min(members)
        print(f"{start:<28} {end:<28} {count:>6} {worst[0]:>8.1f} {worst[3]:>6}")
    print()
    for slack, start, end, cells in rows[:args.show]:
        print(f"{slack:8.1f} {cells:3d}  {start} -> {end}")


if __name__ == "__main__":
    main()
