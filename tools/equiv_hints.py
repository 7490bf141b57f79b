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

    def b_slice(self, reg, low, width):
        bits = self.bits(reg)
        if any(index not in bits for index in range(low, low + width)):
            sys.exit(f"equiv_hints: {reg}[{low + width - 1}:{low}] is not whole in the candidate")
        names = []
        for index in reversed(range(low, low + width)):
            names.append(self.name("b"))
            self.lines.append(f"word {names[-1]} = B:@q:{bits[index]}")
        return self.let("{" + ", ".join(names) + "}") if width > 1 else names[0]

    def map_a_slice(self, net, low, width, expression):
        for cell, first, last in self.golden.get(net, []):
            if first == low and last == low + width - 1:
                value = self.let(expression)
                for index in range(width):
                    word = self.name("m")
                    self.lines.append(f"word {word} = A:@q:{cell}[{index}]")
                    self.lines.append(f"map {word} = {value}[{index}]")
                return
        sys.exit(f"equiv_hints: no register holds {net}[{low + width - 1}:{low}] in the reference")

    def select(self, index, words, width):
        # one word of a list by a register index
        expression = f"{width}'d0"
        for position, word in enumerate(words):
            expression = f"(({index} == 4'd{position}) ? {word} : {expression})"
        return self.let(expression)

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
    # A one-hot head is written slot by slot, so that a set bit fixes the
    # whole word and the and-or read of the reference folds to one entry.
    d.inv(f"{head} != {depth}'d0")
    for slot in range(depth):
        d.inv(f"~{head}[{slot}] | ({head} == {depth}'d{1 << slot})")
    d.inv(f"{count} <= 5'd{depth}")
    for slot in range(depth):
        d.inv(f"~{head}[{slot}] | ({tail} == (4'd{slot} + {count}[3:0]))")

    # head register against the reference's and-or read of the head slot,
    # and against the entry at the head one slot at a time
    for field, field_w in (("addr", width), ("class", 2)):
        entries = [d.a_slice(f"{queue}entry_{field}", field_w * slot, field_w) for slot in range(depth)]
        d.map_b(f"{queue}entry_{field}", d.let("{" + ", ".join(reversed(entries)) + "}"))
        held = d.b(f"{queue}head_{field}", field_w)
        read = " | ".join(f"({head}[{slot}] ? {entries[slot]} : {field_w}'d0)" for slot in range(depth))
        d.inv(f"({count} == 5'd0) | ({held} == ({read}))")
        for slot in range(depth):
            d.inv(f"({count} == 5'd0) | ~{head}[{slot}] | ({held} == {entries[slot]})")


def filter(d, channels=16, width=18, low=9):
    high = width - low
    for group in ("u_near", "u_far"):
        unit = f"u_occ_filter.{group}."
        pending = d.b(unit + "clear_pending", 1)

        # The reference clears one edge before the candidate, so while the
        # candidate's clear is pending every reference register of the
        # filter holds zero.
        def held(expression, bits):
            return f"({pending} ? {bits}'d0 : {expression})"

        # stage registers that keep their names
        valid = {}
        channel = {}
        for stage in ("sample", "difference1", "difference2", "update"):
            valid[stage] = d.b(f"{unit}{stage}_valid", 1)
            d.map_a(f"{unit}{stage}_valid", 1, lambda bit, v=valid[stage]: held(v, 1))
            channel[stage] = d.b(f"{unit}{stage}_channel", 4)
            d.map_a(f"{unit}{stage}_channel", 4, lambda bit, v=channel[stage]: f"{held(v, 4)}[{bit}]")

        delay2 = []
        level = []
        for ch in range(channels):
            delay2.append(d.b_slice(unit + "delay2", width * ch, width))
            d.map_a_slice(unit + "delay2", width * ch, width, held(delay2[-1], width))
            level.append(d.b_slice(unit + "level", width * ch, width))
            d.map_a_slice(unit + "level", width * ch, width, held(level[-1], width))

        # integrators: each high half adds the low half's carry an edge late
        high2 = []
        for ch in range(channels):
            low1 = d.b(f"{unit}integrator1_low[{ch}]", low)
            high1 = d.b(f"{unit}integrator1_high[{ch}]", high)
            carry1 = d.b(f"{unit}integrator1_carry[{ch}]", 1)
            low2 = d.b(f"{unit}integrator2_low[{ch}]", low)
            high2.append(d.b(f"{unit}integrator2_high[{ch}]", high))
            carry2 = d.b(f"{unit}integrator2_carry[{ch}]", 1)
            first = d.let(f"{{{high1} + {{{high - 1}'d0, {carry1}}}, {low1}}}")
            d.map_a(f"{unit}integrator1[{ch}]", width, lambda bit, v=first: f"{held(v, width)}[{bit}]")

            # Integrator 2 restarts from integrator 1 at the decimation, so it
            # holds the reference's integrator 2 less delay 1; its high half
            # is stale until the sample edge reloads it.
            delay1 = d.a_slice(unit + "delay1", width * ch, width)
            sampled = f"({valid['sample']} & ({channel['sample']} == 4'd{ch}))"
            upper = f"(({sampled} ? {high}'d0 : {high2[-1]}) + {high1} + {{{high - 1}'d0, {carry2}}})"
            second = d.let(f"{delay1} + {{{upper}, {low2}}}")
            d.map_a(f"{unit}integrator2[{ch}]", width, lambda bit, v=second: f"{held(v, width)}[{bit}]")

        slot = d.b("u_occ_filter.phase", 5)
        delay2_low = [f"{word}[{low - 1}:0]" for word in delay2]
        level_low = [f"{word}[{low - 1}:0]" for word in level]

        # early reads of the next channel's low halves
        early_delay2 = d.b(unit + "early_delay2_low", low)
        early_level = d.b(unit + "early_level_low", low)
        d.inv(f"{early_delay2} == {d.select(f'{slot}[3:0]', delay2_low, low)}")
        d.inv(f"{early_level} == {d.select(f'{slot}[3:0]', level_low, low)}")

        # comb stage 1
        sample = d.a(unit + "sample", width)
        sample_delay1 = d.a(unit + "sample_delay1", width)
        sample_low = d.b(unit + "sample_low", low)
        at = channel["sample"]
        ready = f"~{valid['sample']} | {pending}"
        d.inv(f"{ready} | ((({sample} - {sample_delay1}) == {{{d.select(at, high2, high)}, {sample_low}}}))")
        d.inv(f"{ready} | ({d.b(unit + 'sample_delay2_low', low)} == {d.select(at, delay2_low, low)})")
        d.inv(f"{ready} | ({d.b(unit + 'sample_delay2_high', high)} == {d.select(at, [f'{w}[{width - 1}:{low}]' for w in delay2], high)})")
        d.inv(f"{ready} | ({d.b(unit + 'sample_level_high', high)} == {d.select(at, [f'{w}[{width - 1}:{low}]' for w in level], high)})")
        d.inv(f"{ready} | ({d.b(unit + 'sample_subtrahend_low', low + 1)} == "
              f"({{1'b0, {d.select(at, delay2_low, low)}}} + {{1'b0, {d.select(at, level_low, low)}}}))")

        # comb stage 2
        difference1 = d.a(unit + "difference1", width)
        difference1_delay2 = d.a(unit + "difference1_delay2", width)
        ready = f"~{valid['difference1']} | {pending}"
        d.inv(f"{ready} | ({d.b(unit + 'difference1', width)} == {difference1})")
        d.inv(f"{ready} | ({d.b(unit + 'difference1_delay2_high', high)} == {difference1_delay2}[{width - 1}:{low}])")
        d.inv(f"{ready} | ({{{d.b(unit + 'difference2_borrow', 1)}, {d.b(unit + 'difference2_low', low)}}} == "
              f"({{1'b0, {difference1}[{low - 1}:0]}} - {{1'b0, {difference1_delay2}[{low - 1}:0]}}))")

        # comb stages 3 and 4
        for stage, name in (("difference2", "difference2"), ("update", "update_level")):
            ready = f"~{valid[stage]} | {pending}"
            d.inv(f"{ready} | ({d.b(unit + name, width)} == {d.a(unit + name, width)})")


def migration(d):
    unit = "u_migration."

    # near pool end, kept beside the base and count it is summed from
    count = d.same("u_regs.cfg_near_count", 12)
    base = d.same("u_regs.cfg_near_base", 11)
    end = d.b("u_regs.cfg_near_end", 12)
    d.inv(f"{end} == ({count} + {{1'b0, {base}}})")

    # copy command, held as the swap's frames and as complements at the pins
    valid_n = d.b(unit + "port_valid_n", 1)
    d.map_a(unit + "cpy_cmd_valid", 1, lambda bit: f"~{valid_n}")
    for field, width in (("src_die", 1), ("src_frame", 11), ("dst_die", 1), ("dst_frame", 11)):
        held = d.b(unit + field, width)
        d.map_a(f"{unit}cpy_cmd_{field}", width, lambda bit, v=held: f"{v}[{bit}]" if width > 1 else v)
        d.inv(f"{d.b(f'{unit}port_{field}_n', width)} == ~{held}")

    # ST_COPY_WAIT is ST_COPY with the command taken; ST_FLIP moves down one
    # The candidate's default arm sends code 7 to ST_IDLE, where the
    # reference's ST_FLIP holds, so code 7 is ruled out.
    state = d.b(unit + "state", 3)
    copy = f"({state} == 3'd5)"
    d.inv(f"{state} != 3'd7")
    merged = d.let(f"(({state} == 3'd6) ? 3'd7 : (({copy} & {valid_n}) ? 3'd6 : {state}))")
    d.map_a(unit + "state", 3, lambda bit: f"{merged}[{bit}]")

    # the early copy issue flag is the drain arm's exit test
    settled = d.same(unit + "drain_settled", 1)
    idle = d.same(unit + "gen_idle", 2)
    generation = d.same(unit + "cur_gen", 1)
    issue = d.b(unit + "copy_issue", 1)
    d.inv(f"{issue} == (({state} == 3'd4) & {settled} & ({generation} ? {idle}[0] : {idle}[1]))")
    d.inv(f"~{issue} | {valid_n}")
    d.inv(f"{copy} | {valid_n}")

    # completion flops without reset, read only once the command is taken
    # A completion is dropped while the command is valid, so copy_done stays
    # low in the reference's ST_COPY, which does not look at done_q.
    done = d.a(unit + "done_q", 1)
    copy_done = d.b(unit + "copy_done", 1)
    d.inv(f"{valid_n} | ~{copy_done}")
    d.inv(f"~{copy} | ~{valid_n} | ({copy_done} == {done})")
    d.inv(f"~{copy} | ({d.b(unit + 'error_q', 1)} == {d.a(unit + 'error_q_reset', 1)})")

    # The init arms of the remap, counter and owner rows moved from first to
    # last, which holds only while an init job is never a flip and no job
    # runs beside the scan.
    flip = d.same(unit + "job_flip", 1)
    init = d.same(unit + "job_init", 1)
    job = d.same(unit + "job_state", 3)
    d.inv(f"~({flip} & {init})")
    d.inv(f"({job} == 3'd0) | ({state} != 3'd1)")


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


def release_throttle(d):
    unit = "u_throttle."

    # Thresholds load only when a source differs from what they hold, so
    # each must equal its function of the burst and rate registers.
    for cls in range(4):
        rate = d.same(f"{unit}rate_q[{cls}]", 21)
        burst = d.same(f"{unit}burst_q[{cls}]", 18)
        wide_rate = f"{{2'b00, {rate}}}"
        d.inv(f"{burst} >= 18'd3072")
        d.inv(f"{d.same(f'{unit}spend_rate_q[{cls}]', 23)} == ({wide_rate} - 23'd8192)")
        d.inv(f"{d.same(f'{unit}refill_level_q[{cls}]', 23)} == (23'd24576 - {wide_rate})")
        d.inv(f"{d.same(f'{unit}spend_level_q[{cls}]', 23)} == (23'd32768 - {wide_rate})")
        d.inv(f"{d.same(f'{unit}floor_q[{cls}]', 23)} == (23'h602000 - {wide_rate})")
        headroom = d.let(f"{{2'b00, {burst}, 3'b000}} - {wide_rate}")
        d.inv(f"{d.same(f'{unit}headroom_q[{cls}]', 22)} == {headroom}[21:0]")
        d.inv(f"{d.same(f'{unit}burst_small_q[{cls}]', 1)} == ({burst} < 18'd4096)")


RELATIONS = {"filter": filter, "migration": migration, "port": port, "release_throttle": release_throttle, "throttle": throttle}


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
