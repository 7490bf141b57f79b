#!/usr/bin/env python3
"""Range of an output pin's clock-to-output rise delay in a Liberty view.

Reads the cell_rise tables of the pin's arcs in a block's timing view and
prints their least and largest entries in ps, so that the slow and the fast
view of one layout can be set side by side (each is written in a session of
its own, and the fast view must lie under the slow one). A view without the
pin or without a cell_rise table for it ends with exit 2.
"""

import argparse
import re
import sys


def pin_block(text, pin):
    """Text of the Liberty group 'pin (NAME)', braces balanced."""
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), text)
    if not match:
        return None
    depth, index = 1, match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[match.end():index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="Liberty view of the block")
    parser.add_argument("pin", help="output pin")
    args = parser.parse_args()
    try:
        with open(args.lib, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        print(f"lib_arc_range: {error}", file=sys.stderr)
        return 2
    match = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not match:
        print(f"lib_arc_range: {args.lib}: time_unit is neither 1ns nor 1ps", file=sys.stderr)
        return 2
    unit = 1000.0 if match.group(1) == "ns" else 1.0
    block = pin_block(text, args.pin)
    if block is None:
        print(f"lib_arc_range: {args.lib}: no pin {args.pin}", file=sys.stderr)
        return 2
    values = []
    for table in re.finditer(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
        for row in re.findall(r"values\s*\((.*?)\)\s*;", table.group(1), re.S):
            values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", row)]
    if not values:
        print(f"lib_arc_range: {args.lib}: no cell_rise table on {args.pin}", file=sys.stderr)
        return 2
    print(f"{args.lib.rsplit('/', 1)[-1]} {args.pin} clock to output, rise: "
          f"{min(values) * unit:.1f} to {max(values) * unit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
