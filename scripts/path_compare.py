#!/usr/bin/env python3
"""The worst setup path of a routed layout at the slow corner, timed stage by
stage on the flow's final parasitics and on OpenRCX's extraction."""
import argparse
import csv
import os
import re
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

from gate_models import CannotRun

SCRIPTS = Path(__file__).resolve().parent

OUTPUT_LINE = re.compile(r"^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
INPUT_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
MAPPED = re.compile(r"^\*\d+\s+\S+\s*$")
START_LINE = re.compile(r"^Startpoint: (\S+)", re.M)
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
SUMMARY = {
    "arrival": re.compile(r"^\s+(-?[\d.]+)\s+data arrival time$"),
    "crpr": re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism$"),
    "setup": re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time$"),
    "required": re.compile(r"^\s+(-?[\d.]+)\s+data required time$"),
    "slack": re.compile(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$"),
}


def run_tool(command, log, timeout, environment):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} failed, see {log}:\n{result.stderr[-1500:]}")
    return result.stdout


def parse_path(text, log):
    """Stages of the report in order, each (section, pin, edge, cell, fanout, cap, slew, delay, time, net),
    and the summary figures. Sections: launch clock, data, capture clock."""
    if text.count("PATH BEGIN") != 1 or text.count("PATH END") != 1:
        raise CannotRun(f"no path report in {log}")
    body = text.split("PATH BEGIN", 1)[1].split("PATH END", 1)[0]
    stages = []
    figures = {}
    section = "launch"
    found = START_LINE.search(body)
    if not found:
        raise CannotRun(f"no startpoint in the path report in {log}")
    launch_pin = found.group(1) + "/"
    for line in body.splitlines():
        found = OUTPUT_LINE.match(line)
        if found:
            fanout, cap, slew, delay, time, edge, pin, cell = found.groups()
            stages.append([section, pin, edge, cell, int(fanout), float(cap), float(slew), float(delay), float(time), ""])
            continue
        found = INPUT_LINE.match(line)
        if found:
            slew, delay, time, edge, pin, cell = found.groups()
            stages.append([section, pin, edge, cell, None, None, float(slew), float(delay), float(time), ""])
            if section == "launch" and pin.startswith(launch_pin):
                section = "data"
            continue
        found = NET_LINE.match(line)
        if found and stages:
            stages[-1][9] = found.group(1)
            continue
        for key, pattern in SUMMARY.items():
            found = pattern.match(line)
            if found:
                figures.setdefault(key, float(found.group(1)))
                if key == "arrival":
                    section = "capture"
    missing = [key for key in SUMMARY if key not in figures]
    if missing or not stages:
        raise CannotRun(f"cannot read {', '.join(missing) or 'the stages'} from the path report in {log}")
    return stages, figures


def spef_nets(path, wanted):
    """Total, ground and coupling capacitance (fF), resistance (ohm) and resistor count of the wanted nets,
    and the total capacitance of every net."""
    names = {}
    totals = {}
    details = {}
    scale = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    unit = None
    current = None
    part = None
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                name = names.get(name, name).replace("\\", "")
                totals[name] = float(words[2]) * unit
                current = name if name in wanted else None
                if current:
                    details[current] = {"total_ff": totals[name], "ground_ff": 0.0, "coupling_ff": 0.0,
                                        "res_ohm": 0.0, "resistors": 0}
                part = None
            elif line.startswith("*END"):
                current = None
            elif current and line.startswith("*CAP"):
                part = "cap"
            elif current and line.startswith("*RES"):
                part = "res"
            elif current and line.startswith("*CONN"):
                part = None
            elif current and part and line[:1].isdigit():
                words = line.split()
                if part == "cap":
                    value = float(words[-1]) * unit
                    details[current]["coupling_ff" if len(words) == 4 else "ground_ff"] += value
                else:
                    details[current]["res_ohm"] += float(words[3])
                    details[current]["resistors"] += 1
            elif not totals and MAPPED.match(line):
                words = line.split()
                names[words[0]] = words[1]
    if unit is None:
        raise CannotRun(f"{path}: no *C_UNIT")
    return totals, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="slow-corner Liberty")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--flow-spef", type=Path, required=True, help="the parasitics of the flow's final report")
    parser.add_argument("--rcx-spef", type=Path, help="OpenRCX's extraction; made with openrcx.tcl when left out")
    parser.add_argument("--vias", type=Path, help="the platform's setRC.tcl, for the extraction")
    parser.add_argument("--rules", type=Path, help="OpenRCX's rules, for the extraction")
    parser.add_argument("--work", type=Path, required=True, help="folder for the logs and the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad run")
    args = parser.parse_args()

    try:
        if shutil.which("openroad") is None:
            raise CannotRun("openroad is not on PATH")
        for path in [args.layout, *args.lefs, *args.libs, args.sdc, args.flow_spef]:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.work.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ)
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads)]

        # OpenRCX's extraction, as sign-off makes it
        rcx_spef = args.rcx_spef
        if rcx_spef is None:
            if not (args.vias and args.rules and args.vias.is_file() and args.rules.is_file()):
                raise CannotRun("without --rcx-spef, --vias and --rules must name the platform's files")
            rcx_spef = args.work / "openrcx.spef"
            run_tool([*command, str(SCRIPTS / "openrcx.tcl")], args.work / "openrcx.log", args.timeout,
                     {**environment, "OPENRCX_LEFS": " ".join(map(str, args.lefs)), "OPENRCX_DEF": str(args.layout),
                      "OPENRCX_VIAS": str(args.vias), "OPENRCX_RULES": str(args.rules),
                      "OPENRCX_SPEF": str(rcx_spef)})
        elif not rcx_spef.is_file():
            raise CannotRun(f"{rcx_spef} is missing")

        setting = {"PATH_COMPARE_LEFS": " ".join(map(str, args.lefs)), "PATH_COMPARE_DEF": str(args.layout),
                   "PATH_COMPARE_LIBS": " ".join(map(str, args.libs)), "PATH_COMPARE_SDC": str(args.sdc)}

        # worst path on the flow's parasitics, then the same pins and edges on OpenRCX's
        log = args.work / "flow.log"
        text = run_tool([*command, str(SCRIPTS / "path_compare.tcl")], log, args.timeout,
                        {**environment, **setting, "PATH_COMPARE_SPEF": str(args.flow_spef)})
        flow_stages, flow_figures = parse_path(text, log)
        data = [stage for stage in flow_stages if stage[0] == "data"]
        start = next(stage for stage in reversed(flow_stages) if stage[0] == "launch")
        points = [f"{start[1]} {start[2]}", *(f"{stage[1]} {stage[2]}" for stage in data)]
        log = args.work / "rcx.log"
        text = run_tool([*command, str(SCRIPTS / "path_compare.tcl")], log, args.timeout,
                        {**environment, **setting, "PATH_COMPARE_SPEF": str(rcx_spef),
                         "PATH_COMPARE_PINS": "\n".join(points)})
        rcx_stages, rcx_figures = parse_path(text, log)

        pairs = []
        for flow in flow_stages:
            match = [rcx for rcx in rcx_stages if rcx[:3] == flow[:3]]
            if len(match) != 1:
                raise CannotRun(f"the {flow[0]} pin {flow[1]} is not on the OpenRCX path once")
            pairs.append((flow, match[0]))
        if len(rcx_stages) != len(flow_stages):
            raise CannotRun(f"the OpenRCX path has {len(rcx_stages)} stages, the flow's {len(flow_stages)}")

        wanted = {stage[9] for stage in flow_stages if stage[9]}
        flow_totals, flow_nets = spef_nets(args.flow_spef, wanted)
        rcx_totals, rcx_nets = spef_nets(rcx_spef, wanted)
    except (OSError, UnicodeDecodeError, ValueError, CannotRun) as problem:
        print(f"path_compare: cannot run: {problem}", file=sys.stderr)
        return 2

    # stages
    rows = []
    print(f"{'section':8} {'pin':44} {'e':1} {'cell':26} {'delay':>8} {'rcx':>8} {'diff':>7} "
          f"{'slew':>7} {'rcx':>7} {'load':>6} {'rcx':>6}")
    for flow, rcx in pairs:
        kind = "cell" if flow[4] is not None or flow[3] in ("in", "out") else "wire"
        diff = flow[7] - rcx[7]
        load = f"{flow[5]:6.2f} {rcx[5]:6.2f}" if flow[5] is not None else f"{'':6} {'':6}"
        print(f"{flow[0]:8} {flow[1][-44:]:44} {flow[2]} {flow[3][-26:]:26} {flow[7]:8.2f} {rcx[7]:8.2f} {diff:+7.2f} "
              f"{flow[6]:7.2f} {rcx[6]:7.2f} {load}")
        rows.append([flow[0], flow[1], flow[2], flow[3], kind, flow[7], rcx[7], round(diff, 3), flow[6], rcx[6],
                     flow[5] if flow[5] is not None else "", rcx[5] if rcx[5] is not None else "", flow[9]])
    with open(args.work / "stages.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "pin", "edge", "cell", "kind", "flow_delay_ps", "rcx_delay_ps", "diff_ps",
                         "flow_slew_ps", "rcx_slew_ps", "flow_load_ff", "rcx_load_ff", "net"])
        writer.writerows(rows)

    # sums by section and kind
    print(f"\n{'section':8} {'kind':5} {'flow':>9} {'rcx':>9} {'diff':>8}")
    for section in ("launch", "data", "capture"):
        for kind in ("cell", "wire"):
            flow = sum(row[5] for row in rows if row[0] == section and row[4] == kind)
            rcx = sum(row[6] for row in rows if row[0] == section and row[4] == kind)
            print(f"{section:8} {kind:5} {flow:9.2f} {rcx:9.2f} {flow - rcx:+8.2f}")
    print()
    for key in ("arrival", "required", "crpr", "setup", "slack"):
        print(f"{key:9} flow {flow_figures[key]:9.2f}  rcx {rcx_figures[key]:9.2f}  "
              f"diff {flow_figures[key] - rcx_figures[key]:+7.2f}")

    # the path's nets in both extractions
    print(f"\n{'net':32} {'C flow':>7} {'C rcx':>7} {'Cc flow':>7} {'Cc rcx':>7} {'R flow':>8} {'R rcx':>8} "
          f"{'res':>4} {'rcx':>4}")
    net_rows = []
    for name in dict.fromkeys(stage[9] for stage in flow_stages if stage[9]):
        flow, rcx = flow_nets.get(name), rcx_nets.get(name)
        if not flow or not rcx:
            print(f"{name[-32:]:32} not in {'the flow SPEF' if not flow else 'the OpenRCX SPEF'}")
            continue
        print(f"{name[-32:]:32} {flow['total_ff']:7.3f} {rcx['total_ff']:7.3f} {flow['coupling_ff']:7.3f} "
              f"{rcx['coupling_ff']:7.3f} {flow['res_ohm']:8.1f} {rcx['res_ohm']:8.1f} {flow['resistors']:4d} "
              f"{rcx['resistors']:4d}")
        net_rows.append([name, *(flow[key] for key in flow), *(rcx[key] for key in rcx)])
    with open(args.work / "nets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        keys = ["total_ff", "ground_ff", "coupling_ff", "res_ohm", "resistors"]
        writer.writerow(["net", *(f"flow_{key}" for key in keys), *(f"rcx_{key}" for key in keys)])
        writer.writerows(net_rows)

    # every net's wire capacitance, flow over OpenRCX
    ratios = [flow_totals[name] / rcx_totals[name] for name in flow_totals
              if name in rcx_totals and rcx_totals[name] > 0]
    print(f"\nall nets: {len(ratios)} in both, wire capacitance flow/OpenRCX median "
          f"{statistics.median(ratios):.3f}, mean {statistics.fmean(ratios):.3f}; "
          f"{sum(flow_totals.values()) / 1e3:.1f} pF against {sum(rcx_totals.values()) / 1e3:.1f} pF in all")
    print(f"FIGURE slack_flow_ps {flow_figures['slack']:.2f}")
    print(f"FIGURE slack_openrcx_ps {rcx_figures['slack']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
