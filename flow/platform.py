#!/usr/bin/env python3
"""Make the layout flow's run-time platform from the installed ASAP7 kit.

The copy differs from the kit only where it restricts it: the project's
don't-use list holds every pattern of the kit's and adds to them (the script
stops if one is missing), the clock tree takes the project's clock buffers,
and signal routing stops at M7 so that M8 and M9 carry only the supply mesh. Layer and clock wire values for the estimates
come from the fitted table beside this script.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path

KIT_DONT_USE = (
    "export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7*\n"
    "export DONT_USE_CELLS          += SDF* ICG*\n"
)

PROJECT_CELLS = """\
# project cell lists
include $(PLATFORM_DIR)/cells.mk
export ASAP7_USE_VT DONT_USE_CELLS SLVT_MAX_PERCENT
export SCAN_FLOP_PAIRS CLOCK_GATE_CELL CLOCK_BUFFERS
export CTS_BUF_LIST = $(CLOCK_BUFFERS)
"""

KIT_LAYERS = (
    "export MIN_ROUTING_LAYER       ?= M2\n"
    "export MIN_CLK_ROUTING_LAYER   ?= M4\n"
    "export MAX_ROUTING_LAYER       ?= M7\n"
)

PROJECT_LAYERS = """\
# signals and clocks on M1 to M7, M8 and M9 kept for the supply mesh
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
export SUPPLY_MESH_LAYERS      = M8 M9
"""


LAYER_RC = Path(__file__).resolve().parent / "layer_rc.tcl"


def fitted_rc(kit_rc, table):
    lines = [line for line in kit_rc.splitlines() if not line.startswith("#")]
    for entry in table.splitlines():
        match = re.match(r"(set_layer_rc -layer \S+|set_wire_rc -clock|set_wire_rc -signal) ", entry)
        if not match:
            continue
        found = [index for index, line in enumerate(lines) if line.startswith(match[1] + " ")]
        if len(found) != 1:
            sys.exit(f"platform: the kit's setRC.tcl has {len(found)} lines for {match[1]}, not one")
        lines[found[0]] = entry
    return f"# layer and clock wire values from {LAYER_RC.name}\n" + "\n".join(lines) + "\n"


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"platform: the kit's config.mk no longer has its {name} lines as expected")
    return text.replace(old, new)


def make_words(text, name):
    """The words of one variable of a make file, continuation lines joined."""
    joined = re.sub(r"\\\n", " ", text)
    found = re.findall(rf"^(?:export\s+)?{name}\s*\+?=(.*)$", joined, re.MULTILINE)
    return [word for line in found for word in line.split()]


def check_restricts(cells):
    """Stop unless the project's don't-use list keeps each of the kit's patterns."""
    kit = make_words(KIT_DONT_USE, "DONT_USE_CELLS")
    project = make_words(cells, "DONT_USE_CELLS")
    missing = [pattern for pattern in kit if pattern not in project]
    if missing:
        sys.exit(f"platform: the project's don't-use list leaves out the kit's {' '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="installed platform folder")
    parser.add_argument("--cells", required=True, type=Path, help="project cell lists (make)")
    parser.add_argument("--out", required=True, type=Path, help="platform folder to write")
    args = parser.parse_args()

    check_restricts(args.cells.read_text())
    config = (args.kit / "config.mk").read_text()
    config = replace_once(config, KIT_DONT_USE, PROJECT_CELLS, "don't-use")
    config = replace_once(config, KIT_LAYERS, PROJECT_LAYERS, "routing layer")

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.kit, args.out, symlinks=True)
    shutil.copyfile(args.cells, args.out / "cells.mk")
    (args.out / "config.mk").write_text(config)
    rc = fitted_rc((args.kit / "setRC.tcl").read_text(), LAYER_RC.read_text())
    (args.out / "setRC.tcl").write_text(rc)
    print(f"platform: {args.out} from {args.kit}")


if __name__ == "__main__":
    main()
