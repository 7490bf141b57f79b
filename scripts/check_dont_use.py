#!/usr/bin/env python3
"""Cells of a netlist or DEF that the installed kit's don't-use list names.

The kit's list (DONT_USE_CELLS of its config.mk) bars the smallest sizes
(*x1p*, *xp*) and keeps the scan flops and clock gates (SDF*, ICG*) out of
synthesis and repair. A cell that matches a pattern fails the check, except:

* the scan flops of SCAN_FLOP_PAIRS, which the scan swap places for the
  registers and the spare groups,
* the clock gate cell CLOCK_GATE_CELL, which the RTL instantiates,
* the kit's own fill cells (FILL_CELLS), which are physical only and which
  filler placement takes from the kit, not from the don't-use list.

Each of these is counted and named in the report. A file in which no cell is
found fails, as does a kit configuration without the list.
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", re.MULTILINE)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_\w+)\b", re.MULTILINE)


def kit_patterns(config):
    joined = re.sub(r"\\\n", " ", config.read_text())
    found = re.findall(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*\+?=(.*)$", joined, re.MULTILINE)
    patterns = [word for line in found for word in line.split()]
    if not patterns:
        sys.exit(f"check_dont_use: no DONT_USE_CELLS in {config}")
    return patterns


def cells(path):
    text = path.read_text()
    if path.suffix == ".def":
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            sys.exit(f"check_dont_use: no COMPONENTS section in {path}")
        masters = DEF_CELL.findall(text[start:end])
    else:
        masters = VERILOG_CELL.findall(text)
    if not masters:
        sys.exit(f"check_dont_use: no standard cell found in {path}")
    return Counter(masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path, help="netlist (.v) or DEF")
    parser.add_argument("--kit-config", required=True, type=Path, help="the installed kit's config.mk")
    parser.add_argument("--scan-pairs", default="", help="SCAN_FLOP_PAIRS (plain:scan ...)")
    parser.add_argument("--clock-gate", default="", help="CLOCK_GATE_CELL")
    parser.add_argument("--fill", default="", help="FILL_CELLS of the layout flow")
    args = parser.parse_args()

    patterns = kit_patterns(args.kit_config)
    found = cells(args.netlist)
    scan = {pair.split(":")[1] for pair in args.scan_pairs.split() if ":" in pair}
    allowed = {
        "scan flop of the scan swap": lambda m: m.split("_ASAP7_75t_")[0] in scan,
        "clock gate of the RTL": lambda m: m == args.clock_gate,
        "the kit's fill cell": lambda m: m in args.fill.split(),
    }

    print(f"{args.netlist}: {sum(found.values())} cells of {len(found)} masters")
    print(f"kit's don't-use patterns: {' '.join(patterns)}")
    barred = Counter()
    kept = Counter()
    for master, count in sorted(found.items()):
        matched = [p for p in patterns if fnmatch.fnmatchcase(master, p)]
        if not matched:
            continue
        reason = next((name for name, test in allowed.items() if test(master)), None)
        if reason:
            kept[(master, reason)] += count
        else:
            barred[(master, " ".join(matched))] += count
    for (master, reason), count in sorted(kept.items()):
        print(f"  allowed  {master:28s} {count:7d}  {reason}")
    for (master, matched), count in sorted(barred.items()):
        print(f"  BARRED   {master:28s} {count:7d}  matches {matched}")
    total = sum(barred.values())
    print(f"{total} cells of {len(barred)} masters match the kit's don't-use list")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
