#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF against the flow's settings.

Counts the spares by master, holds their places to a reference DEF, measures
the distance from every standard cell to the nearest spare group, and on a
base layout checks that the spares are unused: inputs on their tie cells,
flops on the free-running clock and on the scan chains.
"""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.I)


class CannotRun(Exception):
    pass


def flow_settings(paths):
    """SPARE_ settings of the flow and then the outline, whose values win."""
    settings = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for match in re.finditer(r"^export\s+(SPARE_\w+)\s*\??=\s*(.*)$", text, re.M):
            settings[match.group(1)] = match.group(2).strip()
    for key in ("SPARE_GROUPS", "SPARE_CELLS", "SPARE_TIE", "SPARE_TIES", "SPARE_DISTANCE"):
        if key not in settings:
            raise CannotRun(f"{' and '.join(paths)} set no {key}")
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise CannotRun(f"{path}: component {fields[1]} is not placed")
        components[unescape(fields[1])] = {
            "master": fields[2],
            "status": place.group(1),
            "x": int(place.group(2)),
            "y": int(place.group(3)),
            "orient": place.group(4),
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        name = unescape(head.split()[1])
        pins = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
    return dbu, components, nets


def expected_counts(settings):
    groups = int(settings["SPARE_GROUPS"])
    fields = settings["SPARE_CELLS"].split()
    if len(fields) % 2:
        raise CannotRun("SPARE_CELLS is not a list of master and count")
    counts = Counter()
    for master, number in zip(fields[::2], fields[1::2]):
        counts[master] += groups * int(number)
    counts[settings["SPARE_TIE"]] += groups * int(settings["SPARE_TIES"])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="DEF whose spare places must be kept")
    parser.add_argument("--settings", nargs="+",
                        default=["flow/config.mk", f"flow/outline/{os.environ.get('OUTLINE', 'standard')}.mk"])
    parser.add_argument("--unused", action="store_true", help="spares must be unconnected to logic")
    parser.add_argument("--clock", action="store_true", help="spare flops must be sinks of the free-running clock")
    args = parser.parse_args()

    failures = []
    try:
        settings = flow_settings(args.settings)
        dbu, components, nets = read_def(args.def_file)
        spares = {name: c for name, c in components.items() if SPARE.match(name)}
        # A layout made with SPARE_GROUPS=0 on make's command line, for a
        # comparison, passes only when the same setting is given here.
        if os.environ.get("SPARE_GROUPS", "").strip() == "0":
            if spares:
                print(f"spare check failed: SPARE_GROUPS=0, but {len(spares)} spare cells were placed")
                return 1
            print("spare check passed: no spare cells, as SPARE_GROUPS=0 asks")
            return 0
        if not spares:
            raise CannotRun(f"{args.def_file} holds no spare cell")

        # count by master
        counts = Counter(c["master"] for c in spares.values())
        expected = expected_counts(settings)
        for master in sorted(set(counts) | set(expected)):
            line = f"{master:24} {counts[master]:5} of {expected[master]}"
            print(line)
            if counts[master] != expected[master]:
                failures.append(f"{master}: {counts[master]} spares, {expected[master]} expected")
        placed = sum(1 for c in components.values() if not PHYSICAL.match(c["master"]))
        print(f"spares {len(spares)} of {placed} placed cells ({100.0 * len(spares) / placed:.2f}%)")

        # places against the reference
        if args.reference:
            _, reference, _ = read_def(args.reference)
            kept = {name: c for name, c in reference.items() if SPARE.match(name)}
            for name, before in sorted(kept.items()):
                now = spares.get(name)
                if now is None:
                    failures.append(f"{name} is gone")
                    continue
                for key in ("master", "x", "y", "orient"):
                    if now[key] != before[key]:
                        failures.append(f"{name}: {key} {before[key]} became {now[key]}")
                if now["status"] != "FIXED":
                    failures.append(f"{name} is {now['status']}, not FIXED")
            for name in sorted(set(spares) - set(kept)):
                failures.append(f"{name} is new")
            print(f"places of {len(kept)} spares compared with {args.reference}")

        # distance from every standard cell to the nearest group
        groups = defaultdict(list)
        for name, c in spares.items():
            unit, index = SPARE.match(name).groups()
            groups[(unit, int(index))].append((c["x"], c["y"]))
        if len(groups) != int(settings["SPARE_GROUPS"]):
            failures.append(f"{len(groups)} spare groups, {settings['SPARE_GROUPS']} expected")
        centres = [(sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for v in groups.values()]
        worst = 0.0
        worst_cell = None
        for name, c in components.items():
            if name in spares or PHYSICAL.match(c["master"]) or c["master"].startswith("fakeram"):
                continue
            distance = min(math.hypot(c["x"] - x, c["y"] - y) for x, y in centres) / dbu
            if distance > worst:
                worst, worst_cell = distance, name
        limit = float(settings["SPARE_DISTANCE"])
        print(f"groups {len(groups)}, farthest cell {worst_cell} at {worst:.1f} um from a group (limit {limit:.1f})")
        if worst > limit:
            failures.append(f"{worst_cell} lies {worst:.1f} um from the nearest spare group, over {limit:.1f}")

        # connections of unused spares
        pins_of = defaultdict(dict)
        for net, pins in nets.items():
            for instance, pin in pins:
                pins_of[instance][pin] = net
        ties = {f"spare_{unit}_{index}_low{t}" for unit, index in groups for t in range(int(settings["SPARE_TIES"]))}
        tie_cells = {f"spare_{unit}_{index}_tie{t}" for unit, index in groups for t in range(int(settings["SPARE_TIES"]))}
        if args.unused:
            for name, c in sorted(spares.items()):
                pins = pins_of.get(name, {})
                if name in tie_cells:
                    continue
                is_flop = "SI" in pins
                for pin, net in pins.items():
                    if pin in ("VDD", "VSS"):
                        continue
                    if is_flop and pin in ("CLK", "SE", "SI", "QN"):
                        continue
                    if pin in ("Y", "QN", "CON", "SN", "H", "L") or pin.startswith("Y"):
                        failures.append(f"{name}/{pin} drives {net}")
                    elif net not in ties:
                        failures.append(f"{name}/{pin} is on {net}, not a spare tie")
                if is_flop and pins.get("D") not in ties:
                    failures.append(f"{name}/D is not tied")
                if is_flop and (pins.get("SI") is None or pins.get("SI") in ties):
                    failures.append(f"{name} is not on a scan chain")

        # spare flops on the free-running clock
        if args.clock:
            drivers = {}
            for net, pins in nets.items():
                for instance, pin in pins:
                    if pin in ("Y", "GCLK") or instance == "PIN":
                        drivers.setdefault(net, []).append((instance, pin))
            for name, c in sorted(spares.items()):
                net = pins_of.get(name, {}).get("CLK")
                if net is None and c["master"].startswith("SDF"):
                    failures.append(f"{name} has no clock")
                    continue
                if net is None:
                    continue
                seen = set()
                while True:
                    if net in seen:
                        failures.append(f"{name}: clock loops at {net}")
                        break
                    seen.add(net)
                    source = [d for d in drivers.get(net, []) if d[0] != name]
                    if any(d == ("PIN", "clk") for d in source):
                        break
                    gates = [d for d in source if d[1] == "GCLK"]
                    buffers = [d for d in source if d[1] == "Y"]
                    if gates:
                        failures.append(f"{name} is clocked through the gate {gates[0][0]}")
                        break
                    if len(buffers) != 1:
                        failures.append(f"{name}: clock net {net} has no single driver")
                        break
                    net = pins_of[buffers[0][0]].get("A")
                    if net is None:
                        failures.append(f"{name}: clock buffer {buffers[0][0]} has no input")
                        break
            print("spare flops traced to the clock port")
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("spare check passed" if not failures else f"spare check failed: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
