#!/usr/bin/env python3
# eqcheck hints that relate the registers of revision 1.2 (A) and 1.3 (B)
import argparse
import re
import sys


class Designs:
    def __init__(self, golden, candidate):
        self.lines = []
        self.count = 0

        # reference registers by the net on their Q pins
        self.golden = {}
        text = open(golden).read()
        for cell in re.finditer(r"\\\$\w*dff\w*\s+#\((?:.|\n)*?\)\s+(_\d+_)\s+\(((?:.|\n)*?)\);", text):
            name, pins = cell.groups()
            q = re.search(r"\.Q\(\\(\S+) ?(?:\[(\d+):(\d+)\])?\)", pins)
            if q:
                net, high, low = q.groups()
                self.golden.setdefault(net, []).append((name, int(low or 0), None if high is None else int(high)))

        # candidate flops, one a bit
        self.candidate = {}
        for cell in re.finditer(r"^\s*\\\$_\w+\s+\\(\S+)\$(_\w+_)\s+\(", open(candidate).read(), re.M):
            path, kind = cell.groups()
            bit = re.match(r"(.*)\[(\d+)\]$", path)
            base, index = (bit.group(1), int(bit.group(2))) if bit else (path, 0)
            self.candidate.setdefault(base, {})[index] = f"{path}${kind}"

    def name(self, stem):
        self.count += 1
        return f"{stem}{self.count}"

    def a(self, net, width):
        cells = self.golden.get(net, [])
        if len(cells) != 1 or (cells[0][2] is not None and cells[0][2] - cells[0][1] + 1 != width):
            sys.exit(f"equiv_hints: {net} is not one register of {width} bits in the reference")
        word = self.name("a")
        self.lines.append(f"word {word} = A:@q:{cells[0][0]}[{width - 1}:0]")
        return word

    def a_slice(self, net, low, width):
        for cell, first, last in self.golden.get(net, []):
            if first == low and last == low + width - 1:
                word = self.name("a")
                self.lines.append(f"word {word} = A:@q:{cell}[{width - 1}:0]")
                return word
        sys.exit(f"equiv_hints: no register holds {net}[{low + width - 1}:{low}] in the reference")

    def bits(self, reg):
        if reg in self.candidate:
            return self.candidate[reg]
        # a one-bit element of an array
        element = re.match(r"(.*)\[(\d+)\]$", reg)
        if element and int(element.group(2)) in self.candidate.get(element.group(1), {}):
            return {0: self.candidate[element.group(1)][int(element.group(2))]}
        sys.exit(f"equiv_hints: {reg} is not in the candidate")

    def b(self, reg, width):
        bits = self.bits(reg)
        if sorted(bits) != list(range(width)):
            sys.exit(f"equiv_hints: {reg} has bits {sorted(bits)} in the candidate, not 0 to {width - 1}")
        names = []
        for index in reversed(range(width)):
            names.append(self.name("b"))
            self.lines.append(f"word {names[-1]} = B:@q:{bits[index]}")
        return self.let("{" + ", ".join(names) + "}") if width > 1 else names[0]

    def let(self, expression):
        word = self.name("v")
        self.lines.append(f"let {word} = {expression}")
        return word

    def map_b(self, reg, expression):
        # bits that synthesis dropped as constant or equal have no cell
        value = self.let(expression)
        for index, cell in sorted(self.bits(reg).items()):
            word = self.name("m")
            self.lines.append(f"word {word} = B:@q:{cell}")
            self.lines.append(f"map {word} = {value}[{index}]")

    def map_a(self, net, width, expression):
        cell, low, _ = self.golden[net][0]
        for index in range(width):
            word = self.name("m")
            self.lines.append(f"word {word} = A:@q:{cell}[{index - low}]")
            self.lines.append(f"map {word} = {expression(index)}")

    def same(self, net, width):
        # A register named in a hint loses its pairing by name, so it is
        # paired here.
        word = self.a(net, width)
        self.map_b(net, word)
        return word

    def inv(self, expression):
        self.lines.append(f"inv ({expression}) == 1'b1")


def port(d, depth=16, width=48):
    queue = "u_port.u_hold_queue."
    count = d.same(queue + "count", 5)
    head = d.same(queue + "head", depth)
    tail = d.same(queue + "tail", 4)

    # ring pointers
    d.inv(f"{head} != {depth}'d0")
    d.inv(f"({head} & ({head} - {depth}'d1)) == {depth}'d0")
    d.inv(f"{count} <= 5'd{depth}")
    for slot in range(depth):
        d.inv(f"~{head}[{slot}] | ({tail} == (4'd{slot} + {count}[3:0]))")

    # head register against the entry at the head
    for field, field_w in (("addr", width), ("class", 2)):
        entries = [d.a_slice(f"{queue}entry_{field}", field_w * slot, field_w) for slot in range(depth)]
        d.map_b(f"{queue}entry_{field}", d.let("{" + ", ".join(reversed(entries)) + "}"))
        held = d.b(f"{queue}head_{field}", field_w)
        for bit in range(field_w):
            terms = " | ".join(f"({head}[{slot}] & {entries[slot]}[{bit}])" for slot in range(depth))
            d.inv(f"({count} == 5'd0) | ({held}[{bit}] == ({terms}))")


def throttle(d):
    unit = "u_throttle."

    # injections decoded after the flops
    valid = d.b(unit + "injection_valid", 8)
    kind = d.b(unit + "injection_class", 16)
    d.map_a(unit + "inject", 32,
            lambda bucket: f"{valid}[{bucket // 4}] & ({kind}[{bucket // 4 * 2 + 1}:{bucket // 4 * 2}] == 2'd{bucket % 4})")

    # class thresholds, loaded with the rate and burst at every clock
    # The burst is floored at 3.0 tokens, which the non-injecting cap needs.
    for cls in range(4):
        rate = d.same(f"{unit}rate_q[{cls}]", 21)
        burst = d.same(f"{unit}burst_q[{cls}]", 18)
        d.inv(f"{burst} >= 18'd3072")
        d.map_b(f"{unit}spend_rate_q[{cls}]", f"{{2'b00, {rate}}} - 23'd8192")
        d.map_b(f"{unit}refill_level_q[{cls}]", f"23'd24576 - {{2'b00, {rate}}}")
        d.map_b(f"{unit}spend_level_q[{cls}]", f"23'd32768 - {{2'b00, {rate}}}")
        d.map_b(f"{unit}floor_q[{cls}]", f"23'h602000 - {{2'b00, {rate}}}")
        d.map_b(f"{unit}burst_small_q[{cls}]", f"{{{burst} < 18'd4096}}")

    # status copy
    d.map_b(unit + "throttle_status", d.same(unit + "throttle", 32))


RELATIONS = {"port": port, "throttle": throttle}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("relation", choices=sorted(RELATIONS))
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    args = parser.parse_args()
    designs = Designs(args.golden, args.candidate)
    RELATIONS[args.relation](designs)
    with open(args.output, "w") as out:
        out.write("\n".join(designs.lines) + "\n")


if __name__ == "__main__":
    main()
