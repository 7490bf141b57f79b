#!/usr/bin/env python3
"""Standard-cell power of a gate netlist over a drain of the bench's holdfull
run, in which both ports' hold queues fill and replay, taken as the
idle-power check takes the workload's."""
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

import idle_power
from gate_models import CannotRun, Netlist
from power_breakdown import register_changes

SCRIPTS = Path(__file__).resolve().parent
TEST = "holdfull"
PREFIX = "drain"
PORTS = ("u_port0", "u_port1")

# The window opens an edge ahead of the first request that either port holds,
# since the bench marks a request held only once it is late, and closes an
# edge after both ports answer a request that was not held. The bench's time
# of an edge is (edge + 0.5) periods, as its FIGURE lines give it.
WATCHER = f"""\
  longint held_from [2];
  longint drain_from;
  longint drain_to;
  initial begin
    wait (bench.phase == "hold queue full");
    fork
      begin
        wait (bench.hold_run[0]);
        held_from[0] = bench.pending[0][0].accepted;
        wait (!bench.hold_run[0]);
      end
      begin
        wait (bench.hold_run[1]);
        held_from[1] = bench.pending[1][0].accepted;
        wait (!bench.hold_run[1]);
      end
    join
    drain_from = held_from[0] < held_from[1] ? held_from[0] : held_from[1];
    drain_from = longint'((real'(drain_from - 1) + 0.5) * bench.period_ns);
    drain_to = longint'((real'(bench.cycle) + 1.5) * bench.period_ns);
    $display("FIGURE {PREFIX}_from_ns %0d", drain_from);
    $display("FIGURE {PREFIX}_to_ns %0d", drain_to);
  end
"""


def simulate(simulator, args, dump=None):
    log = args.work / f"{TEST}{'_dump' if dump else ''}.log"
    command = [*simulator, f"+test={TEST}", f"+seed={args.seed}"]
    if dump:
        path, start, stop = dump
        command += [f"+dump_file={path}", f"+dump_from_ns={start}", f"+dump_to_ns={stop}"]
    result = idle_power.run(command, log, args.timeout)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout or "BENCH FAIL" in result.stdout:
        raise CannotRun(f"the {TEST} run did not pass on the netlist, see {log}")
    return result.stdout, log


def queue_counts(changes, port):
    """Pushes and replays of one port's hold queue. The tail pointer's low bit
    toggles on every push, and the one-hot head moves two bits on every pop."""
    prefix = f"{port}.u_hold_queue."
    tail = [count for cell, count in changes.items() if cell.startswith(prefix + "tail[0]")]
    head = [count for cell, count in changes.items() if cell.startswith(prefix + "head[")]
    if len(tail) != 1 or not head:
        raise CannotRun(f"no tail[0] or head registers of {port}.u_hold_queue in the dump")
    if sum(head) % 2:
        raise CannotRun(f"{port}.u_hold_queue.head changed an odd number of bits in the window")
    return tail[0], sum(head) // 2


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
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench, with {top} and {files} (a file list) in it")
    parser.add_argument("--seed", type=int, default=4, help="the bench's seed, as its list of runs gives it")
    parser.add_argument("--work", type=Path, required=True, help="folder for the run's files")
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
        simulator = idle_power.prepare(args, netlist)
        wrapper = idle_power.DUMP_WRAPPER
        if wrapper.count("endmodule") != 1:
            raise CannotRun("the dump wrapper is not one module")
        (args.work / "dump.sv").write_text(wrapper.replace("endmodule", WATCHER + "endmodule"))

        # find the window, then dump exactly it
        text, log = simulate(simulator, args)
        start, stop = idle_power.window(text, PREFIX, log)
        vcd = args.work / f"{TEST}.vcd"
        text, log = simulate(simulator, args, (vcd, start, stop))
        if idle_power.window(text, PREFIX, log) != (start, stop):
            raise CannotRun(f"the {TEST} window moved between the two runs")
        if not vcd.is_file():
            raise CannotRun(f"the {TEST} run wrote no dump")
        trimmed = idle_power.trim_dump(vcd, start, stop)
        vcd.unlink()
        held = re.findall(r"round 0: port (\d) held (\d+) requests during the drain", text)
        print(f"{TEST} +seed={args.seed}: window {start} to {stop} ns, {trimmed}")
        for port, count in held:
            print(f"bench: round 0, port {port} held {count} requests back to back")

        # pushes and replays in the window
        scope = idle_power.dump_scope(trimmed)
        changes, _, _ = register_changes(trimmed, scope)
        counts = {port: queue_counts(changes, port) for port in PORTS}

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
            "IDLE_POWER_SCOPE": scope,
            "IDLE_POWER_VCDS": f"{PREFIX} {trimmed}",
        })
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                   str(SCRIPTS / "idle_power.tcl")]
        result = idle_power.run(command, args.work / "power.log", args.timeout, env=environment)
        if result.returncode != 0:
            raise CannotRun(f"openroad failed, see {args.work / 'power.log'}:\n{result.stderr[-1500:]}")
        match = re.search(rf"^RUN {PREFIX} annotated (\d+) unannotated (\d+) total_w (\S+) macro_w (\S+)$",
                          result.stdout, re.M)
        if not match:
            raise CannotRun(f"no power figures in {args.work / 'power.log'}")
    except (OSError, UnicodeDecodeError, CannotRun) as problem:
        print(f"drain_power: cannot run: {problem}", file=sys.stderr)
        return 2

    annotated, unannotated = int(match.group(1)), int(match.group(2))
    total, macro = float(match.group(3)), float(match.group(4))
    coverage = 100.0 * annotated / max(annotated + unannotated, 1)
    if coverage < 95.0:
        print(f"drain_power: cannot run: the dump gives the activity of only {coverage:.1f}% of the pins",
              file=sys.stderr)
        return 2

    print("\nport     pushes  replays")
    for port, (pushes, replays) in counts.items():
        print(f"{port:8} {pushes:6d}  {replays:7d}")
    print(f"\n{stop - start} ns in the window, {coverage:.1f}% of pins annotated")
    print(f"{PREFIX}: {total * 1e3:.3f} mW in all, {macro * 1e3:.3f} mW in macros, "
          f"{(total - macro) * 1e3:.3f} mW in standard cells")
    print(f"FIGURE drain_power_mw {(total - macro) * 1e3:.3f}")

    empty = [port for port, (pushes, replays) in counts.items() if pushes == 0 or replays == 0]
    if empty:
        print(f"drain_power: the window holds no push or no replay on {', '.join(empty)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
