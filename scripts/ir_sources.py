#!/usr/bin/env python3
"""Static IR drop of each floorplan column against the feed points of its rail.

For every column: the power drawn there (cells and macros, each macro with
the power that the sign-off configuration adds), and for each rail the feed
points on the column, its worst pin and that pin's distance to the nearest
feed point. Then the bumps of each rail, grouped from their feed points,
with the column under their straps.
"""
import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

from ir_columns import floorplan_columns

BUMP_REACH = 16.0


def read_config(path):
    """The [power] table of a sign-off configuration and of the file it includes."""
    config = tomllib.loads(path.read_text())
    power = dict(config.get("power", {}))
    if "include" in config:
        included = Path(config["include"])
        if not included.is_file():
            raise ValueError(f"{included}, included by {path}, is missing")
        for key, value in tomllib.loads(included.read_text()).get("power", {}).items():
            power.setdefault(key, value)
    return power


def column_of(columns, x):
    for number, (_, x0, x1) in enumerate(columns):
        if x0 <= x < x1 or (number == len(columns) - 1 and x == x1):
            return number
    return None


def bumps_of(points):
    """Feed points grouped into bumps: points closer than a pad in both x and y."""
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if any(abs(x - gx) < BUMP_REACH and abs(y - gy) < BUMP_REACH for gx, gy in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with ir/ and power/")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the run")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts at the power corner")
    args = parser.parse_args()

    instances = args.run / "power" / "instances.tsv"
    for path in (args.config, instances):
        if not path.is_file():
            print(f"ir_sources: cannot run: {path} is missing", file=sys.stderr)
            return 2
    try:
        columns = floorplan_columns(args.layout, args.lefs)
        power = read_config(args.config)
    except (ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_sources: cannot run: {error}", file=sys.stderr)
        return 2
    sources = power.get("sources", {})
    macro_watts = {name: milliwatts / 1000.0 for name, milliwatts in power.get("macro_mw", {}).items()}

    # pins of each rail, instance locations from the VDD pins
    pins = {}
    where = {}
    for rail, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        if rail not in sources:
            print(f"ir_sources: cannot run: {args.config} gives no {rail} sources", file=sys.stderr)
            return 2
        path = args.run / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"ir_sources: cannot run: {path} is missing", file=sys.stderr)
            return 2
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames is None or not {"Instance", "X location", "Y location", "Voltage"} <= set(reader.fieldnames):
                print(f"ir_sources: cannot read the header of {path}", file=sys.stderr)
                return 2
            pins[rail] = []
            for row in reader:
                try:
                    x, y = float(row["X location"]), float(row["Y location"])
                    drop = abs(float(row["Voltage"]) - nominal) * 1000.0
                except (TypeError, ValueError):
                    print(f"ir_sources: cannot read line {reader.line_num} of {path}", file=sys.stderr)
                    return 2
                pins[rail].append((x, y, drop))
                if rail == "VDD":
                    where.setdefault(row["Instance"].replace("\\", ""), x)
        if not pins[rail]:
            print(f"ir_sources: cannot run: {path} has no pins", file=sys.stderr)
            return 2

    # power by column
    load = [0.0] * len(columns)
    unplaced = 0.0
    with open(instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            print(f"ir_sources: cannot read the header of {instances}", file=sys.stderr)
            return 2
        for row in reader:
            try:
                watts = float(row["total_w"]) + macro_watts.get(row["cell"], 0.0)
            except (TypeError, ValueError):
                print(f"ir_sources: cannot read line {reader.line_num} of {instances}", file=sys.stderr)
                return 2
            number = column_of(columns, where[row["instance"]]) if row["instance"] in where else None
            if number is None:
                unplaced += watts
            else:
                load[number] += watts
    if unplaced > 1e-6:
        print(f"ir_sources: cannot run: {unplaced * 1000:.3f} mW of instances have no pin in the voltage tables",
              file=sys.stderr)
        return 2

    print(f"static IR drop by column against the feed points of each rail, run {args.run}")
    print(f"power drawn {sum(load) * 1000:.2f} mW, VDD {args.supply:g} V")
    for rail in ("VDD", "VSS"):
        feeds = [(float(x), float(y)) for _, x, y in sources[rail]]
        print()
        print(f"{rail}: worst pin of each column and its nearest {rail} feed point")
        print(f"{'column (one of its macros)':32s} {'x from':>7s} {'x to':>7s} {'mW':>6s} {'feeds':>5s} "
              f"{'worst mV':>8s} {'pin x':>7s} {'pin y':>7s} {'feed um':>7s}")
        for number, (name, x0, x1) in enumerate(columns):
            on_column = sum(1 for x, _ in feeds if column_of(columns, x) == number)
            column_pins = [pin for pin in pins[rail] if column_of(columns, pin[0]) == number]
            if column_pins:
                x, y, drop = max(column_pins, key=lambda pin: pin[2])
                reach = min(math.hypot(x - fx, y - fy) for fx, fy in feeds)
                worst = f"{drop:8.1f} {x:7.2f} {y:7.2f} {reach:7.1f}"
            else:
                worst = f"{'-':>8s} {'-':>7s} {'-':>7s} {'-':>7s}"
            print(f"{name:32s} {x0:7.2f} {x1:7.2f} {load[number] * 1000:6.2f} {on_column:5d} {worst}")

        print()
        print(f"{rail} bumps by their feed points")
        print(f"{'straps x':>17s} {'points y':>15s} {'points':>6s}  column under the straps")
        for group in bumps_of(feeds):
            xs = sorted({x for x, _ in group})
            ys = [y for _, y in group]
            under = sorted({column_of(columns, x) for x in xs}, key=lambda number: -1 if number is None else number)
            names = ", ".join("outside the die" if number is None else columns[number][0] for number in under)
            print(f"{xs[0]:7.2f} to {xs[-1]:7.2f} {min(ys):6.2f} to {max(ys):6.2f} {len(group):6d}  {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
