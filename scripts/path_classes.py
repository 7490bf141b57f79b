#!/usr/bin/env python3
"""Worst setup or hold slack by path class, from a sign-off timing table."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# classes, first match wins: (name, start pattern, end pattern)
CLASSES = [
    ("occupancy inputs", r"^occ_level\[", r""),
    ("scan ports", r"^scan_in\[|^scan_en$", r""),
    ("scan outputs", r"", r"^scan_out\["),
    ("fabric inputs", r"^fab_", r""),
    ("fabric outputs", r"", r"^fab_"),
    ("copy engine ports", r"^cpy_", r"^cpy_"),
    ("seam ports", r"^seam_", r"^seam_"),
    ("AXI and reset ports", r"^(axi_|rst_|clk_axi_en)", r"^(axi_|irq)"),
    ("count banks", r"^u_migration\.u_counter[01]\.u_bank", r"^u_migration\.u_counter[01]\.u_bank"),
    ("owner banks", r"^u_migration\.u_owner", r"^u_migration\.u_owner"),
    ("remap banks", r"^u_remap_table\.u_bank", r"^u_remap_table\.u_bank"),
    ("port 0 lookup", r"^u_port0\.", r"^u_port0\."),
    ("port 1 lookup", r"^u_port1\.", r"^u_port1\."),
    ("count rows", r"^u_migration\.u_counter", r"^u_migration\.u_counter"),
    ("migration controller", r"^u_migration\.", r"^u_migration\."),
    ("remap table", r"^u_remap_table\.", r"^u_remap_table\."),
    ("filters", r"^u_occ_filter\.", r"^u_occ_filter\."),
    ("throttle", r"^u_throttle\.", r"^u_throttle\."),
    ("register file and AXI", r"^u_(regs|axi_slave)\.", r"^u_(regs|axi_slave)\."),
    ("clock gates and resets", r"^u_clock_reset\.", r"^u_clock_reset\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        start_hit = start_pattern and re.search(start_pattern, start)
        end_hit = end_pattern and re.search(end_pattern, end)
        if start_hit or end_hit:
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="sta.tsv of one mode and corner of a sign-off run")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--near", type=float, default=10.0, help="slack in ps counted as near")
    args = parser.parse_args()

    if not args.table.is_file():
        print(f"path_classes: cannot run: {args.table} is missing", file=sys.stderr)
        return 2
    worst = {}
    counts = defaultdict(lambda: [0, 0, 0])
    kind = "max" if args.check == "setup" else "min"
    for number, line in enumerate(args.table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) != 7:
            print(f"path_classes: cannot read line {number}: {line}", file=sys.stderr)
            return 2
        _, _, check, _, value, end, start = fields
        try:
            slack = float(value) * 1000.0
        except ValueError:
            print(f"path_classes: cannot read line {number}: {line}", file=sys.stderr)
            return 2
        endpoint = re.sub(r"/[A-Z0-9]+$", "", end.replace("\\", ""))
        name = classify(start.replace("\\", ""), endpoint)
        entry = counts[name]
        entry[0] += 1
        entry[1] += slack < 0
        entry[2] += slack < args.near
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    if not worst:
        print(f"path_classes: cannot run: no {args.check} slack in {args.table}", file=sys.stderr)
        return 2

    print(f"{args.check} slack by class in ps, {args.table}")
    print(f"{'class':24s} {'ends':>6s} {'miss':>5s} {'<' + format(args.near, 'g'):>5s} {'worst':>8s}  path")
    for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        ends, missing, near = counts[name]
        print(f"{name:24s} {ends:6d} {missing:5d} {near:5d} {slack:+8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
