#!/usr/bin/env python3
"""Power of a routed layout on the workload window, by class, unit and register bank."""
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from gate_models import CannotRun
from idle_power import dump_scope

SCRIPTS = Path(__file__).resolve().parent
CLASSES = ("clock", "sequential", "combinational", "macro")
REPORT_GROUPS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock",
                 "Macro": "macro", "Pad": "pad", "Total": "total"}
REGISTER = re.compile(r"^(DFF|SDF)")
BANK = re.compile(r"^(.*?)(\[\d+\])*(\$_\w+)?$")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
OUTPUT_PINS = ("QN", "Q")
CLOCK_PIN = "CLK"

# cells with no unit prefix, by the step that made them
NO_UNIT = [
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|split|wire|fanout|clone|remap)\d+$")),
]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
TOP_LEVEL = "top level, no unit"

# report_power adds the cells up in single precision, which moves its total by
# about 0.25 uW from a double-precision sum on this block, so the sums are
# taken as equal within 1e-4 of the total power.
RELATIVE_TOLERANCE = 1e-4


def window_from_log(path, prefix="power"):
    text = path.read_text()
    edges = []
    for edge in ("from", "to"):
        found = re.findall(rf"^FIGURE {prefix}_{edge}_ns (\d+)$", text, re.M)
        if len(found) != 1:
            raise CannotRun(f"expected one FIGURE {prefix}_{edge}_ns line in {path}, found {len(found)}")
        edges.append(int(found[0]) * 1e-9)
    return edges


def register_changes(path, scope):
    """Changes between 0 and 1 of the Q or QN pin of every cell right under the scope,
    rising edges of each such cell's CLK pin, and the times in seconds of the first
    and last timestamps."""
    scope_path = scope.split("/")
    stack = []
    outputs = {}
    unit = None
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            if "$enddefinitions" in line:
                break
            words = line.split()
            if words[:1] == ["$timescale"]:
                found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
                if not found:
                    raise CannotRun(f"{path}: cannot read the timescale line {line.strip()!r}")
                unit = int(found.group(1)) * TIME_UNITS[found.group(2)]
            elif words[:1] == ["$scope"] and len(words) >= 3:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                if not stack:
                    raise CannotRun(f"{path}: $upscope outside any scope")
                stack.pop()
            elif words[:1] == ["$var"] and len(words) >= 5 and stack[:-1] == scope_path:
                cell, pin = stack[-1], words[4]
                if (pin in OUTPUT_PINS or pin == CLOCK_PIN) and words[2] == "1":
                    outputs.setdefault(cell, {})[pin] = words[3]
        else:
            raise CannotRun(f"{path}: the header has no $enddefinitions")
        if unit is None:
            raise CannotRun(f"{path}: no timescale in the header")

        codes = {}
        clock_codes = {}
        for cell, pins in outputs.items():
            pin = next((name for name in OUTPUT_PINS if name in pins), None)
            if pin is None:
                continue
            codes[cell] = pins[pin]
            if CLOCK_PIN in pins:
                clock_codes[cell] = pins[CLOCK_PIN]
        wanted = set(codes.values()) | set(clock_codes.values())
        value = {}
        changes = dict.fromkeys(wanted, 0)
        rises = dict.fromkeys(wanted, 0)
        first = last = None
        line = ""
        for line in source:
            head = line[:1]
            if head == "#":
                last = int(line[1:])
                if first is None:
                    first = last
            elif head and head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in wanted:
                    before = value.get(code)
                    if before is not None and before != head and before in "01" and head in "01":
                        changes[code] += 1
                        if head == "1":
                            rises[code] += 1
                    value[code] = head
        if line and not line.endswith("\n"):
            raise CannotRun(f"{path}: the last line is cut short")
    if first is None:
        raise CannotRun(f"{path}: no timestamps after the header")
    counts = {cell: changes[code] for cell, code in codes.items()}
    clocked = {cell: rises[code] for cell, code in clock_codes.items()}
    return counts, clocked, first * unit, last * unit


def short_sha(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()[:12]


def parse_report(text):
    """Group totals of report_power, in watts; every line between its rules must parse."""
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("Group ") and "Internal" in line)
    except StopIteration:
        raise CannotRun("no report_power table in the openroad log")
    groups = {}
    for line in lines[start + 2:]:
        if re.fullmatch(r"-{20,}", line.strip()):
            continue
        words = line.split()
        if len(words) < 5 or words[0] not in REPORT_GROUPS:
            raise CannotRun(f"cannot read the report_power line {line!r}")
        try:
            groups[REPORT_GROUPS[words[0]]] = [float(word) for word in words[1:5]]
        except ValueError:
            raise CannotRun(f"cannot read the report_power line {line!r}")
        if words[0] == "Total":
            break
    missing = [name for name in REPORT_GROUPS.values() if name not in groups]
    if missing:
        raise CannotRun(f"report_power gave no {', '.join(missing)} group")
    return groups


def unit_of(name, cell_class):
    if "." in name:
        return name.split(".", 1)[0]
    if cell_class == "clock" or CLOCK_TREE.match(name):
        return "clock tree"
    for row, pattern in NO_UNIT:
        if pattern.match(name):
            return row
    return TOP_LEVEL


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def write_table(path, header, rows, source_line):
    with open(path, "w", newline="") as handle:
        handle.write(source_line + "\n")
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header, *rows]:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="typical-corner Liberty")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="the idle-power check's extraction")
    parser.add_argument("--vcd", type=Path, required=True, help="the idle-power check's workload window dump")
    parser.add_argument("--window-log", type=Path,
                        help="simulation log with the window's FIGURE lines (workload.log beside the VCD)")
    parser.add_argument("--window-prefix", default="power",
                        help="name of the window's FIGURE lines, power for the workload and drain for power-drain's")
    parser.add_argument("--scope", help="VCD scope of the netlist, '/'-separated (found in the VCD)")
    parser.add_argument("--clock", default="clk", help="clock whose cycles the change rates count")
    parser.add_argument("--rare", type=float, default=2.0, help="change rate in percent of cycles that counts as rare")
    parser.add_argument("--top", type=int, default=40, help="banks to print")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the openroad run")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        if shutil.which("openroad") is None:
            raise CannotRun("openroad is not on PATH")
        window_log = args.window_log or args.vcd.parent / "workload.log"
        inputs = [args.layout, *args.lefs, *args.libs, args.sdc, args.spef, args.vcd, window_log]
        for path in inputs:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.out.mkdir(parents=True, exist_ok=True)

        # activity of the register outputs
        scope = args.scope or dump_scope(args.vcd)
        start, stop = window_from_log(window_log, args.window_prefix)
        changes, clocked, first, last = register_changes(args.vcd, scope)
        if not changes:
            raise CannotRun(f"{args.vcd}: no cell with a Q or QN pin under the scope {scope}")
        if abs(first - start) > 1e-12 or abs(last - stop) > 1e-12:
            raise CannotRun(f"{args.vcd} spans {first * 1e9:.3f} to {last * 1e9:.3f} ns, "
                            f"but {window_log} gives the window {start * 1e9:.0f} to {stop * 1e9:.0f} ns")
        print(f"window {first * 1e9:.0f} to {last * 1e9:.0f} ns, scope {scope}, "
              f"{len(changes)} cell outputs in the dump")

        # power of every cell
        cells_file = args.out / "cells.tsv"
        cells_file.unlink(missing_ok=True)
        environment = dict(os.environ)
        environment.update({
            "POWER_BREAKDOWN_DEF": str(args.layout),
            "POWER_BREAKDOWN_LEFS": " ".join(map(str, args.lefs)),
            "POWER_BREAKDOWN_LIBS": " ".join(map(str, args.libs)),
            "POWER_BREAKDOWN_SDC": str(args.sdc),
            "POWER_BREAKDOWN_SPEF": str(args.spef),
            "POWER_BREAKDOWN_VCD": str(args.vcd),
            "POWER_BREAKDOWN_SCOPE": scope,
            "POWER_BREAKDOWN_CLOCK": args.clock,
            "POWER_BREAKDOWN_CELLS": str(cells_file),
        })
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                   str(SCRIPTS / "power_breakdown.tcl")]
        log = args.out / "power.log"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"openroad timed out after {args.timeout} s")
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CannotRun(f"openroad failed, see {log}:\n{result.stderr[-1500:]}")
        text = result.stdout

        figures = {}
        for key, pattern in [("period", r"^PERIOD (\S+)$"),
                             ("activity", r"^ACTIVITY annotated (\d+) unannotated (\d+)$"),
                             ("spef", r"^SPEF nets (\d+) unannotated_drivers (\d+) open_outputs (\d+)$"),
                             ("cells", r"^CELLS (\d+)$")]:
            found = re.findall(pattern, text, re.M)
            if len(found) != 1:
                raise CannotRun(f"expected one {key} line in {log}, found {len(found)}")
            figures[key] = found[0]
        period = float(figures["period"])
        annotated, unannotated = map(int, figures["activity"])
        nets, unextracted, open_outputs = map(int, figures["spef"])
        if annotated == 0:
            raise CannotRun(f"the dump annotates no pins under the scope {scope}")
        coverage = 100.0 * annotated / (annotated + unannotated)
        if coverage < 95.0:
            raise CannotRun(f"the dump gives the activity of only {coverage:.1f}% of the pins")
        # Outputs whose net joins no other pin (open spare outputs) have
        # nothing to extract and are counted apart; a few other drivers,
        # such as unread input ports, stay unannotated on a good extraction.
        if unextracted > 0.01 * nets:
            raise CannotRun(f"{unextracted} of {nets} drivers have no parasitics in {args.spef}")
        if period <= 0:
            raise CannotRun(f"the clock {args.clock} has no period")
        groups = parse_report(text)

        cells = []
        with open(cells_file) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    name, master, cell_class = fields[:3]
                    power = [float(value) for value in fields[3:]]
                except ValueError:
                    raise CannotRun(f"{cells_file} line {number}: cannot read {line.strip()!r}")
                if len(power) != 4 or cell_class not in CLASSES:
                    raise CannotRun(f"{cells_file} line {number}: cannot read {line.strip()!r}")
                cells.append((name, master, cell_class, power))
        if len(cells) != int(figures["cells"]):
            raise CannotRun(f"{cells_file} holds {len(cells)} cells, openroad wrote {figures['cells']}")
    except (OSError, UnicodeDecodeError, CannotRun) as problem:
        print(f"power_breakdown: cannot run: {problem}", file=sys.stderr)
        return 2

    total = groups["total"][3]
    cycles = (last - first) / period
    sources = [("def", [args.layout]), ("lefs", args.lefs), ("libs", args.libs), ("sdc", [args.sdc]),
               ("spef", [args.spef]), ("vcd", [args.vcd])]
    source_line = "# generated by scripts/power_breakdown.py from " + ", ".join(
        f"{label} {paths[0] if len(paths) == 1 else f'({len(paths)} files)'} sha256 {short_sha(paths)}"
        for label, paths in sources)

    # classes against report_power
    components = ("internal", "switching", "leakage", "total")
    by_class = {name: [0.0] * 4 for name in CLASSES}
    counts = defaultdict(int)
    for _, _, cell_class, power in cells:
        by_class[cell_class] = [sum(pair) for pair in zip(by_class[cell_class], power)]
        counts[cell_class] += 1
    summed = [sum(column) for column in zip(*by_class.values())]
    problems = []
    largest = 0.0
    for name, power in [*by_class.items(), ("total", summed)]:
        for component, ours, theirs in zip(components, power, groups[name]):
            largest = max(largest, abs(ours - theirs))
            if abs(ours - theirs) > RELATIVE_TOLERANCE * total:
                problems.append(f"{name} {component}: cells {ours:.6e} W, report_power {theirs:.6e} W")
    if groups["pad"][3] != 0.0:
        problems.append(f"report_power gives pads {groups['pad'][3]:.6e} W, and the layout has no pads")
    if problems:
        print("power_breakdown: cannot run: the cells' sums differ from report_power:\n  " + "\n  ".join(problems),
              file=sys.stderr)
        return 2

    header = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct",
              "report_power_mw"]
    class_rows = [[name, counts[name], *map(milliwatts, power), f"{100 * power[3] / total:.1f}",
                   milliwatts(groups[name][3])] for name, power in by_class.items()]
    class_rows.append(["total", len(cells), *map(milliwatts, summed), "100.0", milliwatts(total)])
    write_table(args.out / "class.csv", header, class_rows, source_line)
    print_table("power by class, as report_power groups it", header, class_rows)
    print(f"the class sums match report_power within {largest * 1e9:.0f} nW")

    # units
    units = defaultdict(lambda: {"cells": 0, "power": [0.0] * 4, **dict.fromkeys(CLASSES, 0.0)})
    for name, _, cell_class, power in cells:
        row = units[unit_of(name, cell_class)]
        row["cells"] += 1
        row["power"] = [sum(pair) for pair in zip(row["power"], power)]
        row[cell_class] += power[3]
    unit_sum = [sum(column) for column in zip(*(row["power"] for row in units.values()))]
    for component, ours, theirs in zip(components, unit_sum, groups["total"]):
        if abs(ours - theirs) > RELATIVE_TOLERANCE * total:
            print(f"power_breakdown: cannot run: the units' {component} power sums to {ours:.6e} W, "
                  f"report_power gives {theirs:.6e} W", file=sys.stderr)
            return 2
    header = ["unit", "cells", *[f"{name}_mw" for name in CLASSES], "internal_mw", "switching_mw", "leakage_mw",
              "total_mw", "share_pct"]
    unit_rows = []
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["power"][3]):
        unit_rows.append([unit, row["cells"], *[milliwatts(row[name]) for name in CLASSES],
                          *map(milliwatts, row["power"]), f"{100 * row['power'][3] / total:.1f}"])
    unit_rows.append(["total", len(cells), *[milliwatts(by_class[name][3]) for name in CLASSES],
                      *map(milliwatts, unit_sum), "100.0"])
    write_table(args.out / "unit.csv", header, unit_rows, source_line)
    print_table("power by unit", header, unit_rows)

    # register banks
    banks = defaultdict(lambda: {"bits": 0, "internal": 0.0, "total": 0.0, "changes": 0, "edges": 0})
    unseen = []
    for name, master, _, power in cells:
        if not REGISTER.match(master):
            continue
        if name not in changes or name not in clocked:
            unseen.append(name)
            continue
        bank = banks[BANK.match(name).group(1)]
        bank["bits"] += 1
        bank["internal"] += power[0]
        bank["total"] += power[3]
        bank["changes"] += changes[name]
        bank["edges"] += clocked[name]
    if unseen:
        print(f"power_breakdown: cannot run: {len(unseen)} registers have no output or no CLK pin in {args.vcd}, "
              f"such as {unseen[0]}", file=sys.stderr)
        return 2
    if not banks:
        print("power_breakdown: cannot run: no DFF or SDF registers in the layout", file=sys.stderr)
        return 2
    header = ["bank", "bits", "power_mw", "internal_pct", "changes_per_cycle", "clocked_per_cycle"]
    bank_rows = []
    rare_power = rare_bits = rare_banks = 0
    # rare and clocked in at least half of the cycles: the candidates for a gate
    idle_power = idle_bits = idle_banks = 0
    register_power = sum(bank["total"] for bank in banks.values())
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["total"]):
        rate = bank["changes"] / (bank["bits"] * cycles)
        internal = 100 * bank["internal"] / bank["total"] if bank["total"] > 0 else 0.0
        clocked_rate = bank["edges"] / (bank["bits"] * cycles)
        bank_rows.append([name, bank["bits"], milliwatts(bank["total"]), f"{internal:.1f}", f"{rate:.4f}",
                          f"{clocked_rate:.4f}"])
        if rate < args.rare / 100:
            rare_power += bank["total"]
            rare_bits += bank["bits"]
            rare_banks += 1
            if clocked_rate >= 0.5:
                idle_power += bank["total"]
                idle_bits += bank["bits"]
                idle_banks += 1
    write_table(args.out / "bank.csv", header, bank_rows, source_line)
    print_table(f"register banks, the {min(args.top, len(bank_rows))} of {len(bank_rows)} with the most power "
                f"(all in {args.out / 'bank.csv'})", header, bank_rows[:args.top])

    print(f"\n{cycles:.0f} cycles of {args.clock} ({period * 1e9:g} ns), {annotated} pins annotated "
          f"({coverage:.1f}%), {unextracted} of {nets} drivers without parasitics, "
          f"{open_outputs} open outputs")
    print(f"registers in DFF and SDF cells: {sum(bank['bits'] for bank in banks.values())} bits in "
          f"{len(banks)} banks, {register_power * 1e3:.4f} mW")
    print(f"FIGURE rare_bank_mw {rare_power * 1e3:.4f}")
    print(f"banks whose outputs change in fewer than {args.rare:g}% of cycles: {rare_banks} banks, "
          f"{rare_bits} bits, {rare_power * 1e3:.4f} mW, {100 * rare_power / register_power:.1f}% of register power")
    print(f"FIGURE rare_clocked_bank_mw {idle_power * 1e3:.4f}")
    print(f"of those, clocked in at least half of the cycles: {idle_banks} banks, {idle_bits} bits, "
          f"{idle_power * 1e3:.4f} mW")
    print(f"runtime {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
