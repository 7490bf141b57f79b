#!/usr/bin/env python3
"""Setup margins of placement, clock tree and global route against the routed layout."""
import argparse
import csv
import hashlib
import math
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "stage_margins.tcl"
STAGE_DIR = Path("results/asap7/sbb/base")
ROUND_PS = 5

# stage, database and constraints under the build folder, parasitics, clocks,
# the flow setting that holds its margin, and the one that names the stage's
# own added constraints
STAGES = [
    ("place", "place/sbb.odb", "place/sbb.sdc", "placement", "ideal", "PLACE_SETUP_MARGIN", "PLACE_CLOCK_GATES_SDC"),
    ("cts", "cts/sbb.odb", "cts/sbb.sdc", "placement", "propagated", "CTS_SETUP_MARGIN", None),
    ("global_route", f"route/{STAGE_DIR}/5_1_grt.odb", f"route/{STAGE_DIR}/5_1_grt.sdc", "global_routing",
     "propagated", "GLOBAL_ROUTE_SETUP_MARGIN", None),
]


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


class CannotRun(Exception):
    pass


def flow_setting(name, settings, required=True):
    if not (ROOT / "build/platform/config.mk").exists():
        raise CannotRun("build/platform/config.mk is missing, make the platform first")
    command = ["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", str(settings.resolve()),
               "-f", "build/platform/config.mk", "--eval", f"setting-print: ; @echo $({name})", "setting-print"]
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    if result.returncode != 0:
        raise CannotRun(f"make cannot read {settings}: {result.stderr.strip()}")
    value = result.stdout.strip()
    if required and not value:
        raise CannotRun(f"the flow setting {name} is empty")
    return value


def session(args, name, variables):
    log = args.work / f"{name}.log"
    environment = {**os.environ, **{key: str(value) for key, value in variables.items()}}
    command = [args.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(SCRIPT)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=args.timeout)
    except FileNotFoundError:
        raise CannotRun(f"{args.openroad} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} timed out after {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{name} failed (exit {result.returncode}), see {log}")


def read_slacks(path):
    if not path.exists():
        raise CannotRun(f"{path} was not written")
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                slack = float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: no slack for {row.get('endpoint')} ({row.get('slack_ps')})")
            if not math.isfinite(slack) or abs(slack) > 1e6:
                raise CannotRun(f"{path}: {row['endpoint']} is not timed")
            slacks[row["endpoint"]] = min(slack, slacks.get(row["endpoint"], slack))
    return slacks


def margin(drops):
    return max(0, math.ceil(max(drops) / ROUND_PS) * ROUND_PS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/sbb", help="stage folders of one run")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow/config.mk", help="flow settings with the margins")
    parser.add_argument("--rc", type=Path, help="layer values the stages were estimated with; default the platform's")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--record", type=Path, default=ROOT / "runs/stage_margins.csv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.openroad = os.environ.get("OPENROAD_EXE", "openroad")

    try:
        return check(args)
    except CannotRun as error:
        print(f"stage_margins: cannot run: {error}", file=sys.stderr)
        return 2


def check(args):
    if args.count < 1:
        raise CannotRun("no endpoints asked for")
    if not args.settings.is_file():
        raise CannotRun(f"{args.settings} is missing")
    routed = (args.build / "route/sbb.odb", args.build / "route/sbb.sdc", args.build / "eco/routed.spef")
    for path in routed + tuple(args.build / part for stage in STAGES for part in stage[1:3]):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in args.work.glob("*.csv"):
        stale.unlink()
    libs = flow_setting("SLOW_LIB_FILES", args.settings)
    rc = args.rc or Path(flow_setting("SET_RC_TCL", args.settings))
    if not rc.is_file():
        raise CannotRun(f"{rc} is missing")

    # worst endpoints of the routed layout with extracted parasitics
    session(args, "routed", {"STAGE_MARGINS_LIBS": libs, "STAGE_MARGINS_DB": routed[0], "STAGE_MARGINS_SDC": routed[1],
                             "STAGE_MARGINS_PARASITICS": "spef", "STAGE_MARGINS_SPEF": routed[2],
                             "STAGE_MARGINS_CLOCKS": "propagated", "STAGE_MARGINS_COUNT": args.count,
                             "STAGE_MARGINS_GATES": args.work / "gates.txt",
                             "STAGE_MARGINS_OUT": args.work / "routed.csv"})
    routed_slack = read_slacks(args.work / "routed.csv")
    endpoints = sorted(routed_slack, key=routed_slack.get)[:args.count]
    if len(endpoints) < args.count:
        raise CannotRun(f"the routed layout times {len(endpoints)} endpoints, {args.count} asked for")
    # every clock gate's enable is timed as well, for its estimate error
    if not (args.work / "gates.txt").is_file():
        raise CannotRun("the routed session wrote no list of clock gates")
    gates = sorted(line for line in (args.work / "gates.txt").read_text().splitlines() if line)
    if not gates:
        raise CannotRun("the routed layout has no clock gate enables")
    (args.work / "endpoints.txt").write_text("\n".join(endpoints + [gate for gate in gates if gate not in endpoints]) + "\n")

    # the same endpoints at each stage
    stage_slack = {}
    estimate_slack = {}
    for name, db, sdc, parasitics, clocks, _, added_setting in STAGES:
        added = {}
        added_text = flow_setting(added_setting, args.settings, required=False) if added_setting else ""
        if added_text:
            added_sdc = Path(added_text)
            if not added_sdc.is_file():
                raise CannotRun(f"{added_sdc} is missing")
            added = {"STAGE_MARGINS_ADDED_SDC": added_sdc}
        session(args, name, {**added, "STAGE_MARGINS_LIBS": libs, "STAGE_MARGINS_DB": args.build / db,
                             "STAGE_MARGINS_SDC": args.build / sdc, "STAGE_MARGINS_PARASITICS": parasitics,
                             "STAGE_MARGINS_RC": rc, "STAGE_MARGINS_CLOCKS": clocks,
                             "STAGE_MARGINS_ENDPOINTS": args.work / "endpoints.txt",
                             "STAGE_MARGINS_OUT": args.work / f"{name}.csv"})
        slacks = read_slacks(args.work / f"{name}.csv")
        missing = [endpoint for endpoint in endpoints + gates if endpoint not in slacks]
        if missing:
            raise CannotRun(f"{len(missing)} routed endpoints are not timed at {name}, {missing[0]} first")
        stage_slack[name] = slacks

        # the routed layout under the stage's own estimate, which splits the
        # drop into what later steps changed and what the estimate missed
        session(args, f"{name}_on_routed", {**added, "STAGE_MARGINS_LIBS": libs, "STAGE_MARGINS_DB": routed[0],
                                             "STAGE_MARGINS_SDC": routed[1], "STAGE_MARGINS_PARASITICS": parasitics,
                                             "STAGE_MARGINS_RC": rc, "STAGE_MARGINS_CLOCKS": clocks,
                                             "STAGE_MARGINS_ENDPOINTS": args.work / "endpoints.txt",
                                             "STAGE_MARGINS_OUT": args.work / f"{name}_on_routed.csv"})
        slacks = read_slacks(args.work / f"{name}_on_routed.csv")
        missing = [endpoint for endpoint in endpoints + gates if endpoint not in slacks]
        if missing:
            raise CannotRun(f"{len(missing)} routed endpoints are not timed under the {name} estimate")
        estimate_slack[name] = slacks

    # margins needed against those committed
    with open(args.record, "w", newline="") as stream:
        stream.write(f"# generated by scripts/stage_margins.py from {routed[0].name} {sha(routed[0])}, "
                     f"{routed[2].name} {sha(routed[2])}\n")
        writer = csv.writer(stream)
        writer.writerow(["endpoint", "routed_ps"] + [f"{stage[0]}_ps" for stage in STAGES]
                        + [f"{stage[0]}_estimate_on_routed_ps" for stage in STAGES]
                        + [f"{stage[0]}_drop_ps" for stage in STAGES])
        for endpoint in endpoints:
            writer.writerow([endpoint, f"{routed_slack[endpoint]:.2f}"]
                            + [f"{stage_slack[stage[0]][endpoint]:.2f}" for stage in STAGES]
                            + [f"{estimate_slack[stage[0]][endpoint]:.2f}" for stage in STAGES]
                            + [f"{stage_slack[stage[0]][endpoint] - routed_slack[endpoint]:.2f}" for stage in STAGES])

    lines = [f"routed: {len(endpoints)} endpoints, slack {routed_slack[endpoints[0]]:.1f} to "
             f"{routed_slack[endpoints[-1]]:.1f} ps",
             "stage  worst stage slack  mean drop  largest drop  margin needed  committed  beyond it  "
             "later steps mean/largest  estimate error mean/largest"]
    failed = []
    for name, _, _, _, _, variable, _ in STAGES:
        drops = [stage_slack[name][endpoint] - routed_slack[endpoint] for endpoint in endpoints]
        committed_text = flow_setting(variable, args.settings, required=False)
        source = variable
        if not committed_text:
            committed_text = flow_setting("SETUP_SLACK_MARGIN", args.settings, required=False) or "0"
            source = "SETUP_SLACK_MARGIN"
        try:
            committed = float(committed_text)
        except ValueError:
            raise CannotRun(f"{source} is {committed_text}, not a number of ps")
        beyond = [drop for drop in drops if drop > committed]
        worst = min(stage_slack[name][endpoint] for endpoint in endpoints)
        later = [stage_slack[name][endpoint] - estimate_slack[name][endpoint] for endpoint in endpoints]
        error = [estimate_slack[name][endpoint] - routed_slack[endpoint] for endpoint in endpoints]
        lines.append(f"{name}  {worst:.1f}  {sum(drops) / len(drops):+.1f}  {max(drops):+.1f}  {margin(drops)}  "
                     f"{committed:g} ({source})  {len(beyond)}  "
                     f"{sum(later) / len(later):+.1f}/{max(later):+.1f}  {sum(error) / len(error):+.1f}/{max(error):+.1f}")
        if beyond:
            failed.append(f"{name}: {len(beyond)} endpoints fall more than {committed:g} ps below the stage, "
                          f"by up to {max(beyond):.1f} ps")

    # estimate error at the clock gates' enables, against the routed slack
    lines.append("clock gate enables: stage  slack mean/least  estimate error mean/largest  largest at")
    for name, *_ in STAGES:
        slacks = [stage_slack[name][gate] for gate in gates]
        error = {gate: estimate_slack[name][gate] - routed_slack[gate] for gate in gates}
        largest = max(error, key=error.get)
        lines.append(f"{name}  {sum(slacks) / len(slacks):.1f}/{min(slacks):.1f}  "
                     f"{sum(error.values()) / len(error):+.1f}/{error[largest]:+.1f}  {largest}")
    with open(args.work / "gates.csv", "w", newline="") as stream:
        stream.write(f"# generated by scripts/stage_margins.py from {routed[0].name} {sha(routed[0])}, "
                     f"{routed[2].name} {sha(routed[2])}\n")
        writer = csv.writer(stream)
        writer.writerow(["gate_enable", "routed_ps"] + [f"{stage[0]}_ps" for stage in STAGES]
                        + [f"{stage[0]}_estimate_on_routed_ps" for stage in STAGES])
        for gate in gates:
            writer.writerow([gate, f"{routed_slack[gate]:.2f}"] + [f"{stage_slack[stage[0]][gate]:.2f}" for stage in STAGES]
                            + [f"{estimate_slack[stage[0]][gate]:.2f}" for stage in STAGES])
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for line in failed:
        print(f"stage_margins: FAILED: {line}")
    if not failed:
        print("stage_margins: every stage margin confirmed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
