import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import sbb_model as m  # noqa: E402


def window_addr(base, range_index, offset=0):
    return (base << 32) | (range_index << 21) | offset


# decode and response

def test_in_window_valid_entry_is_remapped():
    cfg = m.Config(window_base=0x1234)
    addr = window_addr(0x1234, 0x155, 0x1ABCD)
    entry = m.pack_entry(1, 1, 0x2AA)
    rsp = m.respond(addr, 2, 1, entry, cfg)
    assert rsp.addr == window_addr(0x1234, 0x2AA, 0x1ABCD)
    assert rsp.die == 1
    assert rsp.req_class == 2
    assert rsp.gen == 1


def test_invalid_entry_and_outside_window_pass_through():
    cfg = m.Config(window_base=0x1234, die_bit=40)
    inside = window_addr(0x1234, 3, 0x40)
    outside = window_addr(0x1235, 3, 0x40) | (1 << 40)
    invalid = m.pack_entry(0, 1, 0x7FF)
    assert m.respond(inside, 0, 0, invalid, cfg) == m.Response(inside, (inside >> 40) & 1, 0, 0)
    valid = m.pack_entry(1, 0, 9)
    assert m.respond(outside, 3, 1, valid, cfg) == m.Response(outside, 1, 3, 1)


def test_alias_outside_window_never_matches_a_draining_range():
    cfg = m.Config(window_base=0x0042)
    alias = window_addr(0x0043, 17)
    assert not m.hits_drain(alias, cfg, True, {17})
    assert m.hits_drain(window_addr(0x0042, 17), cfg, True, {17})
    assert not m.hits_drain(window_addr(0x0042, 17), cfg, False, {17})


def test_table_geometry():
    assert m.table_position(0) == (0, 0, 0)
    assert m.table_position(0x7FF) == (1, 255, 3)
    assert m.table_position(0x406) == (1, 1, 2)
    assert m.row_number(0x406) == 0x101
    words = [0x8001, 0x4002, 0x0003, 0xC7FF]
    row = m.pack_row(words, 16)
    assert row >> 48 == 0xC7FF
    assert m.unpack_row(row, 16) == words


# tables

def test_initialise_default_layout():
    cfg = m.Config(die_id=1, near_base=100, near_count=1024, far_base=7)
    tables = m.Tables()
    tables.initialise(cfg)
    assert tables.remap[0][0] == m.pack_entry(1, 1, 100)
    assert tables.remap[0][1023] == m.pack_entry(1, 1, 1123)
    assert tables.remap[0][1024] == m.pack_entry(1, 0, 7)
    assert tables.remap[0][2047] == m.pack_entry(1, 0, 7 + 1023)
    assert tables.replicas_equal()
    assert tables.count[1][5] == m.pack_count_word(0, 1, 105)
    assert tables.count[0][1500] == m.pack_count_word(0, 0, 7 + 476)
    assert tables.owner[100] == m.pack_owner(0)
    assert tables.owner[1123] == m.pack_owner(1023)
    assert tables.owner[99] == 0
    assert tables.owner[1124] == 0


@pytest.mark.parametrize("near_count", [0, 2048])
def test_initialise_single_pool(near_count):
    cfg = m.Config(near_count=near_count)
    tables = m.Tables()
    tables.initialise(cfg)
    near = [m.unpack_count_word(word)[1] for word in tables.count[0]]
    assert sum(near) == near_count
    assert sum(1 for word in tables.owner if word) == near_count
    ranking = m.rank(tables)
    assert (ranking.hot is None) == (near_count == 2048)
    assert (ranking.cold is None) == (near_count == 0)
    assert not m.swap_wanted(ranking, 0, cfg)


def test_swap_updates_every_table_and_twice_restores():
    cfg = m.Config(die_id=0, near_base=0, near_count=1024, far_base=0)
    tables = m.Tables()
    tables.initialise(cfg)
    for _ in range(40):
        tables.sample(1, 1500)
    before = (list(tables.remap[0]), [list(c) for c in tables.count], list(tables.owner))

    result = m.epoch(tables, cfg, near_sum=0, reused_inflight=False)
    assert result.outcome == "swap"
    assert (result.ranking.hot, result.ranking.cold) == (1500, 0)
    assert result.command == m.Command(1, 1, 476, 0, 0)

    m.finish_swap(tables, 1500, 0, result.command, error=False)
    assert tables.remap[0][1500] == m.pack_entry(1, 0, 0)
    assert tables.remap[0][0] == m.pack_entry(1, 1, 476)
    assert tables.replicas_equal()
    assert tables.count[1][1500] == m.pack_count_word(20, 1, 0)
    assert tables.count[0][1500] == m.pack_count_word(0, 1, 0)
    assert tables.count[0][0] == m.pack_count_word(0, 0, 476)
    assert tables.owner[0] == m.pack_owner(1500)

    back = m.copy_command(tables, m.Ranking(0, 0, 1500, 0), cfg)
    m.apply_swap(tables, 0, 1500, back)
    assert tables.remap[0] == before[0]
    assert tables.owner == before[2]
    for port in range(2):
        assert [w >> m.WORD_NEAR for w in tables.count[port]] == [w >> m.WORD_NEAR for w in before[1][port]]


def test_copy_error_leaves_tables_unchanged():
    cfg = m.Config()
    tables = m.Tables()
    tables.initialise(cfg)
    for _ in range(100):
        tables.sample(0, 2000)
    result = m.epoch(tables, cfg, 0, False)
    snapshot = (list(tables.remap[0]), list(tables.remap[1]), [list(c) for c in tables.count], list(tables.owner))
    assert m.finish_swap(tables, result.ranking.hot, result.ranking.cold, result.command, error=True) == "copy_error"
    assert snapshot == (tables.remap[0], tables.remap[1], tables.count, tables.owner)


def test_table_access_by_command():
    tables = m.Tables()
    tables.initialise(m.Config())
    tables.write(m.TABLE_REMAP, 77, 0x1_C123)
    assert tables.remap[0][77] == tables.remap[1][77] == 0xC123
    assert tables.read(m.TABLE_REMAP, 77) == 0xC123
    tables.write(m.TABLE_COUNT1, 77, 0xDEAD_BEEF)
    assert tables.read(m.TABLE_COUNT1, 77) == 0xDEAD_BEEF
    assert tables.read(m.TABLE_COUNT0, 77) == m.pack_count_word(0, 1, 77)
    tables.write(m.TABLE_OWNER, 5, m.pack_owner(1999))
    assert tables.read(m.TABLE_OWNER, 5) == 0x8000 | 1999


# ranking

def ranked_tables(samples, cfg=None):
    cfg = cfg or m.Config()
    tables = m.Tables()
    tables.initialise(cfg)
    for (port, index), count in samples.items():
        for _ in range(count):
            tables.sample(port, index)
    return cfg, tables


def test_hottest_near_range_is_passed_over_for_the_hottest_far_range():
    cfg, tables = ranked_tables({(0, 10): 500, (0, 1800): 300, (1, 1900): 200})
    ranking = m.rank(tables)
    assert ranking.hot == 1800
    assert ranking.hot_sum == 300
    assert ranking.cold == 0
    assert m.copy_command(tables, ranking, cfg) == m.Command(1, 1, 1800 - 1024, 0, 0)


def test_both_ports_are_added():
    _, tables = ranked_tables({(0, 1100): 30, (1, 1100): 30, (1, 1200): 50})
    ranking = m.rank(tables)
    assert (ranking.hot, ranking.hot_sum) == (1100, 60)


def test_ties_go_to_the_lower_index():
    _, tables = ranked_tables({(0, 1300): 7, (1, 1200): 7})
    ranking = m.rank(tables)
    assert ranking.hot == 1200
    assert ranking.cold == 0
    for index in range(1024):
        tables.sample(0, index)
    tables.count[0][600] = m.pack_count_word(0, 1, 600)
    tables.count[0][400] = m.pack_count_word(0, 1, 400)
    assert m.rank(tables).cold == 400


def test_hysteresis_and_threshold_are_strict():
    cfg = m.Config(hysteresis=16, near_threshold=1000)
    _, tables = ranked_tables({(0, 1500): 16}, cfg)
    ranking = m.rank(tables)
    assert not m.swap_wanted(ranking, 0, cfg)
    tables.sample(1, 1500)
    ranking = m.rank(tables)
    assert ranking.hot_sum == 17
    assert m.swap_wanted(ranking, 999, cfg)
    assert not m.swap_wanted(ranking, 1000, cfg)


def test_scan_halves_counts_and_keeps_residency():
    _, tables = ranked_tables({(0, 1500): 9, (1, 3): 4})
    tables.count[1][7] = m.pack_count_word(m.COUNT_MAX, 1, 7)
    m.halve(tables)
    assert tables.count[0][1500] == m.pack_count_word(4, 0, 476)
    assert tables.count[1][3] == m.pack_count_word(2, 1, 3)
    assert tables.count[1][7] == m.pack_count_word(m.COUNT_MAX >> 1, 1, 7)


def test_counts_saturate():
    tables = m.Tables()
    tables.initialise(m.Config())
    tables.count[0][9] = m.pack_count_word(m.COUNT_MAX, 1, 9)
    tables.sample(0, 9)
    assert tables.count[0][9] == m.pack_count_word(m.COUNT_MAX, 1, 9)


def test_swap_is_skipped_while_the_reused_generation_has_requests():
    _, tables = ranked_tables({(0, 1500): 100})
    result = m.epoch(tables, m.Config(), 0, reused_inflight=True)
    assert result.outcome == "skipped"
    assert result.command is None


# occupancy filter

def run_filter(filt, inputs_by_cycle):
    trace = []
    for inputs in inputs_by_cycle:
        filt.step(inputs)
        trace.append(list(filt.level))
    return trace


def measured_impulse_response(channel=0):
    taps = {}
    for offset in range(m.DECIMATION):
        filt = m.OccupancyFilter(gating=False)
        for cycle in range(200):
            inputs = [0] * m.CHANNELS
            if cycle == offset:
                inputs[channel] = 1
            decimating = filt.phase == channel
            filt.step(inputs)
            if decimating:
                taps[cycle - offset] = filt.level[channel]
    return taps


def test_impulse_response_is_63_samples_long():
    taps = measured_impulse_response(channel=5)
    support = sorted(lag for lag, value in taps.items() if value)
    assert len(support) == 2 * m.DECIMATION - 1 == 63
    assert support == list(range(support[0], support[0] + 63))
    values = [taps[lag] for lag in support]
    assert values == values[::-1]
    assert max(values) == m.DECIMATION
    assert sum(values) == m.DECIMATION ** m.ORDER == 1024
    assert {lag: taps[lag] for lag in support} == m.impulse_taps()


def test_occupancy_channels_and_filtered_word():
    occ = sum((c + 1) << (8 * c) for c in range(m.CHANNELS))
    assert m.split_occupancy(occ) == [c + 1 for c in range(m.CHANNELS)]
    filt = m.OccupancyFilter(gating=False)
    filt.level[31] = 261120
    filt.level[0] = 5
    assert filt.filtered() == (261120 << (18 * 31)) | 5


def test_dc_gain_and_full_scale():
    filt = m.OccupancyFilter(gating=False)
    inputs = [1] * 16 + [255] * 16
    run_filter(filt, [inputs] * 200)
    assert filt.level[:16] == [1024] * 16
    assert filt.level[16:] == [261120] * 16
    assert filt.far_sum == 16 * 261120 < 1 << m.SUM_W


def test_wrap_around_output_equals_direct_convolution():
    rng = random.Random(7)
    taps = m.impulse_taps()
    filt = m.OccupancyFilter(gating=False)
    history = []
    for cycle in range(6000):
        burst = rng.random() < 0.5
        inputs = [rng.choice((0, 255)) if burst else rng.randrange(256) for _ in range(m.CHANNELS)]
        decimating = filt.phase
        filt.step(inputs)
        history.append(inputs)
        expected = sum(value * history[cycle - lag][decimating]
                       for lag, value in taps.items() if cycle - lag >= 0)
        assert 0 <= filt.level[decimating] <= 261120
        if cycle >= 2 * m.DECIMATION + 2:
            assert filt.level[decimating] == expected


@pytest.mark.parametrize("phase", range(m.DECIMATION))
def test_group_clear_is_exact_at_every_phase(phase):
    rng = random.Random(phase)
    gated = m.OccupancyFilter(gating=True)
    ungated = m.OccupancyFilter(gating=False)
    busy = 100 + phase
    quiet = 300
    for cycle in range(busy + quiet + 200):
        if cycle < busy:
            inputs = [255] * m.CHANNELS
        elif cycle < busy + quiet:
            inputs = [0] * m.CHANNELS
        else:
            inputs = [rng.randrange(256) if rng.random() < 0.3 else 0 for _ in range(m.CHANNELS)]
        if cycle == busy:
            assert gated.phase == (busy % m.DECIMATION)
        gated.step(inputs)
        ungated.step(inputs)
        assert gated.level == ungated.level
        assert gated.near_sum == ungated.near_sum
        assert gated.far_sum == ungated.far_sum
    assert gated.clears == [1, 1]


def test_no_clear_before_128_zero_cycles():
    filt = m.OccupancyFilter(gating=True)
    run_filter(filt, [[9] * m.CHANNELS] * 80)
    run_filter(filt, [[0] * m.CHANNELS] * 127)
    assert filt.clears == [0, 0]
    assert any(filt.integrator1)
    run_filter(filt, [[0] * 16 + [3] + [0] * 15])
    assert filt.clears == [1, 0]
    run_filter(filt, [[0] * m.CHANNELS] * 127)
    assert filt.clears == [1, 0]
    run_filter(filt, [[0] * m.CHANNELS])
    assert filt.clears == [1, 1]


def test_cleared_group_is_gated_until_an_input_is_nonzero():
    filt = m.OccupancyFilter(gating=True)
    run_filter(filt, [[0] * m.CHANNELS] * 128)
    zeros = [0] * m.CHANNELS
    assert not filt.group_enabled(0, zeros)
    assert filt.group_enabled(0, [1] + [0] * 31)
    assert not filt.group_enabled(1, [1] + [0] * 31)


# throttle

def test_smallest_rate_scaled_by_an_eighth_is_nonzero_and_exact():
    assert m.scaled_rate(1, 3) == 1
    assert m.scaled_rate(1, 3) * 8 == 1 << (m.BUCKET_FRACTION - m.RATE_FRACTION)
    for rate in list(range(1, 4096)) + [(1 << m.RATE_W) - 1]:
        for shift in range(4):
            assert m.scaled_rate(rate, shift) << shift == rate << (m.BUCKET_FRACTION - m.RATE_FRACTION)


def test_scale_selection():
    thresholds = (100, 200, 300)
    assert [m.rate_shift(v, thresholds) for v in (99, 100, 199, 200, 299, 300)] == [0, 1, 1, 2, 2, 3]


def test_reset_and_burst_floor():
    cfg = m.Config()
    throttle = m.Throttle(cfg)
    assert throttle.buckets == [16 * m.TOKEN] * 32
    assert throttle.word() == 0
    assert m.burst_register(0) == 0xC00
    assert m.burst_register(0xBFF) == 0xC00
    assert m.burst_register(0xC01) == 0xC01


def test_injection_vector_maps_port_and_class():
    vector = m.injection_vector(0b1000_0010, (3 << 14) | (2 << 2))
    assert [b for b, v in enumerate(vector) if v] == [4 * 1 + 2, 4 * 7 + 3]


def run_bucket(start, in_register, seen, rate, cycles=40):
    cfg = m.Config(rate=(rate, 0, 0, 0))
    throttle = m.Throttle(cfg)
    throttle.buckets[0] = start
    throttle.throttle[0] = start < m.THROTTLE_TOKENS * m.TOKEN
    port = m.LatePort(seen)
    registered = in_register
    lowest = start
    spent = 0
    for _ in range(cycles):
        pin = port.inject(True, throttle.throttle[0])
        vector = [0] * 32
        vector[0] = registered
        throttle.step(vector, 0, cfg)
        spent += registered
        registered = pin
        lowest = min(lowest, throttle.buckets[0])
    return lowest, spent


@pytest.mark.parametrize("rate", [0, 1, 0x400 >> 3])
def test_late_port_overdraws_by_at_most_two_injections(rate):
    for eighths in range(8, 33):
        start = eighths * m.TOKEN // 8
        for in_register in (0, 1):
            for seen in (False, True):
                lowest, _ = run_bucket(start, in_register, seen, rate)
                # a fresh crossing of three tokens leaves at least two, so only a start below two overdraws
                assert lowest >= min(start, 2 * m.TOKEN) - 2 * m.TOKEN
                assert lowest >= -2 * m.TOKEN
                assert lowest > m.BUCKET_MIN


@pytest.mark.parametrize("rate", [0, 1, 5, 0x80, 0x400])
def test_late_port_never_overdraws_from_a_full_bucket(rate):
    cfg = m.Config(rate=(rate, rate, rate, rate))
    for shift_sum in (0, 0x3FFFFF):
        far = (0, 0, 0) if shift_sum else cfg.far_threshold
        run_cfg = m.Config(rate=cfg.rate, far_threshold=far)
        throttle = m.Throttle(run_cfg)
        port = m.LatePort()
        registered = 0
        for _ in range(400):
            pin = port.inject(True, throttle.throttle[0])
            vector = [0] * 32
            vector[0] = registered
            throttle.step(vector, shift_sum, run_cfg)
            registered = pin
            assert throttle.buckets[0] >= 0


# in-flight counts

@pytest.mark.parametrize("ready_from_next", [True, False])
@pytest.mark.parametrize("depth", [m.HOLD_DEPTH_MIN, m.HOLD_DEPTH, m.HOLD_DEPTH_MAX])
def test_inflight_count_stops_before_it_can_wrap(depth, ready_from_next):
    bound = m.INFLIGHT_STOP + depth + 2
    assert m.INFLIGHT_STOP + m.HOLD_DEPTH_MAX + 2 <= m.INFLIGHT_MAX
    for seed in range(4):
        rng = random.Random(seed)
        flow = m.PortFlow(hold_depth=depth, ready_from_next=ready_from_next)
        drain_end = None
        for cycle in range(12000):
            near_stop = max(flow.count) >= m.INFLIGHT_STOP - 3 * depth
            if drain_end is None and rng.random() < (0.05 if near_stop else 0.0005):
                flow.start_drain({rng.randrange(4)})
                drain_end = cycle + rng.randrange(1, 40)
            elif drain_end == cycle:
                flow.end_drain()
                drain_end = None
            flow.step(True, rng.randrange(4))
            if ready_from_next and max(flow.count) >= m.INFLIGHT_STOP:
                assert not flow.ready_reg
        assert m.INFLIGHT_STOP <= flow.max_count <= bound


def test_every_request_is_counted_once_and_the_counts_return_to_zero():
    rng = random.Random(3)
    flow = m.PortFlow(hold_depth=12)
    owed = []
    for cycle in range(20000):
        if cycle < 18000 and rng.random() < 0.004:
            if flow.drain:
                flow.end_drain()
            else:
                flow.start_drain({rng.randrange(3), rng.randrange(3)})
        if cycle == 18000:
            flow.end_drain()
        due = [gen for when, gen in owed if when == cycle]
        owed = [(when, gen) for when, gen in owed if when != cycle]
        _, entered = flow.step(cycle < 18000 and rng.random() < 0.9, rng.randrange(3), due)
        if entered is not None:
            owed.append((cycle + rng.randrange(5, 400), flow.counted[entered[0]]))
    assert not owed
    assert flow.count == [0, 0]
    assert not flow.queue
    assert len(flow.counted) == flow.next_id


# STATUS.HOLD_FULL and irq

HOLD_FULL = 1 << m.STATUS_HOLD_FULL


def fill_during_drain(flow, flags, requests, steps=40):
    """Steps of flow and flags while the port sends requests to a draining range; the HOLD_FULL bit after each."""
    flow.start_drain({5})
    seen = []
    for cycle in range(steps):
        flow.step(cycle < requests, 5)
        flags.step(filled=[flow.filled])
        seen.append((flow.filled, bool(flags.status & HOLD_FULL)))
    return seen


def test_id_value():
    assert m.ID_VALUE == 0x5BB0_0101


def test_hold_full_is_set_at_the_edge_after_the_fill():
    flow = m.PortFlow(hold_depth=12)
    flags = m.StatusFlags()
    flow.step(False)
    seen = fill_during_drain(flow, flags, 20)
    fills = [cycle for cycle, (filled, _) in enumerate(seen) if filled]
    assert len(fills) == 1
    assert [full for _, full in seen] == [cycle > fills[0] for cycle in range(len(seen))]


def test_one_entry_short_of_full_sets_nothing():
    flow = m.PortFlow(hold_depth=12)
    flags = m.StatusFlags()
    flow.step(False)
    seen = fill_during_drain(flow, flags, 11)
    assert len(flow.queue) == 11
    assert not any(filled or full for filled, full in seen)


def test_clear_while_full_holds_until_the_queue_fills_again():
    flow = m.PortFlow(hold_depth=12)
    flags = m.StatusFlags()
    flow.step(False)
    fill_during_drain(flow, flags, 20)
    assert flags.status & HOLD_FULL
    flags.step(clear=HOLD_FULL)
    for _ in range(10):
        flow.step(True, 5)
        flags.step(filled=[flow.filled])
    assert len(flow.queue) == 12
    assert not flags.status & HOLD_FULL
    flow.end_drain()
    for _ in range(30):
        flow.step(False)
        flags.step(filled=[flow.filled])
        assert not flags.status & HOLD_FULL
    assert not flow.queue
    fill_during_drain(flow, flags, 20)
    assert flags.status & HOLD_FULL


def test_set_and_clear_at_one_edge_leave_hold_full_set():
    for offset, expected in ((-1, True), (0, True), (1, False)):
        flags = m.StatusFlags()
        set_edge = 1
        for edge in range(4):
            flags.step(filled=[edge == set_edge - 1], clear=HOLD_FULL if edge == set_edge + offset else 0)
        assert bool(flags.status & HOLD_FULL) == expected


def test_either_port_sets_hold_full_once():
    flags = m.StatusFlags()
    flags.step(filled=[True, True])
    flags.step()
    assert flags.status == HOLD_FULL
    flags.step(filled=[False, True])
    flags.step(clear=HOLD_FULL)
    assert flags.status == HOLD_FULL


def test_core_reset_clears_hold_full_and_its_enable():
    flags = m.StatusFlags()
    flags.step(enable=HOLD_FULL, filled=[True])
    flags.step()
    flags.step()
    assert flags.irq
    flags.step(core_reset=True)
    assert flags.status == 0
    assert flags.irq_enable == m.IRQ_ENABLE_RESET
    assert not flags.irq


def test_irq_follows_status_and_enable_one_edge_late():
    flags = m.StatusFlags()
    flags.step(enable=0)
    flags.step(filled=[True])
    flags.step()
    assert flags.status == HOLD_FULL
    flags.step()
    assert not flags.irq
    flags.step(enable=HOLD_FULL)
    assert not flags.irq
    flags.step()
    assert flags.irq
    swap_done = 1 << m.STATUS_SWAP_DONE
    flags.step(events=swap_done, enable=HOLD_FULL | swap_done)
    flags.step(clear=HOLD_FULL)
    flags.step()
    assert flags.irq
    flags.step(clear=swap_done)
    assert flags.irq
    flags.step()
    assert not flags.irq



# 8 GB window

W8 = m.WINDOW_8GB


def test_window_geometry_of_both_sizes():
    assert (m.WINDOW_4GB.ranges, m.WINDOW_4GB.slots, m.WINDOW_4GB.window_shift) == (2048, 4, 32)
    assert (W8.ranges, W8.slots, W8.window_shift) == (4096, 8, 33)
    assert m.WINDOW_4GB.window_mask == 0xFFFF
    assert W8.window_mask == 0xFFFE
    assert m.WINDOW_4GB.id_value == 0x5BB0_0101
    assert W8.id_value == 0x5BB0_0201


def test_wide_window_compares_bits_47_to_33():
    base = 0x0ABC
    inside = (base << 32) | (1 << 32) | (0x7FF << 21)
    assert m.in_window(inside, base, W8)
    assert m.range_of(inside, W8) == 0xFFF
    assert not m.in_window(inside ^ (1 << 33), base, W8)
    assert m.in_window(inside, base | 1, W8)
    assert not m.in_window(inside, base, m.WINDOW_4GB)


def test_wide_window_response_takes_a_12_bit_frame():
    cfg = m.Config(window_base=0x0ABC, die_bit=40, window=W8)
    addr = (0x0ABC << 32) | (0xFFF << 21) | 0x1F00D
    rsp = m.respond(addr, 1, 0, m.pack_entry(1, 1, 0x801, W8), cfg)
    assert rsp.addr == (0x0ABC << 32) | (0x801 << 21) | 0x1F00D
    assert rsp.die == 1
    alias = addr ^ (1 << 33)
    assert m.respond(alias, 1, 0, m.pack_entry(1, 1, 0x801, W8), cfg).addr == alias
    assert not m.hits_drain(alias, cfg, True, {0xFFF})
    assert m.hits_drain(addr, cfg, True, {0xFFF})


def test_wide_table_words_and_geometry():
    assert m.pack_entry(1, 0, 0xFFF, W8) == 0x8FFF
    assert m.unpack_entry(0xBFFF, W8) == (1, 0, 0xFFF)
    assert m.unpack_entry(0xBFFF) == (1, 0, 0x7FF)
    assert m.pack_count_word(5, 1, 0xFFF, W8) == 0x1FFF_0005
    assert m.unpack_count_word(0xFFFF_FFFF, W8) == (0xFFFF, 1, 0xFFF)
    assert m.pack_owner(4095, W8) == 0x8FFF
    assert m.table_position(4095, W8) == (1, 255, 7)
    assert m.table_position(2048, W8) == (1, 0, 0)
    assert m.table_position(2047, W8) == (0, 255, 7)
    assert m.row_number(4095, W8) == 511
    words = list(range(0x8000, 0x8008))
    assert m.unpack_row(m.pack_row(words, 16), 16, W8.slots) == words


def test_wide_initialise_with_a_high_base_and_a_full_near_pool():
    cfg = m.Config(die_id=1, near_base=2500, near_count=4096, far_base=3000, window=W8)
    tables = m.Tables(W8)
    tables.initialise(cfg)
    assert tables.remap[0][0] == m.pack_entry(1, 1, 2500, W8)
    assert tables.remap[1][1595] == m.pack_entry(1, 1, 4095, W8)
    assert tables.remap[0][1596] == m.pack_entry(1, 1, 0, W8)
    assert tables.remap[0][4095] == m.pack_entry(1, 1, 2499, W8)
    assert tables.count[1][4095] == m.pack_count_word(0, 1, 2499, W8)
    assert tables.owner[0] == m.pack_owner(1596, W8)
    assert tables.owner[2499] == m.pack_owner(4095, W8)
    assert all(tables.owner)
    assert m.rank(tables).hot is None


def test_wide_reserved_near_count_initialises_as_4096():
    reserved = m.Tables(W8)
    reserved.initialise(m.Config(near_base=2048, near_count=5000, window=W8))
    full = m.Tables(W8)
    full.initialise(m.Config(near_base=2048, near_count=4096, window=W8))
    assert (reserved.remap, reserved.count, reserved.owner) == (full.remap, full.count, full.owner)


def test_wide_far_pool_wraps_modulo_4096():
    cfg = m.Config(die_id=0, near_base=3000, near_count=2000, far_base=2100, window=W8)
    tables = m.Tables(W8)
    tables.initialise(cfg)
    assert tables.remap[0][1999] == m.pack_entry(1, 0, (3000 + 1999) % 4096, W8)
    assert tables.remap[0][2000] == m.pack_entry(1, 1, 2100, W8)
    assert tables.remap[0][4095] == m.pack_entry(1, 1, (2100 + 2095) % 4096, W8)
    assert tables.owner[903] == m.pack_owner(1999, W8)
    assert tables.owner[904] == 0


def test_wide_ranking_within_a_row_of_eight():
    cfg = m.Config(die_id=0, near_count=0, far_base=3000, window=W8)
    tables = m.Tables(W8)
    tables.initialise(cfg)
    for r, frame in ((3000, 2222), (3005, 2223), (2048, 2224)):
        for port in range(2):
            tables.count[port][r] = m.pack_count_word(0, 1, frame, W8)
    tables.count[0][2048] = m.pack_count_word(5, 1, 2224, W8)
    tables.count[0][4095] = m.pack_count_word(1000, 0, 2999, W8)
    tables.count[1][4088] = m.pack_count_word(999, 0, 2992, W8)
    ranking = m.rank(tables)
    assert (ranking.hot, ranking.hot_sum, ranking.cold, ranking.cold_sum) == (4095, 1000, 3000, 0)
    command = m.copy_command(tables, ranking, cfg)
    assert command == m.Command(1, 1, 2999, 0, 2222)
    m.apply_swap(tables, ranking.hot, ranking.cold, command)
    assert tables.remap[0][4095] == m.pack_entry(1, 0, 2222, W8)
    assert tables.remap[1][3000] == m.pack_entry(1, 1, 2999, W8)
    assert tables.count[0][4095] == m.pack_count_word(1000, 1, 2222, W8)
    assert tables.owner[2222] == m.pack_owner(4095, W8)

    # equal sums in one row go to the lower index
    tables.count[0][4089] = m.pack_count_word(800, 0, 2993, W8)
    tables.count[0][4093] = m.pack_count_word(800, 0, 2997, W8)
    tables.count[1][4088] = m.pack_count_word(0, 0, 2992, W8)
    tables.count[0][4095] = m.pack_count_word(3, 1, 2222, W8)
    tables.count[0][3005] = m.pack_count_word(3, 1, 2223, W8)
    tables.count[0][2048] = m.pack_count_word(3, 1, 2224, W8)
    tables.count[1][3005] = m.pack_count_word(0, 1, 2223, W8)
    ranking = m.rank(tables)
    assert (ranking.hot, ranking.cold) == (4089, 2048)


def test_wide_scan_halves_and_keeps_frame_and_spare_bits():
    tables = m.Tables(W8)
    tables.initialise(m.Config(near_base=2048, near_count=4096, window=W8))
    tables.count[1][4095] = 0xE000_0000 | m.pack_count_word(9, 1, 0xFFF, W8)
    m.halve(tables)
    assert tables.count[1][4095] == 0xE000_0000 | m.pack_count_word(4, 1, 0xFFF, W8)
