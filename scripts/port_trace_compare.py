#!/usr/bin/env python3
import argparse
import sys

# An unknown digit in one trace matches any digit in the other, because a
# two-state simulator shows a value where a four-state one shows x.
UNKNOWN = set("xXzZ")


def read_trace(path, label):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.startswith("port ")]
    except OSError as error:
        print(f"FAIL  {label} trace {path}: {error.strerror}")
        sys.exit(2)
    if len(lines) < 2:
        print(f"FAIL  {label} trace {path}: no port lines")
        sys.exit(2)
    names = lines[0][1:]
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) - 1 != len(names):
            print(f"FAIL  {label} trace {path}: port line {number} has {len(fields) - 1} fields, "
                  f"the names line {len(names)}")
            sys.exit(2)
        rows.append(fields[1:])
    return names, rows


def same(first, second):
    if len(first) != len(second):
        return False
    return all(a == b or a in UNKNOWN or b in UNKNOWN for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", default="first,second", help="names of the two runs, comma between")
    parser.add_argument("--show", type=int, default=5, help="differing cycles printed")
    args = parser.parse_args()
    labels = args.labels.split(",")

    names, first = read_trace(args.first, labels[0])
    second_names, second = read_trace(args.second, labels[1])
    if names != second_names:
        print("FAIL  the traces name different fields")
        sys.exit(2)

    differing = 0
    first_cycle = None
    for a, b in zip(first, second):
        fields = [(name, x, y) for name, x, y in zip(names, a, b) if name != "|" and not same(x, y)]
        if not fields:
            continue
        differing += 1
        if first_cycle is None:
            first_cycle = a[0]
        if differing <= args.show:
            for name, x, y in fields:
                print(f"cycle {a[0]}: {name} {labels[0]} {x} {labels[1]} {y}")

    print(f"{labels[0]}: {len(first)} cycles, {labels[1]}: {len(second)} cycles")
    if differing or len(first) != len(second):
        where = f", first at cycle {first_cycle}" if first_cycle is not None else ""
        print(f"FAIL  {differing} cycles differ{where}")
        sys.exit(1)
    print(f"PASS  {len(first)} cycles of every port the same")


if __name__ == "__main__":
    main()
