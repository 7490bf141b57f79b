#!/usr/bin/env python3
"""Global-route wire delay of the worst-slack nets against OpenRCX."""
import argparse
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "layer_rc.tcl"
STAGE_DIR = Path("results/asap7/sbb/base")

MEAN_LIMIT = 0.10
OPTIMISM_LIMIT = -0.20


class CannotRun(Exception):
    pass


def flow_setting(name):
    command = ["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "flow/config.mk",
               "-f", "build/platform/config.mk", "--eval", f"setting-print: ; @echo $({name})", "setting-print"]
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise CannotRun(f"the flow setting {name} is empty")
    return value


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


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
    return log.read_text()


def read_delays(path, nets):
    if not path.exists():
        raise CannotRun(f"{path} was not written")
    delays = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                delays[row["net"]] = float(row["delay_ps"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}")
    missing = [net for net in nets if net not in delays or not math.isfinite(delays[net])]
    if missing:
        raise CannotRun(f"{path} has no delay for {len(missing)} nets, {missing[0]} first")
    return np.array([delays[net] for net in nets])


def figures(estimate, reference):
    error = estimate / reference - 1
    return {"mean": float(error.mean()), "worst": float(error.min()),
            "beyond": int((error < OPTIMISM_LIMIT).sum()), "sum": float(estimate.sum() / reference.sum() - 1),
            "met": bool(abs(error.mean()) <= MEAN_LIMIT and error.min() >= OPTIMISM_LIMIT)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/sbb", help="stage folders of one run")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--estimate", action="append", required=True, metavar="NAME=FILE",
                        help="estimate settings to source; the first is the flow's, which must meet the bounds")
    parser.add_argument("--nets", type=int, default=1000)
    parser.add_argument("--record", type=Path, help="table of the nets, one row each")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.openroad = os.environ.get("OPENROAD_EXE", "openroad")
    try:
        return correlate(args)
    except CannotRun as error:
        print(f"rc_correlation: cannot run: {error}", file=sys.stderr)
        return 2


def correlate(args):
    global_db = args.build / "route" / STAGE_DIR / "5_1_grt.odb"
    global_sdc = args.build / "route" / STAGE_DIR / "5_1_grt.sdc"
    routed_db = args.build / "route/sbb.odb"
    routed_sdc = args.build / "route/sbb.sdc"
    reference_spef = args.build / "eco/routed.spef"
    estimates = []
    for item in args.estimate:
        name, _, path = item.partition("=")
        if not name or not Path(path).is_file():
            raise CannotRun(f"estimate {item} is not NAME=FILE of a readable file")
        estimates.append((name, Path(path)))
    for path in (global_db, global_sdc, routed_db, routed_sdc, reference_spef):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in args.work.glob("*.csv"):
        stale.unlink()
    nets_file = args.work / "nets.csv"
    common = {"LAYER_RC_LIBS": flow_setting("SLOW_LIB_FILES"), "LAYER_RC_NETS": nets_file, "LAYER_RC_OUT": args.work,
              "PLATFORM_DIR": ROOT / "build/platform", "RCX_RULES": flow_setting("RCX_RULES")}
    on_global = {**common, "LAYER_RC_DB": global_db, "LAYER_RC_SDC": global_sdc}

    # nets of the worst paths under the flow's estimate, and their wire delay
    # in OpenRCX's extraction and in the router's own
    session(args, "select", {**on_global, "LAYER_RC_SELECT": args.nets, "LAYER_RC_START": estimates[0][1]})
    session(args, "reference", {**common, "LAYER_RC_DB": routed_db, "LAYER_RC_SDC": routed_sdc,
                                "LAYER_RC_REFERENCE": reference_spef, "LAYER_RC_RULES": common["RCX_RULES"]})
    with open(nets_file) as stream:
        rows = [row for row in csv.DictReader(stream) if row["kind"] == "signal"]
    if len(rows) != args.nets:
        raise CannotRun(f"{len(rows)} nets found on the worst paths, {args.nets} asked for")
    nets = [row["net"] for row in rows]
    reference = read_delays(args.work / "reference.csv", nets)
    router = read_delays(args.work / "extracted.csv", nets)
    if np.any(reference <= 0):
        raise CannotRun(f"OpenRCX gives {int((reference <= 0).sum())} chosen nets no wire delay")

    # each estimate in a session of its own, with the model that it printed
    delays = {}
    models = {}
    for name, path in estimates:
        log = session(args, name, {**on_global, "LAYER_RC_TRIALS": path})
        lines = sorted(set(re.findall(r"\[(?:INFO|WARNING) EST-\d+\][^\n]*", log)))
        if not lines:
            raise CannotRun(f"the estimate {name} printed no model line, see {args.work / (name + '.log')}")
        models[name] = lines
        (args.work / f"{path.stem}.csv").rename(args.work / f"estimate_{name}.csv")
        delays[name] = read_delays(args.work / f"estimate_{name}.csv", nets)

    # table and summary
    stamp = (f"{global_db.name} {sha(global_db)}, {routed_db.name} {sha(routed_db)}, "
             f"{reference_spef.name} {sha(reference_spef)}")
    if args.record:
        with open(args.record, "w", newline="") as stream:
            writer = csv.writer(stream)
            stream.write(f"# generated by scripts/rc_correlation.py from {stamp}\n")
            writer.writerow(["net", "path_slack_ps", "openrcx_ps", "router_extraction_ps"]
                            + [f"{name}_ps" for name, _ in estimates])
            for index, row in enumerate(rows):
                writer.writerow([row["net"], row["slack_ps"], f"{reference[index]:.5f}", f"{router[index]:.5f}"]
                                + [f"{delays[name][index]:.5f}" for name, _ in estimates])
    lines = [f"layout: {stamp}", f"nets: {len(nets)}, path slack {rows[0]['slack_ps']} to {rows[-1]['slack_ps']} ps"]
    agreement = router / reference - 1
    lines.append(f"router extraction against OpenRCX: mean {agreement.mean():+.4f}, "
                 f"largest {agreement[np.argmax(np.abs(agreement))]:+.4f}, "
                 f"{int((np.abs(agreement) > 0.01).sum())} nets beyond 1%")
    for name, _ in estimates:
        result = figures(delays[name], reference)
        lines.append(f"{name}: mean {result['mean']:+.3f}, worst optimistic {result['worst']:+.3f}, "
                     f"{result['beyond']} beyond {OPTIMISM_LIMIT:+.0%}, sum {result['sum']:+.3f}, "
                     f"{'met' if result['met'] else 'NOT MET'}")
        lines += [f"  {line}" for line in models[name]]
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if figures(delays[estimates[0][0]], reference)["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
