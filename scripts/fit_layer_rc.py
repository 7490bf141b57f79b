#!/usr/bin/env python3
"""Fit the platform's layer resistance and capacitance to OpenRCX's extraction."""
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
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STAGE_DIR = Path("results/asap7/sbb/base")

# M1 carries no wire in the global-route estimates, so it is not fitted.
# Capacitance comes from the regression alone: it acts mostly on the driving
# cell, which the wire delays do not show, so only resistance is tuned on them.
FITTED = LAYERS[1:]

# log step of the finite differences, pull towards the regression, bound
# around it, and the error of the summed wire delay aimed at (pessimistic)
STEP = 0.1
RIDGE = 10.0
BOUND = math.log(2.0)
AIM = 0.03

MEAN_LIMIT = 0.10
OPTIMISM_LIMIT = -0.20
BINS_PS = [0.0, 0.05, 0.1, 0.3, 1.0, 3.0, math.inf]


class CannotRun(Exception):
    pass


def flow_setting(name):
    if not (ROOT / "build/platform/config.mk").exists():
        raise CannotRun("build/platform/config.mk is missing, make the platform first")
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
    return digest.hexdigest()


# platform values

def read_rc(path):
    values = {"layers": {}, "vias": {}, "wires": {}}
    number = r"([0-9.eE+-]+)"
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+{number}\s+-capacitance\s+{number}", line)
        if match:
            values["layers"][match[1]] = (float(match[2]), float(match[3]))
            continue
        match = re.match(rf"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+{number}", line)
        if match:
            values["vias"][match[1]] = float(match[2])
            continue
        match = re.match(rf"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+{number}\s+-capacitance\s+{number}", line)
        if match:
            values["wires"][match[1]] = (float(match[2]), float(match[3]))
    missing = [layer for layer in LAYERS if layer not in values["layers"]]
    if missing or set(values["wires"]) != {"signal", "clock"}:
        raise CannotRun(f"{path} lacks values for {' '.join(missing) or 'the wire defaults'}")
    return values


def rc_lines(layers, wires, vias):
    lines = [f"set_layer_rc -layer {layer} -resistance {layers[layer][0]:.5E} -capacitance {layers[layer][1]:.5E}"
             for layer in LAYERS]
    lines += [f"set_wire_rc -{kind} -resistance {wires[kind][0]:.5E} -capacitance {wires[kind][1]:.5E}"
              for kind in ("signal", "clock")]
    lines += [f"set_layer_rc -via {via} -resistance {value:.5E}" for via, value in vias.items()]
    return lines


def write_trial(path, kit, layers=None, vias=None):
    path.write_text("\n".join(rc_lines(layers or kit["layers"], kit["wires"],
                                       kit["vias"] if vias is None else vias)) + "\n")
    return path


def with_resistance(layers, point):
    layers = dict(layers)
    for layer, value in zip(FITTED, point):
        layers[layer] = (layers[layer][0] * math.exp(value), layers[layer][1])
    return layers


# tool sessions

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
    return log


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


def read_spef(path):
    if not path.exists():
        raise CannotRun(f"{path} was not written")
    try:
        return parse_spef(path)
    except (ValueError, IndexError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is unreadable: {error!r}")


def parse_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    scale_c = scale_r = None
    net = section = None
    with open(path) as stream:
        for line in stream:
            if section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            if line.startswith("*C_UNIT"):
                _, size, unit = line.split()
                scale_c = float(size) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, size, unit = line.split()
                scale_r = float(size) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, capacitance = line.split()
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(capacitance) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CONN", "*CAP")):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and net:
                fields = line.split()
                nets[net][1] += float(fields[3]) * scale_r
    if scale_c is None or scale_r is None or not nets:
        raise CannotRun(f"{path} is no SPEF with units and nets")
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        if "net" not in header or "total_wl" not in header:
            raise CannotRun(f"{path} has no wire length header")
        for line in stream:
            fields = dict(zip(header, line.split()))
            if "#vias" in fields:
                lengths[fields["net"]] = (float(fields["total_wl"]), float(fields["#vias"]))
    if not lengths:
        raise CannotRun(f"{path} lists no nets")
    return lengths


# fitting

def regression(features, target, names, what):
    solution, *_ = np.linalg.lstsq(features, target, rcond=None)
    if np.any(solution <= 0):
        bad = [name for name, value in zip(names, solution) if value <= 0]
        raise CannotRun(f"the {what} regression gave no positive value for {' '.join(bad)}")
    return solution


def step_towards(error_log, jacobian, extracted, point, prior, aim):
    weight = np.sqrt(extracted / extracted.mean())[:, None]
    matrix = np.vstack([weight * jacobian, math.sqrt(RIDGE) * np.eye(len(point))])

    def solve(offset):
        target = np.concatenate([weight[:, 0] * (offset - error_log), math.sqrt(RIDGE) * (prior - point)])
        change, *_ = np.linalg.lstsq(matrix, target, rcond=None)
        change = np.clip(point + change, prior - BOUND, prior + BOUND) - point
        estimate = extracted * np.exp(error_log + jacobian @ change)
        return change, estimate.sum() / extracted.sum() - 1

    low, high = -1.0, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if solve(middle)[1] < aim:
            low = middle
        else:
            high = middle
    return solve((low + high) / 2)[0]


def summary(estimate, extracted):
    error = estimate / extracted - 1
    return {
        "mean": float(np.mean(error)),
        "mean_abs": float(np.mean(np.abs(error))),
        "worst_optimistic": float(np.min(error)),
        "worst_pessimistic": float(np.max(error)),
        "over_limit": int(np.sum(error < OPTIMISM_LIMIT)),
        "sum": float(np.sum(estimate) / np.sum(extracted) - 1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/sbb", help="stage folders of one run")
    parser.add_argument("--run", required=True, help="name of the run, for the table's comment")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--nets", type=int, default=1000)
    parser.add_argument("--iterations", type=int, default=3)
    parser.add_argument("--table", type=Path, default=ROOT / "flow/layer_rc.tcl")
    parser.add_argument("--record", type=Path, default=ROOT / "runs/layer_rc_fit.csv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.openroad = os.environ.get("OPENROAD_EXE", "openroad")

    try:
        return fit(args)
    except CannotRun as error:
        print(f"fit_layer_rc: cannot run: {error}", file=sys.stderr)
        return 2


def fit(args):
    global_db = args.build / "route" / STAGE_DIR / "5_1_grt.odb"
    global_sdc = args.build / "route" / STAGE_DIR / "5_1_grt.sdc"
    routed_db = args.build / "route/sbb.odb"
    routed_sdc = args.build / "route/sbb.sdc"
    reference_spef = args.build / "eco/routed.spef"
    kit_rc = args.kit / "setRC.tcl"
    for path in (global_db, global_sdc, routed_db, routed_sdc, reference_spef, kit_rc):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    if args.nets < 1:
        raise CannotRun("no nets asked for")
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in [*args.work.glob("*.csv"), *args.work.glob("*.spef")]:
        stale.unlink()
    trials = args.work / "trials"
    trials.mkdir(exist_ok=True)
    kit = read_rc(kit_rc)
    libs = flow_setting("SLOW_LIB_FILES")
    nets_file = args.work / "nets.csv"
    common = {"LAYER_RC_LIBS": libs, "LAYER_RC_NETS": nets_file, "LAYER_RC_OUT": args.work}
    on_global = {**common, "LAYER_RC_DB": global_db, "LAYER_RC_SDC": global_sdc}

    # selection, and each layer's share of the estimate
    units = []
    for layer in LAYERS:
        layers = {other: (0.0, 0.0) for other in LAYERS}
        layers[layer] = (1e-3, 1.0)
        units.append(write_trial(trials / f"unit_{layer}.tcl", kit, layers, {via: 0.0 for via in kit["vias"]}))
    vias = write_trial(trials / "vias.tcl", kit, {layer: (0.0, 0.0) for layer in LAYERS})
    session(args, "select", {**on_global, "LAYER_RC_SELECT": args.nets, "LAYER_RC_START": kit_rc,
                             "LAYER_RC_TRIALS": " ".join(map(str, units + [vias])),
                             "LAYER_RC_SPEF": " ".join(path.stem for path in units + [vias])})
    print(f"fit_layer_rc: nets of the worst paths chosen at global route, see {args.work / 'select.log'}")

    # the routed layout as OpenRCX extracts it
    session(args, "extract", {**common, "LAYER_RC_DB": routed_db, "LAYER_RC_SDC": routed_sdc,
                              "LAYER_RC_REFERENCE": reference_spef})
    print("fit_layer_rc: routed layout read with its OpenRCX extraction")

    with open(nets_file) as stream:
        rows = list(csv.DictReader(stream))
    signal = [row["net"] for row in rows if row["kind"] == "signal"]
    clock = [row["net"] for row in rows if row["kind"] == "clock"]
    if len(signal) != args.nets:
        raise CannotRun(f"{len(signal)} nets found on the worst paths, {args.nets} asked for")
    names = signal + clock
    extracted = read_delays(args.work / "reference.csv", names)
    if np.any(extracted[:len(signal)] <= 0):
        raise CannotRun("extraction gives some chosen nets no wire delay")

    # regression over every routed signal net, on the estimate's own length by layer
    spef = {path.stem: read_spef(args.work / f"{path.stem}.spef") for path in units + [vias]}
    routed = read_spef(reference_spef)
    clocks = set(clock)
    everyone = [net for net in routed if net not in clocks and all(net in spef[path.stem] for path in units)]
    length = np.array([[spef[f"unit_{layer}"][net][0] for layer in FITTED] for net in everyone])
    resistance_length = np.array([[spef[f"unit_{layer}"][net][1] for layer in FITTED] for net in everyone])
    via_resistance = np.array([spef["vias"][net][1] for net in everyone])
    capacitance = np.array([routed[net][0] for net in everyone])
    resistance = np.array([routed[net][1] for net in everyone])
    used = length.sum(axis=1) > 0
    if used.sum() < 10 * len(FITTED):
        raise CannotRun(f"only {used.sum()} nets have global routes to regress on")
    per_um_c = regression(length[used], capacitance[used], FITTED, "capacitance")
    per_um_r = regression(resistance_length[used], resistance[used] - via_resistance[used], FITTED, "resistance")
    regressed = {**kit["layers"], **dict(zip(FITTED, zip(per_um_r / 1e3, per_um_c)))}
    print(f"fit_layer_rc: regression over {used.sum()} nets")

    # Clock wires, per routed length with their vias: the placement estimate
    # that reads these values counts no vias.
    lengths = read_lengths(args.work / "routed_lengths.txt")
    clock_nets = [net for net in clock if net in lengths and net in routed]
    clock_length = sum(lengths[net][0] for net in clock_nets)
    if clock_length <= 0:
        raise CannotRun("no routed clock nets")
    clock_r = sum(routed[net][1] for net in clock_nets) / clock_length
    clock_c = sum(routed[net][0] for net in clock_nets) / clock_length

    # Gauss-Newton steps on the wire delays of the chosen nets
    prior = np.zeros(len(FITTED))
    point = prior.copy()
    aimed = extracted[:len(signal)]
    for iteration in range(args.iterations):
        paths = [write_trial(trials / f"step{iteration}_base.tcl", kit, with_resistance(regressed, point))]
        for index, layer in enumerate(FITTED):
            moved = point.copy()
            moved[index] += STEP
            paths.append(write_trial(trials / f"step{iteration}_{layer}.tcl", kit, with_resistance(regressed, moved)))
        session(args, f"step{iteration}", {**on_global, "LAYER_RC_TRIALS": " ".join(map(str, paths))})
        base = read_delays(args.work / f"{paths[0].stem}.csv", signal)
        if np.any(base <= 0):
            raise CannotRun("the estimate gives some chosen nets no wire delay")
        error_log = np.log(base / aimed)
        jacobian = np.column_stack([(np.log(read_delays(args.work / f"{path.stem}.csv", signal)) - np.log(base)) / STEP
                                    for path in paths[1:]])
        point = point + step_towards(error_log, jacobian, aimed, point, prior, AIM)
        print(f"fit_layer_rc: step {iteration}: summed wire delay {base.sum() / aimed.sum() - 1:+.3f}, "
              f"mean error {np.mean(base / aimed - 1):+.3f} before it")

    # before and after
    fitted_layers = with_resistance(regressed, point)
    fitted_wires = {"signal": kit["wires"]["signal"], "clock": (clock_r / 1e3, clock_c)}
    final = [write_trial(trials / "platform.tcl", kit),
             trials / "fitted.tcl"]
    final[1].write_text("\n".join(rc_lines(fitted_layers, fitted_wires, kit["vias"])) + "\n")
    session(args, "compare", {**on_global, "LAYER_RC_TRIALS": " ".join(map(str, final)),
                              "LAYER_RC_SPEF": "platform fitted"})
    before = read_delays(args.work / "platform.csv", names)
    after = read_delays(args.work / "fitted.csv", names)
    loads = {}
    for label in ("platform", "fitted"):
        estimated = read_spef(args.work / f"{label}.spef")
        loads[label] = np.array([estimated[net][0] if net in estimated else math.nan for net in names])
    loads["extracted"] = np.array([routed[net][0] if net in routed else math.nan for net in names])

    results = {}
    for kind, part in (("signal", slice(0, len(signal))), ("clock", slice(len(signal), len(names)))):
        for label, estimate in (("platform", before), ("fitted", after)):
            results[kind, label] = summary(estimate[part], extracted[part])

    # table, record and summary
    stamp = (f"{args.run}; {global_db.name} {sha(global_db)[:12]}, {routed_db.name} {sha(routed_db)[:12]}, "
             f"OpenRCX {reference_spef.name} {sha(reference_spef)[:12]}")
    table = [f"# generated by scripts/fit_layer_rc.py from {stamp}",
             "# M1 carries no wire in the estimates and keeps the kit's values"]
    table += [line for line in rc_lines(fitted_layers, fitted_wires, {}) if "-signal" not in line]
    args.table.write_text("\n".join(table) + "\n")

    slack = {row["net"]: row["slack_ps"] for row in rows}
    with open(args.record, "w", newline="") as stream:
        stream.write(f"# generated by scripts/fit_layer_rc.py from {stamp}\n")
        writer = csv.writer(stream)
        writer.writerow(["net", "kind", "path_slack_ps", "extracted_ps", "platform_ps", "fitted_ps",
                         "platform_error", "fitted_error", "extracted_ff", "platform_ff", "fitted_ff"])
        for index, net in enumerate(names):
            writer.writerow([net, "signal" if index < len(signal) else "clock", slack[net],
                             f"{extracted[index]:.4f}", f"{before[index]:.4f}", f"{after[index]:.4f}",
                             f"{before[index] / extracted[index] - 1:+.4f}" if extracted[index] > 0 else "",
                             f"{after[index] / extracted[index] - 1:+.4f}" if extracted[index] > 0 else "",
                             *[f"{loads[label][index]:.4f}" for label in ("extracted", "platform", "fitted")]])

    lines = [f"run: {stamp}",
             f"nets: {len(signal)} on the worst paths, {len(clock)} clock nets",
             "layer  kit R  kit C  regressed R  regressed C  fitted R  fitted C  (ohm/um, fF/um)"]
    for layer in LAYERS:
        regressed_values = regressed[layer]
        lines.append(f"{layer}  {kit['layers'][layer][0] * 1e3:.2f}  {kit['layers'][layer][1]:.4f}  "
                     f"{regressed_values[0] * 1e3:.2f}  {regressed_values[1]:.4f}  "
                     f"{fitted_layers[layer][0] * 1e3:.2f}  {fitted_layers[layer][1]:.4f}")
    lines.append(f"clock  {kit['wires']['clock'][0] * 1e3:.2f}  {kit['wires']['clock'][1]:.4f}  "
                 f"{clock_r:.2f}  {clock_c:.4f}  over {clock_length:.0f} um of routed clock wire")
    for (kind, label), figures in results.items():
        lines.append(f"{kind} {label}: mean {figures['mean']:+.3f}, mean absolute {figures['mean_abs']:.3f}, "
                     f"worst optimistic {figures['worst_optimistic']:+.3f}, worst pessimistic "
                     f"{figures['worst_pessimistic']:+.3f}, {figures['over_limit']} beyond {OPTIMISM_LIMIT:+.0%}, "
                     f"sum {figures['sum']:+.3f}")
    part = slice(0, len(signal))
    for label in ("platform", "fitted"):
        error = loads[label][part] / loads["extracted"][part] - 1
        error = error[np.isfinite(error)]
        lines.append(f"signal {label} wire capacitance: mean {error.mean():+.3f}, worst optimistic {error.min():+.3f}, "
                     f"sum {np.nansum(loads[label][part]) / np.nansum(loads['extracted'][part]) - 1:+.3f}")
    for low, high in zip(BINS_PS, BINS_PS[1:]):
        inside = (extracted[part] >= low) & (extracted[part] < high)
        if not inside.any():
            continue
        row = f"bin {low}-{high} ps: {inside.sum()} nets"
        for label, estimate in (("platform", before), ("fitted", after)):
            error = estimate[part][inside] / extracted[part][inside] - 1
            shortfall = (estimate[part][inside] - extracted[part][inside]).min() * 1e3
            row += (f"; {label} mean {error.mean():+.3f} worst {error.min():+.3f} "
                    f"({shortfall:.1f} fs) beyond {int((error < OPTIMISM_LIMIT).sum())}")
        lines.append(row)
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    fitted = results["signal", "fitted"]
    met = abs(fitted["mean"]) <= MEAN_LIMIT and fitted["worst_optimistic"] >= OPTIMISM_LIMIT
    print(f"fit_layer_rc: {'met' if met else 'NOT MET'}: mean error {fitted['mean']:+.1%} (limit {MEAN_LIMIT:.0%}), "
          f"summed wire delay {fitted['sum']:+.1%}, worst optimistic {fitted['worst_optimistic']:+.1%} "
          f"(limit {OPTIMISM_LIMIT:+.0%})")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
