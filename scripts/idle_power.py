#!/usr/bin/env python3
"""Idle against full-load standard-cell power of a gate netlist.

The testbench runs idle and workload on the netlist. Each run prints the
window that counts (FIGURE idle_from_ns and idle_to_ns, or power_from_ns and
power_to_ns), so it is simulated twice: once to find the window and once to
dump exactly that window. OpenROAD then reports power at the typical corner
from each dump, and the macros' share is taken off.
"""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import gate_models
from gate_models import CannotRun, Netlist

SCRIPTS = Path(__file__).resolve().parent
RUNS = {"idle": "idle", "workload": "power"}
DUMP_TOP = "sbb_tb_dump"
BENCH_INSTANCE = "bench"

# Depth 2 dumps the netlist's nets and its cells' pins, which read_vcd needs,
# and leaves out the inside of the kit's models.
DUMP_WRAPPER = f"""\
`timescale 1ns/1ps
module {DUMP_TOP};
  sbb_tb {BENCH_INSTANCE} ();
  string path;
  real from_ns;
  real to_ns;
  initial begin
    if ($value$plusargs("dump_file=%s", path) && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(2, {BENCH_INSTANCE}.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
    end
  end
endmodule
"""


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def prepare(args, netlist):
    models = gate_models.kit_cell_models()
    gate_models.write_wrappers(args.work / "cells.v", netlist.masters(), models)
    gate_models.write_netlist_copy(netlist, args.work / "netlist.v")
    macros = gate_models.write_macro_models(netlist.masters(), args.work)
    (args.work / "dump.sv").write_text(DUMP_WRAPPER)

    sources = [*[path.resolve() for path in args.bench], args.work / "dump.sv", args.work / "netlist.v",
               args.work / "cells.v", *macros, *gate_models.cell_files()]
    files = args.work / "files.f"
    files.write_text("".join(f"+define+{name}\n" for name in args.defines)
                     + "".join(f"+incdir+{folder.resolve()}\n" for folder in args.include)
                     + "".join(f"{path}\n" for path in sources))
    try:
        command = shlex.split(args.simulator.format(top=DUMP_TOP, files=files))
    except (KeyError, IndexError, ValueError) as problem:
        raise CannotRun(f"cannot read the simulator command: {problem}")
    if not command or shutil.which(command[0]) is None:
        raise CannotRun(f"the simulator command {args.simulator!r} names no program on PATH")
    return command


def window(text, prefix, log):
    found = {}
    for edge in ("from", "to"):
        match = re.findall(rf"^FIGURE {prefix}_{edge}_ns (\d+)$", text, re.M)
        if len(match) != 1:
            raise CannotRun(f"expected one FIGURE {prefix}_{edge}_ns line in {log}, found {len(match)}")
        found[edge] = int(match[0])
    if found["to"] <= found["from"]:
        raise CannotRun(f"empty window in {log}")
    return found["from"], found["to"]


def simulate(simulator, test, args, dump=None):
    log = args.work / f"{test}{'_dump' if dump else ''}.log"
    command = [*simulator, f"+test={test}"]
    if dump:
        path, start, stop = dump
        command += [f"+dump_file={path}", f"+dump_from_ns={start}", f"+dump_to_ns={stop}"]
    result = run(command, log, args.timeout)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout or "BENCH FAIL" in result.stdout:
        raise CannotRun(f"the {test} run did not pass on the netlist, see {log}")
    return result.stdout, log


def trim_dump(path, start_ns, stop_ns):
    """Check that the dump starts at the window's start, and end it exactly at
    the window's end. read_vcd takes its span from the timestamp ahead of the
    initial values to the last one, so the start gets a timestamp there if it
    has none. What follows the end is cut, with the unknown values that
    $dumpoff writes there."""
    scale = None
    first = None
    trimmed = path.with_suffix(".window.vcd")
    with open(path, encoding="ascii", errors="replace") as source, open(trimmed, "w") as target:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = "".join(header)
        unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not unit:
            raise CannotRun(f"{path}: no timescale in the header")
        scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
        target.write(text)
        stop = round(stop_ns / scale)
        ended = False
        for line in source:
            if line.startswith("$dumpvars") and first is None:
                first = round(start_ns / scale)
                target.write(f"#{first}\n")
            if line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
                if time >= stop:
                    target.write(f"#{stop}\n")
                    ended = True
                    break
            target.write(line)
        if not ended:
            target.write(f"#{stop}\n")
    if first is None or abs(first * scale - start_ns) > 0.001:
        raise CannotRun(f"{path}: the dump starts at {first} units of {scale} ns, not at {start_ns} ns")
    return trimmed


def dump_scope(path):
    """The VCD scope path of the netlist instance, '/'-separated as read_vcd wants it."""
    stack = []
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            if "$enddefinitions" in line:
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                if stack[-2:] == [BENCH_INSTANCE, "dut"]:
                    return "/".join(stack)
            elif words[:1] == ["$upscope"]:
                stack.pop()
    raise CannotRun(f"{path}: no scope {BENCH_INSTANCE}.dut")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat gate netlist")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="typical-corner Liberty")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--rc", type=Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rcx", type=Path, required=True, help="extraction rules")
    parser.add_argument("--parasitics", choices=("extract", "estimate"), default="extract")
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="testbench sources in order")
    parser.add_argument("--include", type=Path, nargs="*", default=[], help="include folders")
    parser.add_argument("--defines", nargs="*", default=[], help="the bench's defines, as the design description gives them")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench, with {top} and {files} (a file list) in it")
    parser.add_argument("--work", type=Path, required=True, help="folder for the run's files")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share in percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        if shutil.which("openroad") is None:
            raise CannotRun("openroad is not on PATH")
        for path in [args.netlist, args.layout, *args.lefs, *args.libs, args.sdc, args.rc, args.rcx, *args.bench]:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(args.netlist)
        simulator = prepare(args, netlist)

        dumps = []
        for test, prefix in RUNS.items():
            text, log = simulate(simulator, test, args)
            start, stop = window(text, prefix, log)
            vcd = args.work / f"{test}.vcd"
            text, log = simulate(simulator, test, args, (vcd, start, stop))
            if window(text, prefix, log) != (start, stop):
                raise CannotRun(f"the {test} window moved between the two runs")
            if not vcd.is_file():
                raise CannotRun(f"the {test} run wrote no dump")
            trimmed = trim_dump(vcd, start, stop)
            vcd.unlink()
            dumps.append((test, trimmed, stop - start))
            print(f"{test}: window {start} to {stop} ns, {trimmed}")

        environment = dict(os.environ)
        environment.update({
            "IDLE_POWER_DEF": str(args.layout),
            "IDLE_POWER_LEFS": " ".join(map(str, args.lefs)),
            "IDLE_POWER_LIBS": " ".join(map(str, args.libs)),
            "IDLE_POWER_SDC": str(args.sdc),
            "IDLE_POWER_RC": str(args.rc),
            "IDLE_POWER_RCX": str(args.rcx),
            "IDLE_POWER_PARASITICS": args.parasitics,
            "IDLE_POWER_WORK": str(args.work),
            "IDLE_POWER_SCOPE": dump_scope(dumps[0][1]),
            "IDLE_POWER_VCDS": " ".join(f"{test} {path}" for test, path, _ in dumps),
        })
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                   str(SCRIPTS / "idle_power.tcl")]
        result = run(command, args.work / "power.log", args.timeout, env=environment)
        if result.returncode != 0:
            raise CannotRun(f"openroad failed, see {args.work / 'power.log'}:\n{result.stderr[-1500:]}")
    except (OSError, UnicodeDecodeError, CannotRun) as problem:
        print(f"idle_power: cannot run: {problem}", file=sys.stderr)
        return 2

    standard = {}
    for test, _, _ in dumps:
        match = re.search(rf"^RUN {test} annotated (\d+) unannotated (\d+) total_w (\S+) macro_w (\S+)$",
                          result.stdout, re.M)
        if not match:
            print(f"idle_power: cannot run: no power figures for {test} in {args.work / 'power.log'}",
                  file=sys.stderr)
            return 2
        annotated, unannotated = int(match.group(1)), int(match.group(2))
        total, macro = float(match.group(3)), float(match.group(4))
        coverage = 100.0 * annotated / max(annotated + unannotated, 1)
        if coverage < 95.0:
            print(f"idle_power: cannot run: the {test} dump gives the activity of only {coverage:.1f}% of the pins",
                  file=sys.stderr)
            return 2
        standard[test] = total - macro
        print(f"{test}: {total * 1e3:.3f} mW in all, {macro * 1e3:.3f} mW in macros, "
              f"{standard[test] * 1e3:.3f} mW in standard cells, {coverage:.1f}% of pins annotated")

    if standard["workload"] <= 0:
        print("idle_power: cannot run: no standard-cell power under workload", file=sys.stderr)
        return 2
    share = 100.0 * standard["idle"] / standard["workload"]
    print(f"FIGURE idle_power_pct {share:.2f}")
    passed = share <= args.limit
    print(f"limit {args.limit:g}%: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
