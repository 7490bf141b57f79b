#!/usr/bin/env python3
"""Set two trial path reports (scripts/trial_paths.py) side by side, by unit.

The first report is the reference. A unit's worst slack is that of the worst
path that starts or ends in it, ports counted under their own names. Exits 1
when a unit of the second report is more than --allowance ps below the
reference, or when a unit pair below the margin appears only in the second;
exits 2 when a report cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path


def read(path):
    lines = Path(path).read_text().splitlines()
    head = re.match(r"(\d+) endpoints, worst (-?[\d.]+) ps, (\d+) below the margin of (-?[\d.]+) ps", lines[0])
    if not head:
        raise ValueError(f"{path}: no summary line")
    pairs = {}
    for line in lines[2:]:
        if not line.strip():
            break
        match = re.match(r"(.+?)\s{2,}(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(\d+)$", line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        pairs[(match.group(1).strip(), match.group(2).strip())] = (int(match.group(3)), float(match.group(4)))
    return float(head.group(2)), int(head.group(3)), pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="trial report of the reference outline")
    parser.add_argument("layout", help="trial report compared with it")
    parser.add_argument("--names", default="reference,layout", help="column names")
    parser.add_argument("--allowance", type=float, default=20.0, help="ps a unit may lie below the reference")
    args = parser.parse_args()
    try:
        worst_a, below_a, pairs_a = read(args.reference)
        worst_b, below_b, pairs_b = read(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL  could not compare: {error}")
        return 2
    name_a, name_b = args.names.split(",")

    print(f"worst {worst_a:.1f} ps on {name_a}, {worst_b:.1f} ps on {name_b}; "
          f"{below_a} and {below_b} endpoints below the margin")
    print()
    print(f"{'from':28s} {'to':30s} {name_a:>16s} {name_b:>16s}")
    for pair in sorted(set(pairs_a) | set(pairs_b), key=lambda p: min(pairs_a.get(p, (0, 1e9))[1],
                                                                         pairs_b.get(p, (0, 1e9))[1])):
        cells = [f"{pairs[pair][1]:7.1f} ({pairs[pair][0]:3d})" if pair in pairs else f"{'-':>13s}"
                 for pairs in (pairs_a, pairs_b)]
        print(f"{pair[0]:28s} {pair[1]:30s} {cells[0]:>16s} {cells[1]:>16s}")

    def by_unit(pairs):
        units = {}
        for (start, end), (_, slack) in pairs.items():
            for unit in (start, end):
                units[unit] = min(units.get(unit, slack), slack)
        return units

    units_a, units_b = by_unit(pairs_a), by_unit(pairs_b)
    print()
    print(f"{'unit':30s} {name_a:>10s} {name_b:>10s} {'change':>8s}")
    failures = 0
    for unit in sorted(set(units_a) | set(units_b)):
        a, b = units_a.get(unit), units_b.get(unit)
        change = "" if a is None or b is None else f"{b - a:+8.1f}"
        worse = a is not None and b is not None and b < a - args.allowance
        failures += worse
        print(f"{unit:30s} {'-' if a is None else f'{a:.1f}':>10s} {'-' if b is None else f'{b:.1f}':>10s} "
              f"{change:>8s}{'  over' if worse else ''}")
    new = sorted(set(pairs_b) - set(pairs_a))
    for start, end in new:
        print(f"new pair below the margin: {start} -> {end} ({pairs_b[(start, end)][1]:.1f} ps)")
    failures += len(new)
    print(f"{failures} units or pairs beyond the allowance of {args.allowance:.0f} ps" if failures
          else f"every unit within {args.allowance:.0f} ps of {name_a}, no new pair below the margin")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
