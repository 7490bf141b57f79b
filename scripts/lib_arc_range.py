#!/usr/bin/env python3
"""Range of a block's clock-to-output or setup arcs in a Liberty view.

Reads the tables of the named pin's arcs, or of every pin that has such arcs,
in a block's timing view and prints their least and largest entries in ps,
so that the slow and the fast view of one layout can be set side by side
(each is written in a session of its own, and the fast view must lie under
the slow one). Clock to output takes the cell_rise tables of rising_edge
arcs, and setup takes both constraint tables of setup_rising arcs. A view
without the pin or without such a table ends with exit 2.

With --under OTHER, every pin's least and largest entries must lie under
those of the same pin in the other view, and the script ends with exit 1
where one does not (the fast view's check against the slow one).
"""

import argparse
import re
import sys

ARCS = {
    "output": ("rising_edge", ("cell_rise",), "clock to output, rise"),
    "setup": ("setup_rising", ("rise_constraint", "fall_constraint"), "setup"),
}


def group_body(text, start):
    """Text of the group whose opening brace ends at start, braces balanced."""
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def pin_blocks(text):
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        yield match.group(1), group_body(text, match.end())


def arc_values(block, timing_type, tables):
    values = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        timing = group_body(block, match.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not kind or kind.group(1) != timing_type:
            continue
        for table in re.finditer(r"(\w+)\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S):
            if table.group(1) not in tables:
                continue
            for row in re.findall(r"values\s*\((.*?)\)\s*;", table.group(2), re.S):
                values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", row)]
    return values


def read_view(path):
    """Pin blocks of a view and its time unit in ps."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not match:
        raise ValueError(f"{path}: time_unit is neither 1ns nor 1ps")
    return dict(pin_blocks(text)), 1000.0 if match.group(1) == "ns" else 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="Liberty view of the block")
    parser.add_argument("pin", nargs="?", help="one pin, or every pin with such arcs if left out")
    parser.add_argument("--arc", choices=sorted(ARCS), default="output")
    parser.add_argument("--under", metavar="OTHER", help="view whose entries this view's must lie under, pin by pin")
    args = parser.parse_args()
    timing_type, tables, label = ARCS[args.arc]
    try:
        blocks, unit = read_view(args.lib)
        other = read_view(args.under) if args.under else None
    except (OSError, ValueError) as error:
        print(f"lib_arc_range: {error}", file=sys.stderr)
        return 2
    if args.pin is not None and args.pin not in blocks:
        print(f"lib_arc_range: {args.lib}: no pin {args.pin}", file=sys.stderr)
        return 2
    names = [args.pin] if args.pin is not None else list(blocks)
    values, pins = [], 0
    for name in names:
        found = arc_values(blocks[name], timing_type, tables)
        pins += bool(found)
        values += found
    if not values:
        where = args.pin if args.pin is not None else "any pin"
        print(f"lib_arc_range: {args.lib}: no {' or '.join(tables)} table of a {timing_type} arc on {where}",
              file=sys.stderr)
        return 2

    view = args.lib.rsplit("/", 1)[-1]
    subject = args.pin if args.pin is not None else f"{pins} pins,"
    print(f"{view} {subject} {label}: {min(values) * unit:.1f} to {max(values) * unit:.1f} ps")
    if other is None:
        return 0

    other_blocks, other_unit = other
    other_view = args.under.rsplit("/", 1)[-1]
    above, least, compared = [], None, 0
    for name in names:
        ours = arc_values(blocks[name], timing_type, tables)
        if not ours:
            continue
        theirs = arc_values(other_blocks.get(name, ""), timing_type, tables)
        if not theirs:
            print(f"lib_arc_range: {args.under}: no {timing_type} arc on {name}", file=sys.stderr)
            return 2
        compared += 1
        gaps = (min(theirs) * other_unit - min(ours) * unit, max(theirs) * other_unit - max(ours) * unit)
        least = min(gaps) if least is None else min(least, *gaps)
        if min(gaps) <= 0:
            above.append(name)
    for name in above[:10]:
        print(f"{view} {name} {label}: not under {other_view}")
    verdict = "FAIL" if above else "pass"
    print(f"{view} under {other_view}, {label}: {compared - len(above)} of {compared} pins, "
          f"least gap {least:.1f} ps: {verdict}")
    return 1 if above else 0


if __name__ == "__main__":
    sys.exit(main())
