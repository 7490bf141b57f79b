#!/usr/bin/env python3
"""Netlist with supply pins read back in Yosys against the signal netlist and the cells' LEF."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SUPPLY = {"POWER": "VDD", "GROUND": "VSS"}
BUS_PIN = re.compile(r"^(.*)\[(\d+)\]$")


class CannotRun(Exception):
    pass


def lef_masters(paths):
    """Direction and use of each pin of every LEF macro, where the first file to define a macro wins."""
    masters = {}
    for path in paths:
        text = path.read_text()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1).upper() if direction else "INOUT",
                                      use.group(1).upper() if use else "SIGNAL")
            masters.setdefault(macro.group(1), pins)
    if not masters:
        raise CannotRun("the LEF files hold no macros")
    return masters


def write_blackboxes(masters, path):
    with open(path, "w") as stream:
        for name, pins in masters.items():
            ports = {}
            for pin, (direction, _) in pins.items():
                bus = BUS_PIN.match(pin)
                base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
                keyword = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                low, high = ports.get(base, (keyword, None, None))[1:]
                if bit is not None:
                    low = bit if low is None else min(low, bit)
                    high = bit if high is None else max(high, bit)
                ports[base] = (keyword, low, high)
            stream.write(f"(* blackbox *)\nmodule {name} ({', '.join(ports)});\n")
            for base, (keyword, low, high) in ports.items():
                width = f"[{high}:{low}] " if high is not None else ""
                stream.write(f"  {keyword} {width}{base};\n")
            stream.write("endmodule\n\n")


def read_netlist(yosys_json):
    design = json.loads(yosys_json.read_text())
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items() if int(str(module.get("attributes", {}).get("top", 0)), 2)]
    if len(tops) != 1:
        raise CannotRun(f"{yosys_json} has {len(tops)} top modules")
    top = modules[tops[0]]
    names = {}
    for net, info in sorted(top.get("netnames", {}).items()):
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = net if len(info["bits"]) == 1 else f"{net}[{index + info.get('offset', 0)}]"
    return tops[0], top, names


def bit_name(bit, names):
    return names.get(bit, f"#{bit}") if isinstance(bit, int) else f"'{bit}"


def pin_bits(connections):
    for port, bits in connections.items():
        if len(bits) == 1:
            yield port, bits[0]
        else:
            for index, bit in enumerate(bits):
                yield f"{port}[{index}]", bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pg_netlist", type=Path, help="netlist with supply connections")
    parser.add_argument("--netlist", type=Path, required=True, help="signal netlist of the same layout")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="sbb")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if shutil.which("yosys") is None:
            raise CannotRun("yosys is not on PATH")
        for path in [args.pg_netlist, args.netlist, *args.lefs]:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.work.mkdir(parents=True, exist_ok=True)
        masters = lef_masters(args.lefs)
        cells = args.work / "pg_cells.v"
        write_blackboxes(masters, cells)

        designs = {"pg": args.pg_netlist, "signal": args.netlist}
        script = []
        for label, path in designs.items():
            script += ["design -reset", f"read_verilog -lib {cells}", f"read_verilog {path}",
                       f"hierarchy -check -top {args.top}", f"write_json {args.work / label}.json"]
        log = args.work / "yosys.log"
        try:
            result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                                    capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"yosys timed out after {args.timeout} s")
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
            print(f"read_back_pg: yosys does not read the netlists, see {log}", file=sys.stderr)
            for line in errors[:10]:
                print(f"read_back_pg: {line}", file=sys.stderr)
            return 1
        top_name, pg, pg_names = read_netlist(args.work / "pg.json")
        _, signal, signal_names = read_netlist(args.work / "signal.json")
    except (OSError, ValueError, KeyError, CannotRun) as problem:
        print(f"read_back_pg: cannot run: {problem}", file=sys.stderr)
        return 2

    faults = Counter()
    examples = {}

    def fault(kind, example):
        faults[kind] += 1
        examples.setdefault(kind, example)

    # supply ports of the top
    ports = pg.get("ports", {})
    supply_bits = {}
    for supply in SUPPLY.values():
        port = ports.get(supply)
        if port is None or port["direction"] != "inout" or len(port["bits"]) != 1:
            fault("top ports", f"{top_name} has no single-bit inout port {supply}")
        else:
            supply_bits[supply] = port["bits"][0]

    # supply pins of every cell
    pg_cells = pg.get("cells", {})
    masters_used = Counter(cell["type"] for cell in pg_cells.values())
    for master in sorted(masters_used):
        if master not in masters:
            fault("masters not in the LEF files", master)
            continue
        uses = {use for _, use in masters[master].values()}
        for use in SUPPLY:
            if use not in uses:
                fault(f"masters with no {use} pin", master)
    supply_pins = 0
    for name, cell in pg_cells.items():
        uses = {pin: use for pin, (_, use) in masters.get(cell["type"], {}).items()}
        connections = dict(pin_bits(cell.get("connections", {})))
        for pin, use in uses.items():
            if use not in SUPPLY:
                continue
            bit = connections.get(pin)
            if bit is None:
                fault("supply pins left open", f"{name}/{pin}")
            elif bit != supply_bits.get(SUPPLY[use]):
                fault("supply pins on another net", f"{name}/{pin} on {bit_name(bit, pg_names)}, not {SUPPLY[use]}")
            else:
                supply_pins += 1
        for pin, bit in connections.items():
            if uses.get(pin, "SIGNAL") not in SUPPLY and bit in supply_bits.values():
                fault("signal pins on a supply net", f"{name}/{pin} on {bit_name(bit, pg_names)}")

    # against the signal netlist, which leaves out fill, decap and tap cells
    signal_cells = signal.get("cells", {})
    physical = {name for name, cell in pg_cells.items() if cell["type"] in masters
                and all(use in SUPPLY for _, use in masters[cell["type"]].values())}
    logic = set(pg_cells) - physical
    for name in sorted(logic - set(signal_cells)):
        fault("cells missing from the signal netlist", name)
    for name in sorted(set(signal_cells) - logic):
        fault("cells missing from the supply netlist", name)
    matching = 0
    for name in logic & set(signal_cells):
        ours, theirs = pg_cells[name], signal_cells[name]
        if ours["type"] != theirs["type"]:
            fault("cells of another master", f"{name}: {ours['type']} against {theirs['type']}")
            continue
        uses = {pin: use for pin, (_, use) in masters.get(ours["type"], {}).items()}
        nets = [{pin: bit_name(bit, names) for pin, bit in pin_bits(cell.get("connections", {}))
                 if uses.get(pin, "SIGNAL") not in SUPPLY}
                for cell, names in ((ours, pg_names), (theirs, signal_names))]
        if nets[0] != nets[1]:
            fault("cells whose signal nets differ", name)
        else:
            matching += 1

    print(f"read_back_pg: yosys read {args.pg_netlist} as {top_name}: {len(pg_cells)} cells of "
          f"{len(masters_used)} masters")
    print(f"read_back_pg: {supply_pins} supply pins on VDD and VSS")
    print(f"read_back_pg: {len(logic)} logic cells and {len(physical)} fill, decap and tap cells, "
          f"{len(signal_cells)} cells in {args.netlist}")
    print(f"read_back_pg: {matching} cells with the same master and signal nets in both netlists")
    for kind, count in faults.items():
        print(f"read_back_pg: {kind}: {count}, such as {examples[kind]}")
    if faults:
        print("read_back_pg: FAIL")
        return 1
    print("read_back_pg: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
