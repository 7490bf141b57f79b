#!/usr/bin/env python3
"""Compare two logs of ``make power-breakdown`` by class, unit and register bank.

Each log holds the tables that scripts/power_breakdown.py prints: power by
class, power by unit and the register banks with the most power. The
comparison gives standard-cell power (total less the macros' share) for each
class and unit, and each bank named in either log's bank table, as the
reference, the candidate and the difference in mW.

A log that lacks a table, or a table line that does not parse, ends the
script with exit 2 and no table, so a broken or cut log never reads as a
comparison.
"""

import argparse
import re
import sys


class LogError(Exception):
    pass


def tables(path):
    """Class rows, unit rows and bank rows of one power-breakdown log."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    def section(title, stop):
        starts = [i for i, line in enumerate(lines) if line.startswith(title)]
        if len(starts) != 1:
            raise LogError(f"{path}: {len(starts)} sections '{title}', want 1")
        header = lines[starts[0] + 1].split()
        rows = []
        for line in lines[starts[0] + 2:]:
            if not line.strip() or stop(line):
                break
            rows.append(line)
        if not rows:
            raise LogError(f"{path}: section '{title}' is empty")
        return header, rows

    def parse(header, rows, name_words, title):
        parsed = {}
        for line in rows:
            words = line.split()
            if name_words == "rest":
                count = len(words) - (len(header) - 1)
            else:
                count = name_words
            name, values = " ".join(words[:count]), words[count:]
            if len(values) != len(header) - 1:
                raise LogError(f"{path}: '{title}': cannot parse '{line}'")
            try:
                parsed[name] = dict(zip(header[1:], map(float, values)))
            except ValueError as error:
                raise LogError(f"{path}: '{title}': cannot parse '{line}'") from error
        return parsed

    classes = parse(*section("power by class", lambda line: line.startswith("the class sums")),
                    "rest", "class")
    units = parse(*section("power by unit", lambda line: False), "rest", "unit")
    header, rows = section("register banks, the", lambda line: False)
    banks = parse(header, rows, 1, "banks")
    for table, key in ((classes, "total"), (units, "total")):
        if key not in table:
            raise LogError(f"{path}: no '{key}' row")
    return classes, units, banks


def standard_cell(row):
    """Standard-cell power of a class or unit row: the macros' share taken out."""
    return row["total_mw"] - row.get("macro_mw", 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="log of the reference layout")
    parser.add_argument("candidate", help="log of the layout compared")
    parser.add_argument("--names", nargs=2, default=("reference", "candidate"),
                        metavar=("REF", "NEW"), help="column names of the two layouts")
    args = parser.parse_args()

    try:
        ref_classes, ref_units, ref_banks = tables(args.reference)
        new_classes, new_units, new_banks = tables(args.candidate)
    except (OSError, LogError) as error:
        print(f"power_compare: {error}", file=sys.stderr)
        return 2

    ref_name, new_name = args.names
    width = max(len(ref_name), len(new_name), 8)

    def table(title, ref, new, value, extra=None):
        names = list(ref) + [name for name in new if name not in ref]
        label = max(len(name) for name in names) + 2
        print(title)
        print(f"{'':{label}}{ref_name:>{width}}  {new_name:>{width}}  {'change':>8}"
              + (f"  {extra[0]}" if extra else ""))
        for name in names:
            a = value(ref[name]) if name in ref else None
            b = value(new[name]) if name in new else None
            cells = [f"{x:{width}.4f}" if x is not None else f"{'-':>{width}}" for x in (a, b)]
            change = f"{b - a:+8.4f}" if a is not None and b is not None else f"{'-':>8}"
            tail = f"  {extra[1](ref.get(name), new.get(name))}" if extra else ""
            print(f"{name:{label}}{cells[0]}  {cells[1]}  {change}{tail}")
        print()

    def classes_without_macros(classes):
        if "macro" not in classes:
            raise LogError("no 'macro' class row")
        rows = {k: dict(v) for k, v in classes.items() if k != "macro"}
        rows["total"]["total_mw"] -= classes["macro"]["total_mw"]
        return rows

    try:
        ref_std_classes = classes_without_macros(ref_classes)
        new_std_classes = classes_without_macros(new_classes)
    except LogError as error:
        print(f"power_compare: {error}", file=sys.stderr)
        return 2
    table("standard-cell power by class (mW; macros left out)",
          ref_std_classes, new_std_classes, standard_cell)
    table("standard-cell power by unit (mW; the macros' share left out)",
          ref_units, new_units, standard_cell)

    def clocked(a, b):
        return " / ".join(f"{row['clocked_per_cycle']:.4f}" if row else "-" for row in (a, b))

    table("register banks named in either log (mW; '-': not among that log's banks with the most power)", ref_banks, new_banks,
          lambda row: row["power_mw"], ("clocked per cycle, reference / candidate", clocked))
    ref_total = ref_std_classes["total"]["total_mw"]
    new_total = new_std_classes["total"]["total_mw"]
    if abs(ref_total - standard_cell(ref_units["total"])) > 1e-3 or \
            abs(new_total - standard_cell(new_units["total"])) > 1e-3:
        print("power_compare: the class and unit totals differ", file=sys.stderr)
        return 2
    print(f"FIGURE standard_cell_mw {ref_name} {ref_total:.3f} {new_name} {new_total:.3f} "
          f"change {new_total - ref_total:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
