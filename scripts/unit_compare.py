#!/usr/bin/env python3
"""Cell area and routed wire length by unit of two routed DEFs, side by side.

A cell belongs to the unit that begins its name, or to the class of cells
that the flow adds without a unit. A net's wire belongs to the unit of the
cell that drives it, and to "ports" where a pin drives it. Taps, fillers and
decaps are left out of the area, as the area target does. Exits 2 when a
file cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NO_UNIT = [
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|split|wire|fanout|clone|remap|place|eco)\d+")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"area": 0.0, "outputs": set(), "block": False}
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unit_of(instance):
    head = instance.split(".")[0]
    if head.startswith("u_"):
        return head
    for name, pattern in NO_UNIT:
        if pattern.match(instance):
            return name
    return "top level, no unit"


def read_def(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))

    master_of = {}
    area = defaultdict(float)
    cells = defaultdict(int)
    for entry in components.group(1).split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", entry)
        if not head:
            continue
        instance, master = head.group(1).replace("\\", ""), head.group(2)
        if master not in masters:
            raise ValueError(f"{path}: no LEF for {master}")
        master_of[instance] = master
        if PHYSICAL.match(master) or masters[master]["block"]:
            continue
        area[unit_of(instance)] += masters[master]["area"]
        cells[unit_of(instance)] += 1

    wire = defaultdict(float)
    for entry in nets.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        owner = None
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                owner = owner or "ports"
            elif pin in masters.get(master_of.get(instance, ""), {}).get("outputs", ()):
                owner = unit_of(instance)
                break
        length = 0.0
        for segment in re.findall(r"(?:ROUTED|NEW) \S+ (?:\d+ )?(?:\+ \S+ )?((?:\( [^)]*\) ?)+)", entry):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        wire[owner or "unconnected"] += length / scale
    return area, cells, wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="routed DEF compared against")
    parser.add_argument("layout", help="routed DEF under comparison")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--names", default="reference,layout", help="column names")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lefs)
        first = read_def(args.reference, masters)
        second = read_def(args.layout, masters)
    except (OSError, ValueError) as error:
        print(f"FAIL  could not compare: {error}")
        return 2
    name_a, name_b = args.names.split(",")

    print(f"{'unit':24s} {'cells':>7s} {'cells':>7s} {'area um2':>9s} {'area um2':>9s} {'wire um':>9s} "
          f"{'wire um':>9s} {'wire':>7s}")
    print(f"{'':24s} {name_a:>7s} {name_b:>7s} {name_a:>9s} {name_b:>9s} {name_a:>9s} {name_b:>9s} "
          f"{'change':>7s}")
    totals = [0, 0, 0.0, 0.0, 0.0, 0.0]
    for unit in sorted(set(first[0]) | set(second[0]) | set(first[2]) | set(second[2])):
        row = [first[1].get(unit, 0), second[1].get(unit, 0), first[0].get(unit, 0.0), second[0].get(unit, 0.0),
               first[2].get(unit, 0.0), second[2].get(unit, 0.0)]
        totals = [a + b for a, b in zip(totals, row)]
        change = f"{100 * (row[5] / row[4] - 1):+6.1f}%" if row[4] else "     -"
        print(f"{unit:24s} {row[0]:7d} {row[1]:7d} {row[2]:9.1f} {row[3]:9.1f} {row[4]:9.0f} {row[5]:9.0f} {change:>7s}")
    change = f"{100 * (totals[5] / totals[4] - 1):+6.1f}%" if totals[4] else "     -"
    print(f"{'total':24s} {totals[0]:7d} {totals[1]:7d} {totals[2]:9.1f} {totals[3]:9.1f} {totals[4]:9.0f} "
          f"{totals[5]:9.0f} {change:>7s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
