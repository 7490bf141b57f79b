#!/usr/bin/env python3
"""Worst input and output slack by interface, from sign-off's timing tables."""
import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("fabric", r"fab_"),
    ("occupancy", r"occ_level"),
    ("seam", r"seam_"),
    ("copy engine", r"cpy_"),
    ("AXI", r"axi_"),
    ("clk_axi_en", r"clk_axi_en$"),
    ("irq", r"irq$"),
    ("scan", r"scan_"),
]


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def ports_of(table):
    ports = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder of one mode, such as OUT/timing/func")
    parser.add_argument("--setup", default="SS", help="corner whose setup is taken")
    parser.add_argument("--hold", default="FF", help="corner whose hold is taken")
    args = parser.parse_args()

    worst = {}
    for corner, kinds in ((args.setup, ("setup", "output setup")), (args.hold, ("hold", "output hold"))):
        table = args.timing / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"port_slack: cannot run: {table} is missing")
        ports = ports_of(table)
        if not ports:
            sys.exit(f"port_slack: cannot run: {table} lists no port")
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[2] not in kinds:
                continue
            if len(fields) != 7:
                sys.exit(f"port_slack: {table}: a slack line without endpoint and startpoint: {line}")
            slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
            check = "hold" if "hold" in fields[2] else "setup"
            for port, side in ((start, "input"), (end, "output")):
                if ports.get(port) != side:
                    continue
                interface = interface_of(port)
                if interface is None:
                    continue
                key = (interface, side, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port, end if side == "input" else start)
    if not worst:
        sys.exit("port_slack: no port path found")

    print(f"{'interface':<12} {'side':<7} {'setup ' + args.setup:>10} {'hold ' + args.hold:>10}  worst setup path")
    for name, _ in INTERFACES:
        for side in ("input", "output"):
            setup = worst.get((name, side, "setup"))
            hold = worst.get((name, side, "hold"))
            if not setup and not hold:
                continue
            text = lambda entry: f"{entry[0]:+.1f}" if entry else "-"
            path = f"{setup[1]} -> {setup[2]}" if side == "input" and setup else (f"{setup[2]} -> {setup[1]}" if setup else "")
            print(f"{name:<12} {side:<7} {text(setup):>10} {text(hold):>10}  {path}")


if __name__ == "__main__":
    main()
