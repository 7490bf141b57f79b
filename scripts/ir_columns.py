#!/usr/bin/env python3
"""Static IR drop by column of the floorplan, from sign-off's voltage tables.

The columns are read from the layout: the macro columns, the channels
between them and the regions west and east of them. Every cell pin's drop
is its distance from the rail's supply voltage.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def macro_columns(def_path):
    text = def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_x0, die_x1 = int(die.group(1)) / units, int(die.group(3)) / units
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spans = {}
    for match in re.finditer(r"- (\S+) (fakeram\S*) .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        spans.setdefault(int(match.group(3)) / units, (match.group(2), match.group(1)))
    return die_x0, die_x1, spans


def lef_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.S | re.M):
            widths[match.group(1)] = float(match.group(2))
    return widths


def floorplan_columns(layout, lef_paths):
    """The macro columns, the channels between them and the regions west and
    east of them, as (name, x from, x to) in um."""
    for path in [layout, *lef_paths]:
        if not path.is_file():
            raise ValueError(f"{path} is missing")
    die_x0, die_x1, spans = macro_columns(layout)
    widths = lef_widths(lef_paths)
    if not spans:
        raise ValueError("no macro in the layout")
    columns = []
    edge = die_x0
    for index, x0 in enumerate(sorted(spans)):
        master, instance = spans[x0]
        if master not in widths:
            raise ValueError(f"no size of {master} in the LEFs")
        x1 = x0 + widths[master]
        name = "west region" if index == 0 else "channel"
        if x0 > edge + 0.5:
            columns.append((name, edge, x0))
        else:
            x0 = edge
        columns.append((f"{instance.rsplit('.', 1)[0]}", x0, x1))
        edge = x1
    columns.append(("east region", edge, die_x1))
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts at the power corner")
    parser.add_argument("--limit", type=float, default=3.0, help="highest drop in percent of the supply")
    args = parser.parse_args()

    try:
        columns = floorplan_columns(args.layout, args.lefs)
    except ValueError as error:
        print(f"ir_columns: cannot run: {error}", file=sys.stderr)
        return 2

    worst = {}
    for rail, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        path = args.ir / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"ir_columns: cannot run: {path} is missing", file=sys.stderr)
            return 2
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames is None or not {"X location", "Voltage"} <= set(reader.fieldnames):
                print(f"ir_columns: cannot read the header of {path}", file=sys.stderr)
                return 2
            pins = 0
            for row in reader:
                try:
                    x = float(row["X location"])
                    drop = abs(float(row["Voltage"]) - nominal) * 1000.0
                except (TypeError, ValueError):
                    print(f"ir_columns: cannot read line {reader.line_num} of {path}", file=sys.stderr)
                    return 2
                for number, (_, x0, x1) in enumerate(columns):
                    if x0 <= x < x1 or (number == len(columns) - 1 and x == x1):
                        key = (rail, number)
                        worst[key] = max(worst.get(key, 0.0), drop)
                        break
                else:
                    print(f"ir_columns: pin outside the die on line {reader.line_num} of {path}", file=sys.stderr)
                    return 2
                pins += 1
            if pins == 0:
                print(f"ir_columns: cannot run: {path} has no pins", file=sys.stderr)
                return 2

    limit_mv = args.limit / 100.0 * args.supply * 1000.0
    print(f"static IR drop by column, worst pin in mV (limit {args.limit:g}% = {limit_mv:.1f} mV)")
    print(f"{'column (one of its macros)':32s} {'x from':>8s} {'x to':>8s} {'VDD':>7s} {'VSS':>7s}")
    over = 0
    for number, (name, x0, x1) in enumerate(columns):
        cells = []
        for rail in ("VDD", "VSS"):
            drop = worst.get((rail, number))
            cells.append("-" if drop is None else f"{drop:.1f}")
            over += drop is not None and drop > limit_mv
        print(f"{name:32s} {x0:8.2f} {x1:8.2f} {cells[0]:>7s} {cells[1]:>7s}")
    print(f"columns over the limit: {over}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
