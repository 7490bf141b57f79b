#!/usr/bin/env python3
"""Masks that an ECO changed: the layers on which any net's wiring differs between two DEFs.

Reads the regular wiring of every net in the base and the ECO DEF, and counts
for each metal and cut layer the nets whose shapes on it were added or
removed. Components and special nets are the frozen check's, not this one's.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class CannotRun(Exception):
    pass


def nets_of(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    text = Path(path).read_text()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                vias[name] = layers.group(2)
            else:
                cuts = re.findall(r"\+ RECT (V\d)", body)
                if cuts:
                    vias[name] = cuts[0]
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        shapes = set()
        routed = match.group(2).split("+ ROUTED", 1)
        if len(routed) == 2:
            for part in re.split(r"\bNEW\b", routed[1]):
                part = " ".join(part.split())
                if part:
                    shapes.add(part)
        nets[match.group(1).replace("\\", "")] = shapes
    return nets, vias


def layers_of(shape, vias):
    words = shape.split()
    layer = words[0]
    result = set()
    via = words[-1]
    if not via.endswith(")") and via not in ("RECT",):
        standard = re.fullmatch(r"VIA(\d)(\d)\w*", via)
        if standard:
            result.add(f"V{standard.group(1)}")
            result.update({f"M{standard.group(1)}", f"M{standard.group(2)}"})
        elif via in vias:
            result.add(vias[via])
            cut = int(vias[via][1:])
            result.update({f"M{cut}", f"M{cut + 1}"})
        else:
            raise CannotRun(f"unknown via {via}")
    else:
        result.add(layer)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()
    try:
        base, base_vias = nets_of(args.base)
        eco, eco_vias = nets_of(args.eco)
        vias = {**base_vias, **eco_vias}
        changed = defaultdict(set)
        rerouted = set()
        for name in set(base) | set(eco):
            before = base.get(name, set())
            after = eco.get(name, set())
            if before == after:
                continue
            rerouted.add(name)
            for shape in before ^ after:
                for layer in layers_of(shape, vias):
                    changed[layer].add(name)
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    print(f"{len(rerouted)} nets with changed wiring, {len(set(eco) - set(base))} of them new")
    print("layer  nets changed")
    for layer in sorted(changed, key=order):
        print(f"{layer:6} {len(changed[layer]):5}")
    print("masks changed: " + " ".join(sorted(changed, key=order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
