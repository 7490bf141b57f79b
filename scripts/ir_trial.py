#!/usr/bin/env python3
"""Static IR drop of a routed layout with its grid built again by the flow.

The grid script and its hook run again on the routed DEF, with the grid
settings that the environment gives, and each rail is solved with every
instance's power and the feed points of a sign-off run. The voltage tables
go to the output folder under sign-off's names, for ir_columns.py.
"""
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

UNITS = """library (units) {
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
}
"""


def fail(message):
    print(f"ir_trial: cannot run: {message}", file=sys.stderr)
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the run")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--rc", type=Path, required=True, help="the kit's layer and via resistances")
    parser.add_argument("--grid", type=Path, required=True, help="the flow's grid script")
    parser.add_argument("--hook", type=Path, required=True, help="the flow's hook after the grid")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts at the power corner")
    parser.add_argument("--out", type=Path, required=True, help="folder for the inputs and voltage tables")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    instances = args.run / "power" / "instances.tsv"
    for path in [instances, args.config, args.layout, args.rc, args.grid, args.hook, *args.lefs]:
        if not path.is_file():
            return fail(f"{path} is missing")

    config = tomllib.loads(args.config.read_text())
    power = dict(config.get("power", {}))
    if "include" in config:
        included = Path(config["include"])
        if not included.is_file():
            return fail(f"{included}, included by {args.config}, is missing")
        for key, value in tomllib.loads(included.read_text()).get("power", {}).items():
            power.setdefault(key, value)
    sources = power.get("sources", {})
    macro_watts = {name: milliwatts / 1000.0 for name, milliwatts in power.get("macro_mw", {}).items()}

    # DEF names keep the escapes that the power table drops
    names = {}
    text = args.layout.read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) ", components, re.M):
        names[match.group(1).replace("\\", "")] = match.group(1)

    args.out.mkdir(parents=True, exist_ok=True)
    total = 0.0
    with open(instances) as handle, open(args.out / "powers.tcl", "w") as powers:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            return fail(f"cannot read the header of {instances}")
        for row in reader:
            if row["instance"] not in names:
                return fail(f"{row['instance']} of {instances} is not in {args.layout}")
            watts = float(row["total_w"]) + macro_watts.get(row["cell"], 0.0)
            powers.write(f"set_pdnsim_inst_power -inst {{{names[row['instance']]}}} -power {watts:.6e}\n")
            total += watts
    for rail, volts in (("VDD", args.supply), ("VSS", 0.0)):
        if rail not in sources:
            return fail(f"{args.config} gives no {rail} sources")
        (args.out / f"{rail}.loc").write_text(
            "".join(f"{x}, {y}, 0.1, {volts}\n" for _, x, y in sources[rail]))
    (args.out / "units.lib").write_text(UNITS)

    environment = dict(os.environ,
                       IR_TRIAL_DEF=str(args.layout),
                       IR_TRIAL_LEFS=" ".join(str(path) for path in args.lefs),
                       IR_TRIAL_UNITS=str(args.out / "units.lib"),
                       IR_TRIAL_RC=str(args.rc),
                       IR_TRIAL_GRID=str(args.grid),
                       IR_TRIAL_HOOK=str(args.hook),
                       IR_TRIAL_POWERS=str(args.out / "powers.tcl"),
                       IR_TRIAL_OUT=str(args.out),
                       IR_TRIAL_SUPPLY=str(args.supply))
    script = Path(__file__).with_name("ir_trial.tcl")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(script)]
    for rail in ("VDD", "VSS"):
        (args.out / f"{rail}.voltage.csv").unlink(missing_ok=True)
    with open(args.out / "trial.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return fail(f"openroad took more than {args.timeout} s, see {args.out / 'trial.log'}")
    if result.returncode != 0:
        return fail(f"openroad exited with {result.returncode}, see {args.out / 'trial.log'}")

    report = (args.out / "trial.log").read_text()
    print(f"power {total * 1000:.2f} mW from {instances}")
    for match in re.finditer(r"Net\s+: (\S+).*?Worstcase IR drop: (\S+) V", report, re.S):
        print(f"{match.group(1)} worst drop {float(match.group(2)) * 1000:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
