#!/usr/bin/env python3
"""Held wiring for a metal-only ECO route, and the splice of its result.

hold: every routed net of the patched DEF but the touched ones moves to
SPECIALNETS, its wires and vias as special wiring, so that the router sees
them as fixed shapes and routes only the touched nets. Regular wire ends
reach half a width past their points, special ones stop at them, so each
segment is drawn out by its extension.

splice: the touched nets' wiring from the routed scratch DEF replaces their
empty entries in the patched DEF, which keeps every other net as it was.
"""
import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def sections(text):
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not nets:
        raise CannotRun("no NETS section")
    return nets


def statements(body):
    """Net statements, each from its dash to its closing semicolon."""
    result = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        result.append((match.group(1).replace("\\", ""), match.group(0)))
    return result


def layer_widths(lef_text):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    return widths


def ndr_widths(text, dbu):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def special_wiring(statement, widths, rules):
    """Regular ROUTED wiring of one net as special wiring, or None if unrouted."""
    routed = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", statement, re.S)
    if not routed:
        return None
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule = rules.get(ndr.group(1), {}) if ndr else {}
    out = []
    for part in re.split(r"\bNEW\b", routed.group(1)):
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        width = rule.get(layer, widths.get(layer))
        if width is None:
            raise CannotRun(f"no width for layer {layer}")
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                points.append(values)
                index += 1
            elif token == "RECT":
                box = [int(v) for v in tokens[index + 1].strip("()").split()]
                x, y = int(points[-1][0]), int(points[-1][1])
                x1, y1, x2, y2 = x + box[0], y + box[1], x + box[2], y + box[3]
                # a special wire's width must be even, so an odd patch grows by one
                if x2 - x1 >= y2 - y1:
                    across = y2 - y1 + (y2 - y1) % 2
                    middle = y1 + across // 2
                    out.append(f"{layer} {across} ( {x1} {middle} ) ( {x2} {middle} )")
                else:
                    across = x2 - x1 + (x2 - x1) % 2
                    middle = x1 + across // 2
                    out.append(f"{layer} {across} ( {middle} {y1} ) ( {middle} {y2} )")
                points = []
                index += 2
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                # a via at the last point
                x, y = points[-1][0], points[-1][1]
                out.append(f"{layer} 0 ( {x} {y} ) {token}")
                index += 1
        # segments, each drawn out by its ends' extensions
        resolved = []
        for values in points:
            x = values[0] if values[0] != "*" else resolved[-1][0]
            y = values[1] if values[1] != "*" else resolved[-1][1]
            extension = int(values[2]) if len(values) > 2 else width // 2
            resolved.append((int(x), int(y), extension))
        for (x1, y1, e1), (x2, y2, e2) in zip(resolved, resolved[1:]):
            if y1 == y2:
                low, high = sorted([(x1, e1), (x2, e2)])
                out.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            elif x1 == x2:
                low, high = sorted([(y1, e1), (y2, e2)])
                out.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            else:
                raise CannotRun(f"diagonal segment on {layer}")
    return out


def hold(args):
    text = Path(args.patched).read_text()
    touched = set(Path(args.touched).read_text().split())
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef_widths = layer_widths(Path(args.tech_lef).read_text())
    widths = {layer: int(round(width * dbu)) for layer, width in lef_widths.items()}
    rules = ndr_widths(text, dbu)
    nets = sections(text)
    kept = []
    held = []
    for name, statement in statements(nets.group(2)):
        if name in touched:
            kept.append(statement)
            continue
        wiring = special_wiring(statement, widths, rules)
        if wiring is None:
            kept.append(statement)
            continue
        head = statement.split("+", 1)[0].rstrip()
        use = re.search(r"\+ USE (\w+)", statement)
        body = "\n      NEW ".join(wiring)
        held.append(f"{head}\n      + ROUTED {body}\n      + USE {use.group(1) if use else 'SIGNAL'} ;")
    missing = touched - {name for name, _ in statements(nets.group(2))}
    if missing:
        raise CannotRun(f"touched nets missing from the patched DEF: {sorted(missing)[:5]}")
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    if not special:
        raise CannotRun("no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    text = (text[:special.start()] + f"SPECIALNETS {count} ;\n" + special.group(2) + "\n".join(held)
            + "\nEND SPECIALNETS\n" + text[special.end():])
    Path(args.out).write_text(text)
    print(f"{len(held)} nets held as special wiring, {len(kept)} left to the router, {len(touched)} touched")


def splice(args):
    patched = Path(args.patched).read_text()
    routed = Path(args.routed).read_text()
    touched = set(Path(args.touched).read_text().split())
    routed_nets = {name: s for name, s in statements(sections(routed).group(2)) if name in touched}
    nets = sections(patched)
    out = []
    replaced = 0
    for name, statement in statements(nets.group(2)):
        if name in touched:
            if name not in routed_nets:
                raise CannotRun(f"the routed DEF lacks net {name}")
            statement = routed_nets[name]
            replaced += 1
        out.append(statement)
    if replaced != len(touched):
        raise CannotRun(f"{replaced} of {len(touched)} touched nets spliced")
    text = patched[:nets.start()] + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS\n" + patched[nets.end():]
    Path(args.out).write_text(text)
    print(f"{replaced} routed nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--patched", required=True)
    hold_parser.add_argument("--touched", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
