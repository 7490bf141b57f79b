#!/usr/bin/env python3
"""The clk trees of layouts by branch, from the tables of scripts/clock_branches.tcl."""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict


def read_layout(prefix):
    with open(prefix + ".cells.csv") as handle:
        cells = {row["cell"]: row for row in csv.DictReader(handle)}
    with open(prefix + ".sinks.csv") as handle:
        sinks = list(csv.DictReader(handle))
    ports = []
    try:
        with open(prefix + ".ports.csv") as handle:
            ports = list(csv.DictReader(handle))
    except FileNotFoundError:
        pass
    for row in sinks:
        row["early"] = float(row["early"])
        row["late"] = float(row["late"])
        row["mid"] = (row["early"] + row["late"]) / 2
        row["depth"] = int(row["depth"])
        row["gates"] = row["gates"].split() if row["gates"] else []
    return cells, sinks, ports


def unit(gate):
    return gate.split(".")[-2]


def branch(sink):
    if sink["kind"] == "macro":
        return "macros"
    if not sink["gates"]:
        return "free-running"
    top = unit(sink["gates"][0])
    if len(sink["gates"]) == 1:
        return top
    if len(sink["gates"]) == 2 and "threshold" in sink["gates"][1]:
        return top + " > u_threshold_gate"
    return top + " > unit gates"


def describe(values):
    return statistics.mean(values), max(values) - min(values)


def depths(rows):
    found = sorted(Counter(row["depth"] for row in rows))
    return f"{found[0]}" if len(found) == 1 else f"{found[0]}-{found[-1]}"


def registers(sinks):
    return [row for row in sinks if row["kind"] == "register"]


def reference(sinks):
    # Taken as the port budgets take it, from arrivals rounded to 0.01 ps, so
    # it can name a neighbour of the register that sign-off chose.
    clocked = [row for row in registers(sinks) if not any("axi_gate" in gate for gate in row["gates"])]
    mean = statistics.mean(row["mid"] for row in clocked)
    return min(sorted(clocked, key=lambda row: row["pin"]), key=lambda row: abs(row["mid"] - mean))


def branch_table(names, layouts):
    print("Sink arrival by branch in ps: mean midway between early and late (as the port budgets take it), late mean,")
    print("late spread, and depth in cells from the port")
    print()
    groups = [defaultdict(list) for _ in layouts]
    for group, (_, sinks, _) in zip(groups, layouts):
        for row in sinks:
            group[branch(row)].append(row)
        group["all registers"] = registers(sinks)
    keys = sorted(set().union(*groups), key=lambda key: (key == "all registers", key == "macros", key != "free-running", key))
    header = f"{'branch':34s}"
    for name in names:
        header += f" | {name + ' sinks':>9s} {'mean':>6s} {'late':>6s} {'spread':>6s} {'depth':>5s}"
    header += f" | {'change':>6s}"
    print(header)
    print("-" * len(header))
    for key in keys:
        line = f"{key:34s}"
        means = []
        for group in groups:
            rows = group.get(key, [])
            if not rows:
                line += f" | {'':>9s} {'':>6s} {'':>6s} {'':>6s} {'':>5s}"
                means.append(None)
                continue
            mean, _ = describe([row["mid"] for row in rows])
            late, spread = describe([row["late"] for row in rows])
            means.append(mean)
            line += f" | {len(rows):9d} {mean:6.1f} {late:6.1f} {spread:6.1f} {depths(rows):>5s}"
        change = f"{means[-1] - means[0]:+6.1f}" if None not in means else ""
        print(line + f" | {change:>6s}")
    print()


def gate_table(names, layouts):
    print("Clock gates of the units (late arrival at CLK and GCLK, insertion from CLK to the mean late sink arrival)")
    print()
    header = f"{'gate':30s}"
    for name in names:
        header += f" | {name + ' at (um)':>16s} {'depth':>5s} {'CLK':>6s} {'GCLK':>6s} {'insert':>6s} {'below':>5s}"
    print(header)
    print("-" * len(header))
    tables = []
    for cells, sinks, _ in layouts:
        below = defaultdict(list)
        for row in sinks:
            for gate in row["gates"]:
                below[gate].append(row)
        table = {}
        for name, cell in cells.items():
            if cell["kind"] != "gate" or (cell["gates"] and "threshold" not in name):
                continue
            rows = below[name]
            late = statistics.mean(row["late"] for row in rows)
            direct = [row for row in rows if row["gates"][-1] == name]
            levels = min(row["depth"] for row in direct) - int(cell["depth"]) if direct else None
            table[name] = (cell, late, levels)
        tables.append(table)
    for name in sorted(set().union(*tables), key=lambda name: ("threshold" in name, name)):
        line = f"{unit(name):30s}"
        for table in tables:
            if name not in table:
                line += f" | {'':>16s} {'':>5s} {'':>6s} {'':>6s} {'':>6s} {'':>5s}"
                continue
            cell, late, levels = table[name]
            where = f"({float(cell['x']):.0f}, {float(cell['y']):.0f})"
            line += (f" | {where:>16s} {cell['depth']:>5s} {float(cell['late_in']):6.1f} {float(cell['late_out']):6.1f}"
                     f" {late - float(cell['late_in']):6.1f} {levels if levels is not None else '':>5}")
        print(line)
    print("(below: buffer levels from the gate to its own registers)")
    print()


def trunk_table(names, layouts, levels):
    print(f"Trunk: every clock cell within {levels} cells of the port (late arrival at the output)")
    for name, (cells, _, _) in zip(names, layouts):
        print()
        print(f"{name}:")
        print(f"  {'depth':>5s}  {'cell':38s} {'master':20s} {'fanout':>6s} {'late out':>8s} {'at (um)':>16s} {'net HPWL':>8s}")
        for cell in sorted(cells.values(), key=lambda cell: (int(cell["depth"]), cell["cell"])):
            if int(cell["depth"]) > levels:
                continue
            where = f"({float(cell['x']):.1f}, {float(cell['y']):.1f})"
            print(f"  {cell['depth']:>5s}  {cell['cell']:38s} {cell['master']:20s} {cell['fanout']:>6s}"
                  f" {float(cell['late_out']):8.1f} {where:>16s} {float(cell['hpwl_um']):8.1f}")
    print()


def port_table(names, layouts):
    print("Occupancy inputs' registers against the register mean (ps)")
    print()
    header = (f"{'layout':8s} {'regs':>5s} {'branch':>13s} {'depth':>5s} {'mid-mean':>9s} {'range':>14s}"
              f" {'late-early':>10s} {'reference':>46s} {'early':>6s} {'late':>6s} {'setup term':>10s} {'hold term':>9s}"
              f" {'worst setup':>11s}")
    print(header)
    print("-" * len(header))
    for name, (_, sinks, ports) in zip(names, layouts):
        if not ports:
            print(f"{name:8s} no ports table")
            continue
        by_pin = {row["pin"].replace("\\", ""): row for row in sinks}
        rows = [by_pin[port["register"].replace("\\", "").rsplit("/", 1)[0] + "/CLK"] for port in ports]
        mean = statistics.mean(row["mid"] for row in registers(sinks))
        offsets = [row["mid"] - mean for row in rows]
        spread = statistics.mean(row["late"] - row["early"] for row in rows)
        anchor = reference(sinks)
        setup = statistics.mean(row["early"] - anchor["late"] for row in rows)
        hold = statistics.mean(row["late"] - anchor["early"] for row in rows)
        branches = Counter(branch(row) for row in rows)
        worst = min(float(port["slack"]) for port in ports)
        print(f"{name:8s} {len(rows):5d} {'/'.join(branches):>13s} {depths(rows):>5s} {statistics.mean(offsets):+9.1f}"
              f" {min(offsets):+6.1f}..{max(offsets):+6.1f} {spread:10.1f} {anchor['pin'].replace(chr(92), ''):>46s}"
              f" {anchor['early']:6.1f} {anchor['late']:6.1f} {setup:10.1f} {hold:9.1f} {worst:+11.1f}")
    print("(setup term: registers' early arrival less the reference's late one; hold term: their late arrival less")
    print(" the reference's early one; worst setup: least setup slack of the occ_level paths at this corner)")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefixes", nargs="+", help="table prefixes, one a layout, oldest first")
    parser.add_argument("--names", nargs="+", help="layout names, as many as prefixes")
    parser.add_argument("--trunk", type=int, default=5, help="cells from the port shown as the trunk")
    args = parser.parse_args()
    names = args.names or args.prefixes
    if len(names) != len(args.prefixes):
        sys.exit("clock_branches: give one name a prefix")
    layouts = [read_layout(prefix) for prefix in args.prefixes]
    branch_table(names, layouts)
    gate_table(names, layouts)
    trunk_table(names, layouts, args.trunk)
    port_table(names, layouts)


if __name__ == "__main__":
    main()
