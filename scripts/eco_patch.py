#!/usr/bin/env python3
"""Patch list of a metal-only functional ECO, from the base netlist and the new synthesis.

Registers whose next state differs between the base synthesis and the new
one, or that are new, are found by simulating both netlists on the same
random register and port values. Their fan-in cones are taken from the new
synthesis down to register outputs and ports, mapped by Yosys onto the spare
cells' functions, and each gate is given the nearest free spare of its kind
in the base layout. The result is a Tcl list of connections for the ECO
script, which adds, removes, moves and resizes no cell.
"""
import argparse
import gzip
import math
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Yosys gate, spare master prefix, and the spare's pins in the gate's order
GATES = {
    "$_NOT_": ("INVx", ["A"]),
    "$_NAND_": ("NAND2xp5", ["A", "B"]),
    "$_NOR_": ("NOR2xp33", ["A", "B"]),
    "$_AOI3_": ("AOI21xp5", ["A1", "A2", "B"]),
    "$_OAI3_": ("OAI21xp5", ["A1", "A2", "B"]),
    "$_XOR_": ("XOR2xp5", ["A", "B"]),
}
YOSYS_PINS = {"$_NOT_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"],
              "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"], "$_XOR_": ["A", "B"]}
SPARE_FLOP = "SDFHx1"
LONG_NET_UM = 20.0
BUFFER_REACH_UM = 10.0
HEAVY_FANOUT = 6


class CannotRun(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "ff": None}
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if ff:
                ff_body = block_at(body, ff.end() - 1)
                state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff_body)
                cell["ff"] = (ff.group(1), ff.group(2), state.group(1) if state else "")
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise CannotRun("unbalanced braces in a Liberty file")


def python_expression(function):
    """A Liberty function as a Python expression on WIDTH-bit integers.

    Precedence, highest first: ! and postfix ', then * & or juxtaposition,
    then ^, then + |.
    """
    tokens = re.findall(r"\w+|[!()*+^&|']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(MASK ^ {atom()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CannotRun(f"unbalanced function {function}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = atom()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {atom()})"
        return result

    def differ():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = differ()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {differ()})"
        return result

    expression = either()
    if position != len(tokens):
        raise CannotRun(f"cannot read function {function}")
    return expression


# verilog

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*([^;]+);", text, re.M):
        assigns[clean(left.strip())] = clean(right.strip())
    return ports, instances, assigns


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_key(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.registers = {}
        self.opaque = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise CannotRun(f"{path}: no Liberty cell {master}")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
            if cell["ff"]:
                self.registers[register_key(name)] = name
            elif any(function is None for function in cell["outputs"].values()):
                self.opaque[name] = master
        for left in self.assigns:
            self.driver[left] = ("assign", left)

    def leaf_name(self, net):
        """A register output or input port as a name shared by both netlists."""
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        source = self.driver.get(net)
        if source and source[0] != "assign":
            master = self.instances[source[0]][0]
            if self.library[master]["ff"]:
                return f"reg:{register_key(source[0])}:{source[1]}"
            if self.library[master]["outputs"].get(source[1]) is None:
                return f"cell:{source[0]}:{source[1]}"
        return None


def constant(net):
    match = re.fullmatch(r"1'b([01])", net)
    return None if match is None else int(match.group(1))


def simulate(netlist, seed):
    """Every net's value on WIDTH random patterns of the leaves."""
    values = {}
    compiled = {}

    def leaf_value(leaf):
        generator = random.Random(f"{seed}:{leaf}")
        return generator.getrandbits(WIDTH)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                values[current] = MASK if fixed else 0
                stack.pop()
                continue
            leaf = netlist.leaf_name(current)
            if leaf:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            if source[0] == "assign":
                right = netlist.assigns[current]
                if right not in values and constant(right) is None:
                    stack.append(right)
                    continue
                values[current] = values[right] if constant(right) is None else (MASK if constant(right) else 0)
                stack.pop()
                continue
            name, pin = source
            master, pins = netlist.instances[name]
            missing = [pins[p] for p in netlist.library[master]["inputs"] if p in pins and pins[p] not in values
                       and constant(pins[p]) is None]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for p in netlist.library[master]["inputs"]:
                net_in = pins.get(p)
                if net_in is None:
                    inputs[p] = 0
                elif constant(net_in) is not None:
                    inputs[p] = MASK if constant(net_in) else 0
                else:
                    inputs[p] = values[net_in]
            key = (master, pin)
            if key not in compiled:
                function = netlist.library[master]["outputs"][pin]
                if function is None:
                    raise CannotRun(f"{master}/{pin} has no function")
                compiled[key] = eval(f"lambda v, MASK: ({python_expression(function)}) & MASK")
            values[current] = compiled[key](inputs, MASK)
            stack.pop()
        return values[net]

    return value


def next_state_nets(netlist):
    """The D net of every register, by register key."""
    result = {}
    for key, name in netlist.registers.items():
        master, pins = netlist.instances[name]
        if "D" not in pins:
            raise CannotRun(f"register {name} has no D pin")
        result[key] = pins["D"]
    return result


def changed_registers(base, new, seed):
    base_value = simulate(base, seed)
    new_value = simulate(new, seed)
    base_next = next_state_nets(base)
    new_next = next_state_nets(new)
    changed = []
    for key, net in sorted(new_next.items()):
        if key not in base_next:
            changed.append((key, "new"))
        elif base_value(base_next[key]) != new_value(net):
            changed.append((key, "changed"))
    # inputs of macros and clock gates must not change
    for name, master in sorted(new.opaque.items()):
        if name not in base.opaque:
            changed.append((name, "new macro or clock gate"))
            continue
        new_pins = new.instances[name][1]
        base_pins = base.instances[name][1]
        for pin in new.library[master]["inputs"]:
            if pin in new_pins and pin in base_pins and constant(new_pins[pin]) is None:
                if base_value(base_pins[pin]) != new_value(new_pins[pin]):
                    changed.append((f"{name}/{pin}", "macro or clock gate input"))
    gone = sorted(set(base_next) - set(new_next))
    outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in base.ports:
            if base_value(port) != new_value(port):
                outputs.append(port)
    return changed, gone, outputs, base_value, new_value


# cone of the changed registers in the new synthesis

def cone(new, roots):
    cells = set()
    leaves = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or constant(net) is not None:
            continue
        seen.add(net)
        if new.leaf_name(net):
            leaves.add(net)
            continue
        source = new.driver.get(net)
        if source is None:
            raise CannotRun(f"net {net} of the cone has no driver")
        if source[0] == "assign":
            stack.append(new.assigns[net])
            cells.add(("assign", net))
            continue
        name = source[0]
        cells.add(("cell", name))
        master, pins = new.instances[name]
        for pin in new.library[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return cells, leaves


def write_cone(base, new, changed, forms, path):
    """The patch as a Verilog module on the leaves.

    A new register's next state is its cone of the new synthesis. A changed
    register keeps its base next-state net (input old<k>) and takes the
    difference to the new function from both cones: old | (new & ~old) where
    the new function only adds ones, old & (new | ~old) where it only drops
    them, else old ^ (new ^ old).
    """
    names = {}
    leaves = {}

    def name_of(netlist, tag, net):
        fixed = constant(net)
        if fixed is not None:
            return f"1'b{fixed}"
        leaf = netlist.leaf_name(net)
        if leaf:
            if leaf not in leaves:
                leaves[leaf] = (f"l{len(leaves)}", netlist, net)
            return leaves[leaf][0]
        key = (tag, net)
        if key not in names:
            names[key] = f"{tag}{len(names)}"
        return names[key]

    lines = []

    def emit(netlist, tag, roots):
        cells, _ = cone(netlist, roots)
        for kind, item in sorted(cells):
            if kind == "assign":
                lines.append(f"  assign {name_of(netlist, tag, item)} = {name_of(netlist, tag, netlist.assigns[item])};")
                continue
            master, pins = netlist.instances[item]
            for pin, function in netlist.library[master]["outputs"].items():
                if pin not in pins:
                    continue
                expression = python_expression(function).replace("MASK ^", "~").replace("MASK", "1'b1")
                expression = re.sub(r"v\['(\w+)'\]", lambda m: name_of(netlist, tag, pins[m.group(1)])
                                    if m.group(1) in pins else "1'b0", expression)
                lines.append(f"  assign {name_of(netlist, tag, pins[pin])} = {expression};")

    outputs = []
    olds = []
    for index, (key, state) in enumerate(changed):
        new_root = new.instances[new.registers[key]][1]["D"]
        emit(new, "n", [new_root])
        new_name = name_of(new, "n", new_root)
        if state == "new":
            lines.append(f"  assign root{index} = {new_name};")
        else:
            base_root = base.instances[base.registers[key]][1]["D"]
            emit(base, "b", [base_root])
            base_name = name_of(base, "b", base_root)
            olds.append(f"old{index}")
            form = forms[key]
            if form == "or":
                lines.append(f"  assign root{index} = old{index} | ({new_name} & ~{base_name});")
            elif form == "and":
                lines.append(f"  assign root{index} = old{index} & ({new_name} | ~{base_name});")
            else:
                lines.append(f"  assign root{index} = old{index} ^ ({new_name} ^ {base_name});")
        outputs.append(f"root{index}")
    inputs = [name for name, _, _ in leaves.values()] + olds
    wires = sorted(set(names.values()))
    text = ["module patch(" + ", ".join(inputs + outputs) + ");"]
    text += [f"  input {name};" for name in inputs]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in wires]
    text += lines
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")
    # module input to its leaf, or old:<key> for a base register's D net
    result = {name: leaf for leaf, (name, netlist, net) in leaves.items()}
    for index, (key, state) in enumerate(changed):
        if state != "new":
            result[f"old{index}"] = f"old:{key}"
    return result


def map_cone(cone_path, mapped_path):
    script = (f"read_verilog {cone_path}; hierarchy -top patch; proc; flatten; opt; techmap; opt; "
              f"abc -g NAND,NOR,AOI3,OAI3,XOR; opt_clean; write_verilog -noexpr -noattr {mapped_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp", "TERM": "xterm"})
    if result.returncode != 0:
        raise CannotRun(f"yosys failed: {result.stderr[-2000:]}")


def read_mapped(path):
    text = Path(path).read_text()
    gates = []
    for kind, body in re.findall(r"\\(\$_\w+_)\s+\S+\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        gates.append((kind, pins))
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text)}
    return gates, assigns


# base layout

def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        fields = statement.split()
        if not fields or fields[0] != "-":
            continue
        place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
        components[fields[1].replace("\\", "")] = (fields[2], int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        fields = statement.split()
        if not fields or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pins[fields[1].replace("\\", "")] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="eco")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        base = Netlist(args.base_synth, library)
        new = Netlist(args.new_synth, library)
        changed, gone, outputs, base_value, new_value = changed_registers(base, new, args.seed)
        if gone:
            raise CannotRun(f"registers of the base are gone from the new synthesis: {gone[:10]}")
        if outputs:
            raise CannotRun(f"outputs change without a register: {outputs[:10]}")
        if not changed:
            raise CannotRun("the new synthesis changes no register")
        opaque = [key for key, state in changed if state not in ("new", "changed")]
        if opaque:
            raise CannotRun(f"a spare cell cannot change a macro or clock gate: {opaque[:10]}")

        roots = [new.instances[new.registers[key]][1]["D"] for key, _ in changed]
        forms = {}
        for key, state in changed:
            if state == "changed":
                old_value = base_value(base.instances[base.registers[key]][1]["D"])
                new_value_now = new_value(new.instances[new.registers[key]][1]["D"])
                if old_value & ~new_value_now & MASK == 0:
                    forms[key] = "or"
                elif new_value_now & ~old_value & MASK == 0:
                    forms[key] = "and"
                else:
                    forms[key] = "xor"
        work = Path(tempfile.mkdtemp(prefix="eco_patch_"))
        inputs = write_cone(base, new, changed, forms, work / "cone.v")
        map_cone(work / "cone.v", work / "mapped.v")
        gates, assigns = read_mapped(work / "mapped.v")

        components, port_places = read_def(args.base_def)
        base_instance = {register_key(name): name for name in components}
        spares = defaultdict(list)
        for name, (master, x, y) in components.items():
            if name.startswith("spare_"):
                spares[master].append((name, x, y))

        # places of what the patch connects to
        def leaf_place(leaf):
            kind, _, rest = leaf.partition(":")
            if kind == "port":
                return port_places.get(rest)
            if kind == "cell":
                name = rest.rsplit(":", 1)[0]
                return components[name][1:] if name in components else None
            key = rest.rsplit(":", 1)[0]
            if key in base_instance:
                _, x, y = components[base_instance[key]]
                return (x, y)
            return None

        # new registers take the spare flops nearest their cone's leaves
        used = set()
        flop_of = {}
        report = []
        for (key, state), root in zip(changed, roots):
            if state != "new":
                continue
            sub_cells, sub_leaves = cone(new, [root])
            places = [p for p in (leaf_place(new.leaf_name(n)) for n in sub_leaves) if p]
            output = new.instances[new.registers[key]][1].get("QN")
            for other, other_root in zip(changed, roots):
                if other[1] == "changed" and other[0] in base_instance and output in cone(new, [other_root])[1]:
                    places.append(components[base_instance[other[0]]][1:])
            if not places:
                raise CannotRun(f"new register {key} has nothing placed to go by")
            cx = sum(p[0] for p in places) / len(places)
            cy = sum(p[1] for p in places) / len(places)
            flops = sorted((math.hypot(x - cx, y - cy), name) for master, group in spares.items()
                           if master.startswith(SPARE_FLOP) for name, x, y in group if name not in used)
            if not flops:
                raise CannotRun("no spare flop left")
            flop = flops[0][1]
            used.add(flop)
            flop_of[key] = flop
            report.append(f"# register {key} is the spare flop {flop}")

        def register_place(key):
            if key in flop_of:
                return components[flop_of[key]][1:]
            return components[base_instance[key]][1:]

        # signal of every mapped wire: a leaf, a gate output, or a root
        driver_gate = {}
        for index, (kind, pins) in enumerate(gates):
            driver_gate[pins["Y"]] = index
        root_wire = {f"root{i}": key for i, (key, _) in enumerate(changed)}

        def resolve(wire):
            seen = set()
            while wire in assigns and wire not in seen:
                seen.add(wire)
                wire = assigns[wire]
            return wire

        def fixed_place(wire):
            wire = resolve(wire)
            if wire in inputs:
                leaf = inputs[wire]
                kind, _, rest = leaf.partition(":")
                if kind == "old":
                    return register_place(rest)
                if kind == "reg":
                    return register_place(rest.rsplit(":", 1)[0])
                return leaf_place(leaf)
            return None

        loads = defaultdict(list)
        for index, (kind, pins) in enumerate(gates):
            for pin in YOSYS_PINS[kind]:
                loads[resolve(pins[pin])].append(index)
        root_places = {}
        for wire, key in root_wire.items():
            root_places.setdefault(resolve(wire), []).append(register_place(key))

        # gates take the nearest free spare of their kind, refined twice
        position = {}
        assignment = {}

        def target(index):
            kind, pins = gates[index]
            points = []
            for pin in YOSYS_PINS[kind]:
                wire = resolve(pins[pin])
                place = fixed_place(wire)
                if place:
                    points.append(place)
                elif wire in driver_gate and driver_gate[wire] in position:
                    points.append(position[driver_gate[wire]])
            output = pins["Y"]
            points += root_places.get(output, [])
            for load in loads.get(output, []):
                if load in position:
                    points.append(position[load])
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def free_spares(kind):
            prefix = GATES[kind][0]
            return [(name, x, y) for master, group in spares.items() if master.startswith(prefix)
                    for name, x, y in group if name not in used]

        order = list(range(len(gates)))
        for sweep in range(3):
            for index in order:
                place = target(index)
                if place is None:
                    continue
                if index in assignment:
                    used.discard(assignment[index])
                candidates = free_spares(gates[index][0])
                if not candidates:
                    raise CannotRun(f"no spare left for {gates[index][0]}")
                name, x, y = min(candidates, key=lambda c: math.hypot(c[1] - place[0], c[2] - place[1]))
                assignment[index] = name
                used.add(name)
                position[index] = (x, y)
        unplaced = [i for i in order if i not in assignment]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} gates have no place")

        # A gate whose output net spans more than LONG_NET_UM, or that drives
        # more than HEAVY_FANOUT pins, drives it through
        # a free spare buffer within BUFFER_REACH_UM of it, strongest first, to
        # keep the net's slew within the limit. The longest nets choose first,
        # and a net with no buffer in reach stays as it is.
        buffer_of = {}
        unbuffered = 0
        spans = []
        for index, (kind, pins) in enumerate(gates):
            output = pins["Y"]
            points = [position[index]] + [position[load] for load in loads.get(output, [])]
            points += root_places.get(output, [])
            span = max(p[0] for p in points) - min(p[0] for p in points) + \
                max(p[1] for p in points) - min(p[1] for p in points)
            if span > LONG_NET_UM or len(points) - 1 > HEAVY_FANOUT:
                spans.append((-span, index))
        for _, index in sorted(spans):
            x0, y0 = position[index]
            chosen = None
            for prefix in ("BUFx4", "BUFx2"):
                candidates = [(math.hypot(x - x0, y - y0), name) for master, group in spares.items()
                              if master.startswith(prefix) for name, x, y in group
                              if name not in used and math.hypot(x - x0, y - y0) <= BUFFER_REACH_UM]
                if candidates:
                    chosen = min(candidates)[1]
                    break
            if chosen is None:
                unbuffered += 1
                continue
            used.add(chosen)
            buffer_of[index] = chosen

        # connections
        net_of_wire = {}
        for index, (kind, pins) in enumerate(gates):
            net_of_wire[pins["Y"]] = f"eco_net_{index}"
        lines = ["# generated by scripts/eco_patch.py from the base layout's DEF, the base synthesis",
                 "# and the new synthesis; every line reuses a cell of the base layout",
                 f"# {len(changed)} registers, {len(gates)} gates, {len(flop_of)} spare flops"]
        lines += report
        for key, state in changed:
            lines.append(f"# {state} {key}")

        def source_of(wire):
            wire = resolve(wire)
            if wire in net_of_wire:
                return ["net", net_of_wire[wire]]
            if wire in inputs:
                leaf = inputs[wire]
                kind, _, rest = leaf.partition(":")
                if kind == "old":
                    return ["pin", base_instance[rest], "D"]
                if kind == "port":
                    return ["port", rest]
                if kind == "cell":
                    name, pin = rest.rsplit(":", 1)
                    return ["pin", name, pin]
                key, pin = rest.rsplit(":", 1)
                if key in flop_of:
                    return ["pin", flop_of[key], "QN"]
                if key not in base_instance:
                    raise CannotRun(f"leaf register {key} is not in the base layout")
                return ["pin", base_instance[key], pin]
            fixed = re.fullmatch(r"1'b([01])", wire)
            if fixed:
                return ["constant", fixed.group(1)]
            raise CannotRun(f"wire {wire} has no source")

        def tcl(words):
            return " ".join("{" + w + "}" for w in words)

        for index, (kind, pins) in enumerate(gates):
            lines.append(tcl(["patch_net", net_of_wire[pins["Y"]]]))
            if index in buffer_of:
                lines.append(tcl(["patch_net", net_of_wire[pins["Y"]] + "_drive"]))
        for index, (kind, pins) in enumerate(gates):
            spare = assignment[index]
            master = components[spare][0]
            spare_pins = GATES[kind][1]
            if index in buffer_of:
                drive = net_of_wire[pins["Y"]] + "_drive"
                lines.append(tcl(["patch_connect", spare, "Y", "net", drive]))
                lines.append(tcl(["patch_connect", buffer_of[index], "A", "net", drive]))
                lines.append(tcl(["patch_connect", buffer_of[index], "Y", "net", net_of_wire[pins["Y"]]]))
            else:
                lines.append(tcl(["patch_connect", spare, "Y", "net", net_of_wire[pins["Y"]]]))
            for yosys_pin, spare_pin in zip(YOSYS_PINS[kind], spare_pins):
                lines.append(tcl(["patch_connect", spare, spare_pin] + source_of(pins[yosys_pin])))
        for wire, key in sorted(root_wire.items(), key=lambda item: int(item[0][4:])):
            register = flop_of.get(key) or base_instance[key]
            lines.append(tcl(["patch_connect", register, "D"] + source_of(wire)))
        by_kind = defaultdict(int)
        for index in assignment:
            by_kind[components[assignment[index]][0]] += 1
        for index in buffer_of:
            by_kind[components[buffer_of[index]][0]] += 1
        for master, count in sorted(by_kind.items()):
            lines.append(f"# uses {count} {master}")
        longest = 0.0
        for index, (kind, pins) in enumerate(gates):
            place = target(index)
            if place:
                longest = max(longest, math.hypot(place[0] - position[index][0], place[1] - position[index][1]))
        lines.append(f"# farthest spare {longest:.1f} um from the mean of what it connects")
        lines.append(f"# {len(buffer_of)} long or heavy nets buffered, {unbuffered} with no buffer in reach")
        Path(args.out).write_text("\n".join(lines) + "\n")
        for line in lines:
            if line.startswith("#"):
                print(line[2:])
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
