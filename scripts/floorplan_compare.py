#!/usr/bin/env python3
"""Compare the floorplans of two DEFs: die, rows, macros, halos, blockages and pins.

Exits 0 when every group is equal, 1 when one differs, 2 when a DEF cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path


def read(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            raise ValueError(f"{path}: no {name} section")
        return match.group(1)

    rows = sorted(re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)", text, re.M))
    macros = {}
    halos = {}
    for entry in section("COMPONENTS").split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            halos[head.group(1)] = halo.groups()
        if head.group(2).startswith("fakeram"):
            macros[head.group(1)] = (head.group(2),) + (place.groups() if place else ("unplaced",))
    blockages = sorted(" ".join(line.split()) for line in
                       re.findall(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)[0].split(";")
                       if line.strip()) if "BLOCKAGES" in text else []
    pins = {}
    for entry in section("PINS").split(";"):
        head = re.match(r"\s*- (\S+) \+ NET", entry)
        if not head or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        pins[head.group(1)] = (layer.group(1) if layer else None,) + (place.groups() if place else ("unplaced",))
    return {"scale": scale, "die": " ".join(die.group(1).split()), "rows": rows,
            "macros": macros, "halos": halos, "blockages": blockages, "pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF compared against")
    parser.add_argument("layout", help="DEF under comparison")
    args = parser.parse_args()
    try:
        old, new = read(args.reference), read(args.layout)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  could not compare: {error}")
        return 2

    differing = 0
    for group in ("die", "rows", "macros", "halos", "blockages", "pins"):
        a, b = old[group], new[group]
        if isinstance(a, dict):
            keys = sorted(set(a) | set(b))
            changed = [key for key in keys if a.get(key) != b.get(key)]
            detail = f"{len(keys)} compared, {len(changed)} differ"
            if changed:
                detail += ", such as " + ", ".join(f"{key} {a.get(key)} -> {b.get(key)}" for key in changed[:3])
        else:
            changed = a != b
            detail = "equal" if not changed else (f"{len(a)} against {len(b)} entries"
                                                  if isinstance(a, list) else f"{a} -> {b}")
        print(f"{'SAME' if not changed else 'DIFF'}  {group}: {detail}")
        differing += bool(changed)
    print("floorplans equal" if not differing else f"{differing} groups differ")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
