#!/usr/bin/env python3
import argparse
import re
import sys


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    placed = {}
    for statement in text[start:end].split(";"):
        name = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not name:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            sys.exit(f"{path}: {name.group(1)} is not placed")
        placed[name.group(1)] = (name.group(2), place.group(2), place.group(3), place.group(4))
    return placed


def main():
    parser = argparse.ArgumentParser(description="cells that moved between two placements of one netlist")
    parser.add_argument("with_spares", help="DEF placed with spare groups")
    parser.add_argument("without_spares", help="DEF of the same netlist placed without them")
    args = parser.parse_args()

    spared = components(args.with_spares)
    plain = components(args.without_spares)
    spares = [name for name in spared if name.startswith("spare_")]
    others = [name for name in plain if not name.startswith("spare_")]
    missing = [name for name in others if name not in spared]
    moved = [name for name in others if name in spared and spared[name][1:3] != plain[name][1:3]]
    changed = [name for name in others if name in spared
               and (spared[name][0] != plain[name][0] or spared[name][3] != plain[name][3])]
    print(f"instances without spares: {len(plain)}; with spares: {len(spared)}, of them {len(spares)} spare cells")
    print(f"other instances moved: {len(moved)}; master or orientation changed: {len(changed)}; missing: {len(missing)}")
    return 1 if moved or changed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
