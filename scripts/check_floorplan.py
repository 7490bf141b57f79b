#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exits 0 only when every check ran and passed, or failed under a row of the
pending list (signoff/pending) that names it: such a check prints OPEN with
the row's name. A row of the list for a check of this outline that passes
fails, since it must be removed. A missing file, a section of the DEF that
is absent or cannot be read, or any other fault exits 1.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# DEF orientation names
PIN_EDGE_FLIPPED = {"N": False, "FS": False, "FN": True, "S": True}
ALLOWED_ORIENTATIONS = set(PIN_EDGE_FLIPPED)
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")

# S1 registers are searched for through at most this many cells of logic
LOGIC_DEPTH = 12


class Fault(Exception):
    pass


def read_make_variables(path):
    """Plain assignments of a make file, continuations joined, unexpanded."""
    text = Path(path).read_text().replace("\\\n", " ")
    variables = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$", line)
        if match:
            variables[match.group(1)] = " ".join(match.group(2).split())
    return variables


def setting(variables, name, default=None):
    if name not in variables:
        if default is not None:
            return default
        raise Fault(f"setting {name} is missing")
    value = variables[name]
    value = value.replace("$(PROJECT_DIR)", str(ROOT)).replace("$(FLOW_DIR)", str(ROOT / "flow"))
    value = re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)",
                   lambda match: setting(variables, match.group(1)) if match.group(1) in variables
                   else match.group(0), value)
    if "$(" in value:
        raise Fault(f"setting {name} = {value} cannot be read without make")
    return value


def read_lef(paths):
    """Size, class and pin positions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if properties:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": defaultdict(list), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Fault(f"LEF macro {name} has no SIZE")
    return masters


def statements(text):
    """DEF statements as token lists: each ends at ';', and END lines stand alone."""
    tokens = iter(text.split())
    current = []
    for token in tokens:
        if token == "END" and not current:
            yield ["END", next(tokens, "")]
        elif token == ";":
            yield current
            current = []
        elif token.endswith(";") and not token.startswith("("):
            current.append(token[:-1])
            yield current
            current = []
        else:
            current.append(token)


def points(tokens):
    values = []
    for index, token in enumerate(tokens):
        if token == "(":
            values.append((tokens[index + 1], tokens[index + 2]))
    return values


def read_def(path):
    design = {
        "units": None, "die": None, "rows": [], "components": {}, "pins": {},
        "supply_layers": defaultdict(set), "nets": {},
    }
    section = None
    seen = set()
    for words in statements(Path(path).read_text()):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head
                seen.add(head)
            elif head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                corners = points(words)
                if len(corners) != 2:
                    raise Fault("the die is not a rectangle")
                design["die"] = [int(v) for corner in corners for v in corner]
            elif head == "ROW":
                design["rows"].append({
                    "site": words[2], "x": int(words[3]), "y": int(words[4]),
                    "count": int(words[7]), "step": int(words[11]),
                })
            continue
        if head == "END":
            section = None
            continue
        if head != "-":
            raise Fault(f"{section}: cannot read '{' '.join(words[:6])}'")
        if section == "BLOCKAGES":
            continue
        if section == "COMPONENTS":
            component = {"name": words[1], "master": words[2], "status": None,
                         "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    component["status"] = word
                    if word != "UNPLACED":
                        component["x"] = int(words[index + 2])
                        component["y"] = int(words[index + 3])
                        component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = [int(v) for v in words[index + 1:index + 5]]
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"name": words[1], "use": "SIGNAL", "layer": None, "layers": set(), "x": None, "y": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    if pin["layer"] is None:
                        pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
            design["pins"][words[1]] = pin
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["supply_layers"][words[1]].add(words[index + 1])
        elif section == "NETS":
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = members
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in seen:
            raise Fault(f"the DEF has no {name} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Fault("the DEF has no UNITS, DIEAREA or ROW")
    return design


def read_netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    if not masters:
        raise Fault(f"no instances found in {path}")
    return masters


class Report:
    def __init__(self, outline, pending):
        self.failures = 0
        self.open = 0
        self.outline = outline
        self.pending = pending
        self.failed = {}

    def key(self, name):
        """The pending list's name for a check: its words, and the outline but the standard."""
        base = re.sub(r"\W+", "_", name.strip()).strip("_")
        return base if self.outline == "standard" else f"{base}_{self.outline}"

    def check(self, name, passed, detail):
        key = self.key(name)
        listed = key in self.pending
        self.failed[key] = self.failed.get(key, False) or not passed
        if not passed and listed:
            print(f"OPEN  {name}: {detail} (signoff/pending: {key})")
            self.open += 1
        else:
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
            if not passed:
                self.failures += 1

    def stale(self):
        """Rows of the list for a check of this outline that passed."""
        return sorted(key for key, failed in self.failed.items() if key in self.pending and not failed)


def read_pending(path):
    """Names of the rows of the pending list; none when the file is absent."""
    if not path.exists():
        return set()
    names = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    return names


def check_outline(report, design, masters, flow, netlist):
    unit = design["units"]
    x0 = min(row["x"] for row in design["rows"])
    y0 = min(row["y"] for row in design["rows"])
    x1 = max(row["x"] + row["count"] * row["step"] for row in design["rows"])
    y1 = max(row["y"] for row in design["rows"]) + row_height(design)
    core_width = (x1 - x0) / unit
    core_height = (y1 - y0) / unit
    core_area = core_width * core_height

    cell_area = 0.0
    macro_area = 0.0
    for master in read_netlist_masters(netlist):
        if master not in masters:
            raise Fault(f"{netlist}: no LEF for {master}")
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    target = float(setting(flow, "OUTLINE_UTILIZATION"))

    width_share, height_share = (float(v) for v in setting(flow, "OUTLINE_ASPECT").split())
    aspect = core_width / core_height
    wanted = width_share / height_share
    frozen = setting(flow, "OUTLINE_CORE").split()
    if frozen:
        outline_width, outline_height = (float(v) for v in frozen)
        source = "the frozen"
    else:
        # before the freeze, the floorplan script's formula on this netlist
        site_width = min(row["step"] for row in design["rows"]) / unit
        site_height = row_height(design) / unit
        wanted_area = (cell_area + macro_area) / (target / 100)
        outline_width = round(math.sqrt(wanted_area * wanted) / site_width) * site_width
        outline_height = round(wanted_area / outline_width / site_height) * site_height
        source = f"the netlist's at {target:.0f}%,"
    report.check("outline", abs(aspect / wanted - 1) <= 0.01
                 and abs(core_width - outline_width) < 1e-3 and abs(core_height - outline_height) < 1e-3,
                 f"core {core_width:.3f} x {core_height:.3f} um against {source} {outline_width:.3f} x "
                 f"{outline_height:.3f}, aspect {aspect:.4f} against {wanted:.4f} "
                 f"({100 * (aspect / wanted - 1):+.2f}%)")
    die = design["die"]
    die_width = (die[2] - die[0]) / unit
    die_height = (die[3] - die[1]) / unit
    die_limit = setting(flow, "OUTLINE_DIE_AREA_MAX", "")
    if die_limit:
        report.check("die area", die_width * die_height <= float(die_limit),
                     f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.1f} um2, "
                     f"at most {float(die_limit):,.0f}")
    else:
        print(f"      die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.1f} um2, "
              "no limit before the outline is fixed")

    start = 100 * (cell_area + macro_area) / core_area
    if frozen:
        # The frozen outline was sized for the freeze's netlist at this
        # utilization, so a later netlist may start below it, never above.
        report.check("starting utilization", start <= target + 1.0,
                     f"{start:.1f}% of the core from the synthesized netlist "
                     f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), at most {target:.0f}% "
                     f"as the outline was sized")
    else:
        report.check("starting utilization", abs(start - target) <= 1.0,
                     f"{start:.1f}% of the core from the synthesized netlist "
                     f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), {target:.0f}% "
                     f"within 1% as the outline is derived")

    placed = 0.0
    cells = 0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        placed += width * height
        if masters[component["master"]]["class"] != "BLOCK":
            cells += 1
    print(f"      placed: {cells} cells, {100 * placed / core_area:.1f}% of the core with macros and taps")
    return x0, y0, x1, y1


def row_height(design):
    rows = sorted({row["y"] for row in design["rows"]})
    steps = {b - a for a, b in zip(rows, rows[1:])}
    if not steps:
        raise Fault("a single row gives no row height")
    return min(steps)


def check_macros(report, design, masters, flow, core):
    unit = design["units"]
    x0, y0, x1, y1 = core
    halo_x = round(float(setting(flow, "MACRO_ROWS_HALO_X")) * unit)
    halo_y = round(float(setting(flow, "MACRO_ROWS_HALO_Y")) * unit)
    channel_min = float(setting(flow, "MACRO_CHANNEL_MIN"))
    site_width = min(row["step"] for row in design["rows"])
    site_height = row_height(design)

    macros = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if component["orient"] in ("N", "S", "FN", "FS"):
            box = (component["x"], component["y"],
                   component["x"] + round(width * unit), component["y"] + round(height * unit))
        else:
            box = (component["x"], component["y"],
                   component["x"] + round(height * unit), component["y"] + round(width * unit))
        signal_x = [(rect[0] + rect[2]) / 2 for pin, rects in master["pins"].items()
                    if pin not in ("VDD", "VSS") for rect in rects]
        pins_west = max(signal_x) < width / 2
        macros.append(dict(component, box=box, pins_west=pins_west))
    if not macros:
        raise Fault("the DEF holds no macros")

    for macro in macros:
        name = macro["name"]
        report.check(f"macro {name} orientation", macro["orient"] in ALLOWED_ORIENTATIONS,
                     f"{macro['orient']} ({macro['status']})")
        box = macro["box"]
        on_grid = (box[0] - x0) % site_width == 0 and (box[1] - y0) % site_height == 0
        inside = box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1
        report.check(f"macro {name} grid", on_grid and inside and macro["status"] == "FIXED",
                     f"at {box[0] / unit:.3f} {box[1] / unit:.3f}, "
                     f"{'inside' if inside else 'outside'} the core, {macro['status']}")
        halo = macro["halo"]
        report.check(f"macro {name} halo",
                     halo is not None and halo[0] >= halo_x and halo[2] >= halo_x
                     and halo[1] >= halo_y and halo[3] >= halo_y,
                     f"{'none' if halo is None else ' '.join(f'{v / unit:.2f}' for v in halo)}")
        for other in macros:
            if other is not macro and box[0] < other["box"][2] and other["box"][0] < box[2] \
                    and box[1] < other["box"][3] and other["box"][1] < box[3]:
                report.check(f"macro {name} overlap", False, f"overlaps {other['name']}")

        # free space in front of the pin edge, up to the next macro or the core
        pins_west = macro["pins_west"] != PIN_EDGE_FLIPPED.get(macro["orient"], False)
        if pins_west:
            edge = box[0]
            facing = [o["box"][2] for o in macros if o["box"][2] <= edge
                      and o["box"][1] < box[3] and box[1] < o["box"][3]]
            gap = edge - max(facing + [x0])
        else:
            edge = box[2]
            facing = [o["box"][0] for o in macros if o["box"][0] >= edge
                      and o["box"][1] < box[3] and box[1] < o["box"][3]]
            gap = min(facing + [x1]) - edge
        report.check(f"macro {name} channel", gap / unit >= channel_min,
                     f"pins face {'west' if pins_west else 'east'}, {gap / unit:.2f} um free")
        macro["facing"] = "west" if pins_west else "east"
    return macros


def banks(macros):
    """Remap, count and owner banks, each in dictionary order of names."""
    kinds = {"remap": [], "count": [], "owner": []}
    for macro in macros:
        name = macro["name"]
        if name.startswith("u_remap_table."):
            kinds["remap"].append(macro)
        elif name.startswith("u_migration.u_counter"):
            kinds["count"].append(macro)
        elif name.startswith("u_migration."):
            kinds["owner"].append(macro)
        else:
            raise Fault(f"macro {name} belongs to no bank kind")
    for kind in kinds.values():
        kind.sort(key=lambda macro: dictionary_key(macro["name"]))
    if [len(kinds[k]) for k in ("remap", "count", "owner")] != [4, 4, 2]:
        raise Fault("expected 4 remap, 4 count and 2 owner banks, found "
                    + ", ".join(f"{len(v)} {k}" for k, v in kinds.items()))
    return kinds


def expected_columns(kinds, masters):
    """Columns west to east as (label, banks top to bottom, pins facing,
    orientations from the bottom up). The 4 GB floorplan stacks two remap
    banks in a count bank's height; where remap and count banks are equally
    tall, the macros stand two high in five columns, each remap replica facing
    its port's region and each upper bank mirrored about the x axis."""
    remap, count, owner = kinds["remap"], kinds["count"], kinds["owner"]
    remap_height = masters[remap[0]["master"]]["size"][1]
    count_height = masters[count[0]["master"]]["size"][1]
    if 2 * remap_height <= count_height:
        return [
            ("count bank 0", count[0:1], "east", ["FN"]),
            ("count bank 1", count[1:2], "west", ["N"]),
            ("remap replica A", remap[0:2], "east", ["FN", "FN"]),
            ("remap replica B", remap[2:4], "west", ["N", "N"]),
            ("count bank 2", count[2:3], "east", ["FN"]),
            ("count bank 3", count[3:4], "west", ["N"]),
            ("owner", owner, "east", ["FN", "FN"]),
        ]
    return [
        ("remap replica A", remap[0:2], "west", ["N", "FS"]),
        ("port 0 count", count[0:2], "west", ["N", "FS"]),
        ("owner", owner, "west", ["N", "FS"]),
        ("port 1 count", count[2:4], "east", ["FN", "S"]),
        ("remap replica B", remap[2:4], "east", ["FN", "S"]),
    ]


def check_columns(report, design, macros, masters):
    """Macro columns west to east, banks top to bottom, pin edges and
    orientations as the floorplan places them."""
    unit = design["units"]
    kinds = banks(macros)
    wanted = expected_columns(kinds, masters)
    placed = defaultdict(list)
    for macro in macros:
        placed[macro["box"][0]].append(macro)
    columns = [sorted(placed[x], key=lambda macro: -macro["box"][1]) for x in sorted(placed)]
    faults = []
    if len(columns) != len(wanted):
        faults.append(f"{len(columns)} columns, {len(wanted)} expected")
    for column, (label, names, facing, orients) in zip(columns, wanted):
        if [m["name"] for m in column] != [m["name"] for m in names]:
            faults.append(f"{label}: {', '.join(m['name'] for m in column)} in place of "
                          f"{', '.join(m['name'] for m in names)}")
            continue
        if any(m["facing"] != facing for m in column):
            faults.append(f"{label}: pins face {column[0]['facing']}, not {facing}")
        from_bottom = [m["orient"] for m in reversed(column)]
        if from_bottom != orients:
            faults.append(f"{label}: orientations {' '.join(from_bottom)} from the bottom, "
                          f"not {' '.join(orients)}")
    # facing columns share a channel
    for west, east in zip(columns, columns[1:]):
        if west[0]["facing"] == "east" and east[0]["facing"] == "west":
            gap = (east[0]["box"][0] - west[0]["box"][2]) / unit
            print(f"      channel {west[0]['name']} | {east[0]['name']}: {gap:.2f} um")
    for fault in faults[:10]:
        print(f"      {fault}")
    report.check("macro columns", not faults,
                 f"{len(columns)} columns, " + ", ".join(
                     f"{label} ({len(names)}, pins {facing})" for label, names, facing, _ in wanted))
    return kinds, len(wanted) > 5


def pin_place(macro, master, pin, unit):
    """Centre of a macro pin's first shape in the placed DEF, in DEF units."""
    width, height = master["size"]
    rect = master["pins"][pin][0]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if macro["orient"] in ("FN", "S"):
        x = width - x
    if macro["orient"] in ("FS", "S"):
        y = height - y
    return macro["box"][0] + x * unit, macro["box"][1] + y * unit


def check_remap_reach(report, design, masters, kinds, reach, held):
    """Each remap bank's address pins lie within REMAP_S1_REACH um
    (Manhattan) of the S1 registers of its port that drive them through
    logic."""
    unit = design["units"]
    components = design["components"]
    net_of = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst in components and pin in masters[components[inst]["master"]]["outputs"]:
                drivers[net] = (inst, pin)
    inputs = defaultdict(list)
    for (inst, pin), net in net_of.items():
        if inst in components and pin not in masters[components[inst]["master"]]["outputs"]:
            inputs[inst].append(net)

    def registers_behind(net):
        found = set()
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, depth = todo.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            inst, _ = drivers[current]
            master = components[inst]["master"]
            if SEQUENTIAL.match(master) or masters[master]["class"] == "BLOCK":
                found.add(inst)
            elif depth < LOGIC_DEPTH:
                todo.extend((upstream, depth + 1) for upstream in inputs[inst])
        return found

    def centre(inst):
        component = components[inst]
        width, height = masters[component["master"]]["size"]
        return component["x"] + width * unit / 2, component["y"] + height * unit / 2

    worst = []
    faults = []
    for index, macro in enumerate(kinds["remap"]):
        port = index // 2
        master = masters[macro["master"]]
        prefix = f"u_port{port}.s1_"
        far = None
        for pin in sorted(master["pins"], key=dictionary_key):
            if not pin.startswith("addr_in"):
                continue
            net = net_of.get((macro["name"], pin))
            if net is None:
                faults.append(f"{macro['name']}/{pin} is not connected")
                continue
            place = pin_place(macro, master, pin, unit)
            for register in registers_behind(net):
                if not register.startswith(prefix):
                    continue
                x, y = centre(register)
                distance = (abs(x - place[0]) + abs(y - place[1])) / unit
                if far is None or distance > far[0]:
                    far = (distance, register, pin)
        if far is None:
            faults.append(f"{macro['name']}: no {prefix}* register drives its address")
            continue
        worst.append((macro["name"], port, *far))
        if far[0] > reach:
            faults.append(f"{macro['name']}/{far[2]} is {far[0]:.1f} um from {far[1]}")
    for name, port, distance, register, pin in worst:
        print(f"      {name} (port {port}): farthest S1 register {register} at {distance:.1f} um from {pin}")
    summary = ", ".join(f"port {port} {name.split('.')[1]} {distance:.1f} um" for name, port, distance, *_ in worst)
    if not held:
        # The 4 GB floorplans stack two unmirrored remap banks, whose address
        # pins stand 42 um apart, so the distance is reported and not held.
        print(f"      remap pins to S1, not held in this floorplan: {summary}")
        return
    for fault in faults[:10]:
        print(f"      {fault}")
    report.check("remap pins to S1", not faults and len(worst) == len(kinds["remap"]),
                 f"{summary}, at most {reach:.0f} um")


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def expected_edge(name, die):
    middle = (die[0] + die[2]) / 2
    if re.match(r"^fab_(req|rsp|cpl)0_", name):
        return "north", lambda pin: pin["x"] <= middle, "west half"
    if re.match(r"^fab_(req|rsp|cpl)1_", name):
        return "north", lambda pin: pin["x"] >= middle, "east half"
    if re.match(r"^occ_level\[(\d+)\]$", name):
        return "south", lambda pin: True, ""
    if re.match(r"^(seam|cpy)_", name):
        return "east", lambda pin: True, ""
    if re.match(r"^(axi_|scan_|clk$|clk_axi_en$|rst_n$|rst_axi_n$|irq$)", name):
        return "west", lambda pin: True, ""
    return None, None, None


def dictionary_key(name):
    """Sort key of Tcl's lsort -dictionary: digit runs compare as numbers."""
    return [(0, int(run), "") if run.isdigit() else (1, 0, run.lower())
            for run in re.findall(r"\d+|\D+", name)]


def west_key(name, names, chains, middle):
    """Place of a west pin as a share of the edge: scan ports by chain, the
    pins of PIN_WEST_MIDDLE at the middle, the rest by dictionary rank."""
    if name in middle:
        return 0.5
    match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
    if match:
        return (int(match.group(2)) + (0.25 if match.group(1) == "in" else 0.75)) / chains
    ranked = sorted((n for n in names if not re.match(r"^scan_(in|out)\[", n) and n not in middle),
                    key=dictionary_key)
    return (ranked.index(name) + 0.5) / len(ranked)


def check_pin_order(report, design, flow):
    """Pins in dictionary order of their names on each part of an edge, west
    to east and south to north, the scan ports of chain k at the k-th share
    of the west edge; and PIN_SPACING apart on one layer."""
    die = design["die"]
    unit = design["units"]
    spacing = float(setting(flow, "PIN_SPACING"))
    chains = int(setting(flow, "SCAN_CHAINS"))
    middle = setting(flow, "PIN_WEST_MIDDLE", "").split()
    parts = defaultdict(list)
    layers = defaultdict(list)
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        edge, part, where = expected_edge(pin["name"], die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        parts[(edge, where)].append((along, pin["name"]))
        layers[(pin_edge(pin, die), pin["layer"])].append(along)
    disorder = []
    for (edge, where), pins in sorted(parts.items()):
        placed = [name for _, name in sorted(pins)]
        if edge == "west":
            wanted = sorted(placed, key=lambda name: (west_key(name, placed, chains, middle), dictionary_key(name)))
        else:
            wanted = sorted(placed, key=dictionary_key)
        if placed != wanted:
            first = next(index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b)
            disorder.append(f"{edge} edge {where}".rstrip() + f": {placed[first]} in place of {wanted[first]}")
    for line in disorder[:10]:
        print(f"      {line}")
    report.check("pin order", not disorder and bool(parts),
                 f"{len(parts)} edge parts in order" if not disorder
                 else f"{len(disorder)} edge parts out of order")

    west = sorted(along for (edge, _), places in layers.items() if edge == "west" for along in places)
    gaps = sorted(b - a for a, b in zip(west, west[1:]))
    pitch = gaps[len(gaps) // 2] if gaps else 0
    centre = (die[1] + die[3]) / 2
    for name in middle:
        pin = design["pins"].get(name)
        if pin is None or pin["x"] is None:
            report.check(f"{name} position", False, "not placed")
            continue
        offset = pin["y"] - centre
        report.check(f"{name} position", pin_edge(pin, die) == "west" and abs(offset) <= pitch,
                     f"{pin_edge(pin, die)} edge at {pin['y'] / unit:.3f} um, {offset / unit:+.3f} um from "
                     f"its middle, west pins {pitch / unit:.3f} um apart")

    closest = []
    for (edge, layer), places in sorted(layers.items()):
        places.sort()
        gaps = [(b - a) / unit for a, b in zip(places, places[1:])]
        closest.append((min(gaps) if gaps else float("inf"), edge, layer, len(places)))
    report.check("pin spacing", bool(closest) and all(gap >= spacing - 1e-6 for gap, *_ in closest),
                 ", ".join(f"{edge} {layer} {count} pins {gap:.3f} um" for gap, edge, layer, count in closest)
                 + f", at least {spacing:.2f} um on one layer")


def check_pins(report, design, platform):
    die = design["die"]
    low = int(setting(platform, "MIN_ROUTING_LAYER").lstrip("M"))
    high = int(setting(platform, "MAX_ROUTING_LAYER").lstrip("M"))
    wrong = []
    counts = defaultdict(int)
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        edge, part, where = expected_edge(pin["name"], die)
        actual = pin_edge(pin, die)
        counts[actual] += 1
        if edge is None:
            wrong.append(f"{pin['name']} belongs to no edge")
        elif actual != edge or not part(pin):
            wrong.append(f"{pin['name']} on the {actual} edge, not the {edge} edge {where}".rstrip())
        layer = pin["layer"] or ""
        if not re.match(r"^M\d+$", layer) or not 1 <= int(layer[1:]) <= high:
            wrong.append(f"{pin['name']} on layer {layer}")
    for line in wrong[:10]:
        print(f"      {line}")
    report.check("pin sides", not wrong,
                 f"{sum(counts.values())} pins, " + ", ".join(f"{counts[e]} {e}" for e in ("north", "south", "east", "west"))
                 + (f", {len(wrong)} misplaced" if wrong else ""))
    report.check("signal layers", low >= 1 and high == 7, f"routing M{low} to M{high}")


def check_supply(report, design, platform):
    mesh = setting(platform, "SUPPLY_MESH_LAYERS").split()
    supply_pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    for net, layers in sorted(design["supply_layers"].items()):
        report.check(f"supply {net}", all(layer in layers for layer in mesh),
                     f"wires on {' '.join(sorted(layers))}")
    if not design["supply_layers"]:
        report.check("supply", False, "no supply wires")
    report.check("supply pins", bool(supply_pins) and all(p["layers"] == set(mesh) for p in supply_pins),
                 f"{len(supply_pins)} pins on " + ", ".join(f"{p['name']} {' '.join(sorted(p['layers']))}"
                                                          for p in supply_pins))


def check_scan(report, design, flow):
    chains = int(setting(flow, "SCAN_CHAINS"))
    skip = setting(flow, "SCAN_SKIP")
    skip_pattern = re.compile("^" + re.escape(skip).replace(r"\*", ".*") + "$")
    components = design["components"]

    sinks = defaultdict(list)
    drivers = {}
    port_nets = {}
    net_ports = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[pin] = net
                net_ports[net].append(pin)
            else:
                sinks[net].append((inst, pin))
                drivers[(inst, pin)] = net

    def next_scan_input(net):
        """SI pins and scan outputs reached from a net through buffers."""
        found = []
        ports = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in sinks[current]:
                master = components[inst]["master"] if inst in components else ""
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(inst)
                elif BUFFER.match(master) and pin == "A" and (inst, "Y") in drivers:
                    todo.append(drivers[(inst, "Y")])
            ports += net_ports[current]
        return found, ports

    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    stitched = set()
    lengths = []
    faults = []
    for chain in range(chains):
        start = port_nets.get(f"scan_in[{chain}]")
        if start is None:
            faults.append(f"scan_in[{chain}] is not connected")
            continue
        net = start
        last = None
        length = 0
        while True:
            found, ports = next_scan_input(net)
            if f"scan_out[{chain}]" in ports and not found:
                break
            if len(found) != 1:
                faults.append(f"chain {chain} after {last or 'its input'} reaches {len(found)} scan inputs")
                break
            last = found[0]
            if last in stitched:
                faults.append(f"chain {chain} loops at {last}")
                break
            stitched.add(last)
            length += 1
            net = drivers.get((last, "QN"))
            if net is None:
                faults.append(f"{last} drives no net")
                break
        if last and skip_pattern.match(last):
            faults.append(f"chain {chain} ends on synchronizer flop {last}")
        lengths.append(length)
    missing = scan_flops - stitched
    plain = [name for name, c in components.items() if c["master"].startswith("DFF") and not skip_pattern.match(name)]
    for fault in faults[:10]:
        print(f"      {fault}")
    report.check("scan chains", not faults and len(lengths) == chains and not missing,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(stitched)} of {len(scan_flops)} scan flops stitched")
    report.check("scan flops", not plain,
                 f"{len(plain)} plain flops outside the synchronizers"
                 + (f", such as {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (default: the flow's)")
    parser.add_argument("--outline", default="standard", help="outline whose settings apply (flow/outline/NAME.mk)")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending", help="pending list")
    args = parser.parse_args()

    report = Report(args.outline, read_pending(args.pending))
    try:
        flow = read_make_variables(ROOT / "flow" / "config.mk")
        outline = ROOT / "flow" / "outline" / f"{args.outline}.mk"
        if not outline.exists():
            raise Fault(f"no outline {args.outline} in flow/outline")
        flow.update(read_make_variables(outline))
        print(f"      outline {args.outline}")
        platform_dir = Path(setting(flow, "PLATFORM_DIR"))
        platform = read_make_variables(platform_dir / "config.mk")
        netlist = args.netlist or Path(setting(flow, "SYNTH_NETLIST_FILES"))
        lefs = sorted((platform_dir / "lef").glob("*.lef"))
        if not lefs:
            raise Fault(f"no LEF files in {platform_dir / 'lef'}")
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        for component in design["components"].values():
            if component["master"] not in masters:
                raise Fault(f"no LEF for {component['master']}")
            if component["x"] is None:
                raise Fault(f"{component['name']} is not placed")

        core = check_outline(report, design, masters, flow, netlist)
        macros = check_macros(report, design, masters, flow, core)
        kinds, stacked = check_columns(report, design, macros, masters)
        check_remap_reach(report, design, masters, kinds, float(setting(flow, "REMAP_S1_REACH")),
                          held=not stacked)
        check_pins(report, design, platform)
        check_pin_order(report, design, flow)
        check_supply(report, design, platform)
        check_scan(report, design, flow)
    except (Fault, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    for key in report.stale():
        print(f"FAIL  signoff/pending lists {key}, which passes: the row must be removed")
        report.failures += 1
    if report.failures:
        print(f"{report.failures} checks failed")
    elif report.open:
        print(f"floorplan and scan targets met but {report.open} open, listed in signoff/pending")
    else:
        print("floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
