from collections import deque
from dataclasses import dataclass
from typing import Optional

# request and table geometry
ADDR_W = 48
RANGE_W = 11
FRAME_W = 11
RANGES = 1 << RANGE_W
RANGE_MASK = RANGES - 1
FRAME_MASK = (1 << FRAME_W) - 1
RANGE_SHIFT = 21
WINDOW_SHIFT = 32
SLOTS_PER_ROW = 4

# remap entry, count word and owner word
ENTRY_VALID = 15
ENTRY_DIE = 14
COUNT_W = 16
COUNT_MAX = (1 << COUNT_W) - 1
WORD_NEAR = 16
WORD_FRAME = 17
OWNER_VALID = 15

# request ports
INFLIGHT_W = 12
INFLIGHT_MAX = (1 << INFLIGHT_W) - 1
INFLIGHT_STOP = 4064
HOLD_DEPTH = 12
HOLD_DEPTH_MIN = 8
HOLD_DEPTH_MAX = 16

# registers
ID_VALUE = 0x5BB0_0101
ID_VALUE_8GB = 0x5BB0_0201
STATUS_SWAP_DONE = 8
STATUS_HOLD_FULL = 13
STICKY_MASK = 0x1F00
IRQ_MASK = 0x3F00
IRQ_ENABLE_RESET = 0x0800

# occupancy filters
CHANNELS = 32
GROUP_CHANNELS = 16
OCC_W = 8
DECIMATION = 32
ORDER = 2
FILTER_W = 18
FILTER_MASK = (1 << FILTER_W) - 1
SUM_W = 22
GROUP_CLEAR = 128

# throttle
SEAM_PORTS = 8
CLASSES = 4
RATE_W = 18
RATE_FRACTION = 10
BUCKET_FRACTION = 13
BUCKET_W = 22
TOKEN = 1 << BUCKET_FRACTION
BUCKET_MIN = -(1 << (BUCKET_W - 1))
BUCKET_MAX = (1 << (BUCKET_W - 1)) - 1
THROTTLE_TOKENS = 3
BURST_MIN = THROTTLE_TOKENS << RATE_FRACTION


@dataclass(frozen=True)
class Window:
    # 11 range bits give the 4 GB window, 12 the 8 GB derivative's
    range_bits: int = RANGE_W

    @property
    def ranges(self):
        return 1 << self.range_bits

    @property
    def range_mask(self):
        return self.ranges - 1

    @property
    def frame_mask(self):
        return self.range_mask

    @property
    def window_shift(self):
        return WINDOW_SHIFT + self.range_bits - RANGE_W

    @property
    def window_mask(self):
        return 0xFFFF & ~((1 << (self.window_shift - WINDOW_SHIFT)) - 1)

    @property
    def slot_bits(self):
        return self.range_bits - 9

    @property
    def slots(self):
        return 1 << self.slot_bits

    @property
    def id_value(self):
        return ID_VALUE if self.range_bits == RANGE_W else ID_VALUE_8GB


WINDOW_4GB = Window(RANGE_W)
WINDOW_8GB = Window(RANGE_W + 1)


@dataclass
class Config:
    enable: bool = False
    migrate: bool = True
    sample_shift: int = 4
    window_base: int = 0
    die_id: int = 0
    die_bit: int = 32
    near_base: int = 0
    near_count: int = 1024
    far_base: int = 0
    epoch_len: int = 65536
    hysteresis: int = 16
    near_threshold: int = 0x3FFFFF
    drain_timeout: int = 4096
    copy_wait: int = 100000
    far_threshold: tuple = (0x3FFFFF, 0x3FFFFF, 0x3FFFFF)
    rate: tuple = (0x400, 0x400, 0x400, 0x400)
    burst: tuple = (0x4000, 0x4000, 0x4000, 0x4000)
    window: Window = WINDOW_4GB


# address decode and response

def in_window(addr, window_base, window=WINDOW_4GB):
    ignored = window.window_shift - WINDOW_SHIFT
    return (addr >> window.window_shift) & (0xFFFF >> ignored) == (window_base & 0xFFFF) >> ignored


def range_of(addr, window=WINDOW_4GB):
    return (addr >> RANGE_SHIFT) & window.range_mask


def pack_entry(valid, die, frame, window=WINDOW_4GB):
    return (int(valid) << ENTRY_VALID) | (int(die) << ENTRY_DIE) | (frame & window.frame_mask)


def unpack_entry(entry, window=WINDOW_4GB):
    return (entry >> ENTRY_VALID) & 1, (entry >> ENTRY_DIE) & 1, entry & window.frame_mask


@dataclass(frozen=True)
class Response:
    addr: int
    die: int
    req_class: int
    gen: int


def respond(addr, req_class, gen, entry, cfg):
    window = cfg.window
    valid, die, frame = unpack_entry(entry, window)
    if in_window(addr, cfg.window_base, window) and valid:
        remapped = (addr & ~(window.frame_mask << RANGE_SHIFT)) | (frame << RANGE_SHIFT)
        return Response(remapped, die, req_class, gen)
    return Response(addr, (addr >> cfg.die_bit) & 1, req_class, gen)


def hits_drain(addr, cfg, drain_active, drain_ranges):
    # the window qualifies the compare, so an alias outside it never waits
    if not drain_active or not in_window(addr, cfg.window_base, cfg.window):
        return False
    return range_of(addr, cfg.window) in drain_ranges


# table geometry: a bank bit and an 8-bit row above the slot

def table_position(index, window=WINDOW_4GB):
    return index >> (window.range_bits - 1), (index >> window.slot_bits) & 0xFF, index & (window.slots - 1)


def row_number(index, window=WINDOW_4GB):
    return index >> window.slot_bits


def pack_row(words, width):
    row = 0
    for slot, word in enumerate(words):
        row |= (word & ((1 << width) - 1)) << (width * slot)
    return row


def unpack_row(row, width, slots=SLOTS_PER_ROW):
    return [(row >> (width * slot)) & ((1 << width) - 1) for slot in range(slots)]


# count and owner words

def pack_count_word(count, near, frame, window=WINDOW_4GB):
    return (count & COUNT_MAX) | (int(near) << WORD_NEAR) | ((frame & window.frame_mask) << WORD_FRAME)


def unpack_count_word(word, window=WINDOW_4GB):
    return word & COUNT_MAX, (word >> WORD_NEAR) & 1, (word >> WORD_FRAME) & window.frame_mask


def pack_owner(range_index, window=WINDOW_4GB):
    return (1 << OWNER_VALID) | (range_index & window.range_mask)


# tables

TABLE_REMAP = 0
TABLE_COUNT0 = 1
TABLE_COUNT1 = 2
TABLE_OWNER = 3


class Tables:
    def __init__(self, window=WINDOW_4GB):
        self.window = window
        ranges = window.ranges
        self.remap = [[0] * ranges, [0] * ranges]
        self.count = [[0] * ranges, [0] * ranges]
        self.owner = [0] * ranges

    def initialise(self, cfg):
        window = self.window
        # a reserved count above the window initialises as a full one
        near_count = min(cfg.near_count, window.ranges)
        for r in range(window.ranges):
            if r < near_count:
                die, frame, near = cfg.die_id, cfg.near_base + r, 1
            else:
                die, frame, near = 1 - cfg.die_id, cfg.far_base + r - near_count, 0
            entry = pack_entry(1, die, frame, window)
            word = pack_count_word(0, near, frame, window)
            for replica in range(2):
                self.remap[replica][r] = entry
                self.count[replica][r] = word
        self.owner = [0] * window.ranges
        for r in range(near_count):
            self.owner[(cfg.near_base + r) & window.frame_mask] = pack_owner(r, window)

    def read(self, table, index):
        if table == TABLE_REMAP:
            return self.remap[0][index]
        if table == TABLE_OWNER:
            return self.owner[index]
        return self.count[table - TABLE_COUNT0][index]

    def write(self, table, index, data):
        if table == TABLE_REMAP:
            for replica in range(2):
                self.remap[replica][index] = data & 0xFFFF
        elif table == TABLE_OWNER:
            self.owner[index] = data & 0xFFFF
        else:
            self.count[table - TABLE_COUNT0][index] = data & 0xFFFFFFFF

    def sample(self, port, index):
        count, near, frame = unpack_count_word(self.count[port][index], self.window)
        self.count[port][index] = pack_count_word(min(count + 1, COUNT_MAX), near, frame, self.window)

    def replicas_equal(self):
        return self.remap[0] == self.remap[1]


# ranking scan

@dataclass(frozen=True)
class Ranking:
    hot: Optional[int]
    hot_sum: int
    cold: Optional[int]
    cold_sum: int


def range_sum(tables, index):
    return unpack_count_word(tables.count[0][index])[0] + unpack_count_word(tables.count[1][index])[0]


def rank(tables):
    hot = cold = None
    hot_sum = cold_sum = 0
    for r in range(tables.window.ranges):
        total = range_sum(tables, r)
        near = unpack_count_word(tables.count[0][r])[1]

        # strict compares in index order give ties to the lower index
        if near:
            if cold is None or total < cold_sum:
                cold, cold_sum = r, total
        elif hot is None or total > hot_sum:
            hot, hot_sum = r, total
    return Ranking(hot, hot_sum, cold, cold_sum)


def halve(tables):
    window = tables.window
    for port in range(2):
        for r in range(window.ranges):
            word = tables.count[port][r]
            tables.count[port][r] = (word & ~COUNT_MAX) | ((word & COUNT_MAX) >> 1)


def swap_wanted(ranking, near_sum, cfg):
    if ranking.hot is None or ranking.cold is None:
        return False
    if ranking.hot_sum <= ranking.cold_sum + cfg.hysteresis:
        return False
    return near_sum < cfg.near_threshold


@dataclass(frozen=True)
class Command:
    swap: int
    src_die: int
    src_frame: int
    dst_die: int
    dst_frame: int


def location(tables, index, cfg):
    _, near, frame = unpack_count_word(tables.count[0][index], tables.window)
    die = cfg.die_id if near else 1 - cfg.die_id
    return die, frame


def copy_command(tables, ranking, cfg):
    src_die, src_frame = location(tables, ranking.hot, cfg)
    dst_die, dst_frame = location(tables, ranking.cold, cfg)
    return Command(1, src_die, src_frame, dst_die, dst_frame)


@dataclass(frozen=True)
class EpochResult:
    outcome: str
    ranking: Ranking
    command: Optional[Command]


def epoch(tables, cfg, near_sum, reused_inflight):
    ranking = rank(tables)
    halve(tables)
    if not swap_wanted(ranking, near_sum, cfg):
        return EpochResult("none", ranking, None)
    if reused_inflight:
        return EpochResult("skipped", ranking, None)
    return EpochResult("swap", ranking, copy_command(tables, ranking, cfg))


def apply_swap(tables, hot, cold, command):
    window = tables.window
    for replica in range(2):
        tables.remap[replica][hot] = pack_entry(1, command.dst_die, command.dst_frame, window)
        tables.remap[replica][cold] = pack_entry(1, command.src_die, command.src_frame, window)

    for port in range(2):
        hot_count, hot_near, _ = unpack_count_word(tables.count[port][hot], window)
        cold_count, cold_near, _ = unpack_count_word(tables.count[port][cold], window)
        tables.count[port][hot] = pack_count_word(hot_count, cold_near, command.dst_frame, window)
        tables.count[port][cold] = pack_count_word(cold_count, hot_near, command.src_frame, window)

    tables.owner[command.dst_frame] = pack_owner(hot, window)


def finish_swap(tables, hot, cold, command, error):
    # an error means neither frame changed, so the tables stay as they are
    if not error:
        apply_swap(tables, hot, cold, command)
    return "copy_error" if error else "swap_done"


# occupancy filters

class OccupancyFilter:
    def __init__(self, gating=True, clear_after=GROUP_CLEAR):
        self.gating = gating
        self.clear_after = clear_after
        self.reset()

    def reset(self):
        self.integrator1 = [0] * CHANNELS
        self.integrator2 = [0] * CHANNELS
        self.delay1 = [0] * CHANNELS
        self.delay2 = [0] * CHANNELS
        self.level = [0] * CHANNELS
        self.phase = 0
        self.zero_run = [0, 0]
        self.cleared = [False, False]
        self.clears = [0, 0]

    def group_enabled(self, group, inputs):
        channels = range(group * GROUP_CHANNELS, (group + 1) * GROUP_CHANNELS)
        nonzero = any(inputs[c] for c in channels)
        return nonzero or not self.cleared[group] or not self.gating

    def step(self, inputs):
        for group in range(2):
            self._step_group(group, inputs)
        self.phase = (self.phase + 1) % DECIMATION

    def _step_group(self, group, inputs):
        channels = range(group * GROUP_CHANNELS, (group + 1) * GROUP_CHANNELS)
        nonzero = any(inputs[c] for c in channels)

        if nonzero:
            self.zero_run[group] = 0
            self.cleared[group] = False
        else:
            self.zero_run[group] = min(self.zero_run[group] + 1, self.clear_after)

        if not self.gating:
            self._update(channels, inputs)
            return

        if self.cleared[group] and not nonzero:
            return

        # the comb write on the clearing edge is dropped with the rest of the state
        if self.zero_run[group] == self.clear_after:
            for c in channels:
                self.integrator1[c] = 0
                self.integrator2[c] = 0
                self.delay1[c] = 0
                self.delay2[c] = 0
                self.level[c] = 0
            self.cleared[group] = True
            self.clears[group] += 1
            return

        self._update(channels, inputs)

    def _update(self, channels, inputs):
        c = self.phase
        if c in channels:
            y1 = (self.integrator2[c] - self.delay1[c]) & FILTER_MASK
            y2 = (y1 - self.delay2[c]) & FILTER_MASK
            self.delay1[c] = self.integrator2[c]
            self.delay2[c] = y1
            self.level[c] = y2

        for channel in channels:
            self.integrator2[channel] = (self.integrator2[channel] + self.integrator1[channel]) & FILTER_MASK
            self.integrator1[channel] = (self.integrator1[channel] + inputs[channel]) & FILTER_MASK

    @property
    def near_sum(self):
        return sum(self.level[:GROUP_CHANNELS])

    @property
    def far_sum(self):
        return sum(self.level[GROUP_CHANNELS:])

    def filtered(self):
        return sum(level << (FILTER_W * c) for c, level in enumerate(self.level))


def split_occupancy(occ_level):
    return [(occ_level >> (OCC_W * c)) & 0xFF for c in range(CHANNELS)]


def impulse_taps():
    # high-rate taps of the second-order comb, lag counted from the input register
    taps = {}
    for lag in range(2, 2 * DECIMATION + 1):
        n = lag - 1
        taps[lag] = n if n <= DECIMATION else 2 * DECIMATION - n
    return taps


# throttle

def burst_register(value):
    return max(value & ((1 << RATE_W) - 1), BURST_MIN)


def rate_shift(far_sum, thresholds):
    if far_sum >= thresholds[2]:
        return 3
    if far_sum >= thresholds[1]:
        return 2
    if far_sum >= thresholds[0]:
        return 1
    return 0


def scaled_rate(rate, shift):
    return (rate << (BUCKET_FRACTION - RATE_FRACTION)) >> shift


def injection_vector(valid, classes):
    vector = [0] * (SEAM_PORTS * CLASSES)
    for port in range(SEAM_PORTS):
        if (valid >> port) & 1:
            vector[CLASSES * port + ((classes >> (2 * port)) & 3)] = 1
    return vector


class Throttle:
    def __init__(self, cfg):
        self.buckets = [cfg.burst[b % CLASSES] << (BUCKET_FRACTION - RATE_FRACTION)
                        for b in range(SEAM_PORTS * CLASSES)]
        self.throttle = [False] * (SEAM_PORTS * CLASSES)

    def step(self, injections, far_sum, cfg):
        shift = rate_shift(far_sum, cfg.far_threshold)
        for b in range(SEAM_PORTS * CLASSES):
            cls = b % CLASSES
            burst = cfg.burst[cls] << (BUCKET_FRACTION - RATE_FRACTION)

            # cap, then spend
            level = min(self.buckets[b] + scaled_rate(cfg.rate[cls], shift), burst)
            level -= injections[b] * TOKEN
            level = max(BUCKET_MIN, min(BUCKET_MAX, level))

            self.buckets[b] = level
            self.throttle[b] = level < THROTTLE_TOKENS * TOKEN

    def word(self):
        return sum(int(bit) << b for b, bit in enumerate(self.throttle))


class LatePort:
    # decides each cycle from the throttle bit it saw in the cycle before
    def __init__(self, seen=False):
        self.seen = seen

    def inject(self, wants, throttle_now):
        allowed = wants and not self.seen
        self.seen = throttle_now
        return int(allowed)


# in-flight counts and the stop rule

def ready_allowed(counts, stop=INFLIGHT_STOP):
    return counts[0] < stop and counts[1] < stop


class PortFlow:
    def __init__(self, hold_depth=HOLD_DEPTH, stop=INFLIGHT_STOP, ready_from_next=True):
        self.hold_depth = hold_depth
        self.stop = stop
        self.ready_from_next = ready_from_next
        self.s0 = None
        self.s1 = None
        self.queue = deque()
        self.ready_reg = False
        self.count = [0, 0]
        self.gen = 0
        self.drain = set()
        self.next_id = 0
        self.counted = {}
        self.max_count = 0
        self.filled = False

    def step(self, offer, target=None, completions=(), enable=True):
        ready = self.ready_reg
        accepted = None
        if offer and ready:
            accepted = (self.next_id, target)
            self.next_id += 1

        counts_before = list(self.count)
        queued_before = len(self.queue)

        # replay of the head, or S0 into S1 or the queue
        enter = None
        if self.queue and self.queue[0][1] not in self.drain:
            enter = self.queue.popleft()
        if self.s0 is not None:
            request = self.s0
            held = bool(self.queue) or enter is not None or request[1] in self.drain
            if held:
                assert len(self.queue) < self.hold_depth, "hold queue overflow"
                self.queue.append(request)
            else:
                enter = request
            self.s0 = None
        self.s0 = accepted
        self.filled = queued_before < self.hold_depth and len(self.queue) == self.hold_depth

        # counted once, on entering S1
        if enter is not None:
            assert enter[0] not in self.counted, "request counted twice"
            self.counted[enter[0]] = self.gen
            self.count[self.gen] += 1
        self.s1 = enter

        for gen in completions:
            assert self.count[gen] > 0, "completion with nothing in flight"
            self.count[gen] -= 1

        assert max(self.count) <= INFLIGHT_MAX, "in-flight count wrapped"
        self.max_count = max(self.max_count, *self.count)

        counts = self.count if self.ready_from_next else counts_before
        replay_pending = bool(self.queue) and self.queue[0][1] not in self.drain
        room = len(self.queue) + (self.s0 is not None) < self.hold_depth
        self.ready_reg = enable and ready_allowed(counts, self.stop) and not replay_pending and room
        return ready, self.s1

    def start_drain(self, ranges):
        self.drain = set(ranges)
        self.gen ^= 1

    def end_drain(self):
        self.drain = set()


# status and interrupt

class StatusFlags:
    # STATUS 13:8, IRQ_ENABLE 13:8 and irq, one clk edge a step. A queue's fill
    # is registered at the edge at which its count reaches the depth, and
    # HOLD_FULL is set at the next edge.
    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.irq_enable = IRQ_ENABLE_RESET
        self.fill = False
        self.irq = False

    def step(self, events=0, filled=(), clear=0, enable=None, core_reset=False):
        if core_reset:
            self.reset()
            return
        irq = bool(self.status & self.irq_enable & IRQ_MASK)
        sets = (events & STICKY_MASK) | (int(self.fill) << STATUS_HOLD_FULL)
        self.status = (self.status & ~(clear & IRQ_MASK)) | sets
        self.fill = any(filled)
        if enable is not None:
            self.irq_enable = enable & IRQ_MASK
        self.irq = irq
