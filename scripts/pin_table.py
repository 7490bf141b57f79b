#!/usr/bin/env python3
"""Pins of a DEF by interface: edge, count, layers and span along the edge, in um.

An interface whose pins on one edge leave a gap wider than GAP um (the 8 GB
derivative's occupancy pins on either side of the count banks, its clk pin
apart from the resets) is printed as one line for each run of pins.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = [
    ("port 0 fabric", r"^fab_(req|rsp|cpl)0_"),
    ("port 1 fabric", r"^fab_(req|rsp|cpl)1_"),
    ("occupancy", r"^occ_level\["),
    ("seam throttle", r"^seam_"),
    ("copy engine", r"^cpy_"),
    ("AXI4-Lite", r"^axi_"),
    ("clock, resets and interrupt", r"^(clk|clk_axi_en|rst_n|rst_axi_n|irq)$"),
    ("scan", r"^scan_"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--gap", type=float, default=20.0, help="least gap in um that splits an interface's span")
    args = parser.parse_args()
    text = args.def_file.read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    found = defaultdict(list)
    for entry in pins.split(";"):
        head = re.match(r"\s*- (\S+) \+ NET", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        if not head or not place or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = head.group(1)
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        group = next((label for label, pattern in GROUPS if re.match(pattern, name)), None)
        if group is None:
            print(f"pin {name} belongs to no group")
            return 1
        found[group].append((edge, layer.group(1), x if edge in ("north", "south") else y))
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for label, _ in GROUPS:
        pins = found[label]
        edges = sorted({edge for edge, _, _ in pins})
        layers = sorted({layer for _, layer, _ in pins})
        axis = "x" if edges[0] in ("north", "south") else "y"
        runs = []
        for along in sorted(along for _, _, along in pins):
            if runs and along - runs[-1][-1] <= args.gap:
                runs[-1].append(along)
            else:
                runs.append([along])
        for run in runs:
            print(f"{label:28s} {'/'.join(edges):6s} {len(run):4d} {' '.join(layers):6s} "
                  f"{axis} {run[0]:.1f} to {run[-1]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
