#!/usr/bin/env python3
"""Windows that no DRC draw reached, by how much of each the SRAMs and their halos cover."""
import argparse
import csv
import re
import sys
from collections import Counter

# SRAM outlines from their LEFs, in um, and the halo of the floorplan
SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}
HALO_UM = 2.16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table", help="the window table of scripts/drc_draws.py")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"drc_unreached: {args.def_file} has no DIEAREA")
    die_um = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    macros = []
    for found in re.finditer(r"- (\S+) (fakeram_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        width, height = SIZES[found.group(2)]
        if found.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        macros.append((x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM))
    if len(macros) != 10:
        sys.exit(f"drc_unreached: {len(macros)} SRAMs in {args.def_file}, not 10")

    # the window pitch from the table's window corners, the grid from the die
    rows = list(csv.DictReader(open(args.table)))
    drawn = {(int(row["column"]), int(row["row"])) for row in rows}
    if not drawn:
        sys.exit(f"drc_unreached: {args.table} lists no window")
    pitches_x = {float(row["x_um"]) / int(row["column"]) for row in rows if int(row["column"]) > 0}
    pitches_y = {float(row["y_um"]) / int(row["row"]) for row in rows if int(row["row"]) > 0}
    if not pitches_x or not pitches_y or max(pitches_x) - min(pitches_x) > 0.01 \
            or max(pitches_y) - min(pitches_y) > 0.01:
        sys.exit(f"drc_unreached: {args.table} gives no single window pitch")
    pitch_x, pitch_y = min(pitches_x), min(pitches_y)
    grid = (round(die_um[0] / pitch_x), round(die_um[1] / pitch_y))
    if any(column >= grid[0] or row >= grid[1] for column, row in drawn):
        sys.exit(f"drc_unreached: a window of {args.table} lies outside the {grid[0]} x {grid[1]} grid")

    def covered(column, row):
        x0, y0, x1, y1 = column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y
        area = sum(max(0, min(x1, mx1) - max(x0, mx0)) * max(0, min(y1, my1) - max(y0, my0))
                   for mx0, my0, mx1, my1 in macros)
        return area / (pitch_x * pitch_y)

    def kind(column, row):
        share = covered(column, row)
        return "mostly SRAM" if share > 0.5 else ("partly SRAM" if share > 0 else "no SRAM")

    unreached = [(column, row) for column in range(grid[0]) for row in range(grid[1]) if (column, row) not in drawn]
    print(f"{grid[0]} x {grid[1]} windows of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"{len(drawn)} windows drawn: {dict(Counter(kind(*w) for w in drawn))}")
    print(f"{len(unreached)} windows reached by no draw: {dict(Counter(kind(*w) for w in unreached))}")
    for label in ("mostly SRAM", "partly SRAM", "no SRAM"):
        windows = [w for w in unreached if kind(*w) == label]
        print(f"{label}: " + " ".join(f"{column},{row}" for column, row in windows))


if __name__ == "__main__":
    main()
