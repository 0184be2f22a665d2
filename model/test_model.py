"""Unit tests of the reference model."""

import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_sine_table  # noqa: E402
import pic_model as pm  # noqa: E402


# Gold sequence against the textbook form of TS 36.211 section 7.2

def textbook_gold(c_init, length):
    nc = 1600
    x1 = [0] * (nc + length + 31)
    x2 = [0] * (nc + length + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(nc + length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


@pytest.mark.parametrize("cell_id, subframe, symbol", [(0, 0, 0), (1, 3, 4), (101, 9, 11), (503, 7, 13),
                                                       (250, 5, 6), (37, 0, 12)])
def test_gold_matches_textbook(cell_id, subframe, symbol):
    c_init = pm.c_init_for(cell_id, subframe, symbol)
    pm._gold_cache.clear()
    assert pm.gold_bits(c_init, 540) == textbook_gold(c_init, 540)


def test_c_init():
    # slot 1, symbol 0 of the slot (symbol 7), cell 0: 1024 * (7*2 + 1) + 1
    assert pm.c_init_for(0, 0, 7) == 1024 * 15 + 1
    assert pm.c_init_for(3, 2, 5) == 1024 * (7 * 5 + 6) * 7 + 7


def test_pilot_bits_use_offset():
    cell = pm.Cell(cell_id=12, offset=100)
    bits = textbook_gold(pm.c_init_for(12, 4, 11), 2 * 112)
    for m in range(12):
        assert pm.pilot_bits(cell, 4, 11, m) == (bits[2 * (m + 100)], bits[2 * (m + 100) + 1])


# sine table and phasors

def test_sine_table():
    table = gen_sine_table.sine_table()
    assert len(table) == 129
    assert table[0] == 0 and table[128] == 1024 and table[64] == 724
    for index, value in enumerate(table):
        assert abs(value - 1024 * math.sin(2 * math.pi * index / 512)) <= 0.5
    assert pm.SINE == table
    assert all(later >= earlier for earlier, later in zip(table, table[1:]))


def test_phasor_quadrants():
    assert pm.phasor(0) == (1024, 0)
    assert pm.phasor(0x4000) == (0, 1024)
    assert pm.phasor(0x8000) == (-1024, 0)
    assert pm.phasor(0xC000) == (0, -1024)
    assert pm.phasor(0x2000) == (724, 724)
    assert pm.phasor(0x7F) == (1024, 0)
    assert pm.phasor(0x80) == (1024, 13)


def test_phase_step_wraps():
    assert pm.phase_step(0, 1) == (-7) & 0xFFFF
    assert pm.phase_step(7, 1023) == 7 * 1023
    assert pm.phase_step(0, 1023) == (-7 * 1023) & 0xFFFF


# rounding and saturation

def test_round_half_up():
    assert [pm.round_shift(value, 1) for value in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert pm.round_shift(-512, 10) == 0
    assert pm.round_shift(-513, 10) == -1
    assert pm.round_shift(511, 10) == 0
    assert pm.round_shift(512, 10) == 1


def test_saturation():
    assert pm.saturate(40000, 16) == 32767
    assert pm.saturate(-40000, 16) == -32768
    assert pm.saturate(1 << 27, 28) == (1 << 27) - 1
    assert pm.saturate(-(1 << 27) - 5, 28) == -(1 << 27)
    assert pm.accumulate(((1 << 27) - 10, -(1 << 27) + 3), (20, -4)) == ((1 << 27) - 1, -(1 << 27))


def test_estimate_corners():
    most_negative = pm.join_re(-32768, -32768)
    # a = b = -1: (32768 + 32768 + 1) >> 1 saturates
    assert pm.estimate(most_negative, 1, 1) == (32767, 0)
    assert pm.estimate(most_negative, 0, 0) == (-32768, 0)
    # a = b = 1: eI = (I + Q + 1) >> 1, eQ = (Q - I + 1) >> 1
    assert pm.estimate(pm.join_re(-1, 0), 0, 0) == (0, 1)
    assert pm.estimate(pm.join_re(-3, 0), 0, 0) == (-1, 2)
    assert pm.estimate(pm.join_re(-2, -1), 0, 0) == (-1, 1)


def test_output_saturates():
    # a = 1, b = -1: x = (gI + gQ, gQ - gI) = (-2000, 2000)
    assert pm.cancel_re(pm.join_re(32000, -32000), (-2000, 0), 0, 1) == pm.join_re(32767, -32768)


def test_derotation_never_reaches_17_bits():
    worst = max(abs(pm.derotate((-32768, -32768), pm.phasor(phase))[0]) for phase in range(0, 1 << 16, 128))
    assert worst < 1 << 16


def test_counter_saturates():
    model = pm.PicModel([])
    model.counters["res_dropped"] = 0xFFFE
    model.count_event("res_dropped")
    model.count_event("res_dropped")
    assert model.counters["res_dropped"] == 0xFFFF


# one pilot worked by hand

def test_hand_worked_pilot():
    re_word = pm.join_re(1000, -500)
    alpha, beta = 0, 1
    # a = 1, b = -1: eI = (1000 + 500 + 1) >> 1, eQ = (-500 + 1000 + 1) >> 1
    value = pm.estimate(re_word, alpha, beta)
    assert value == (750, 250)

    # 45 degrees: C = S = 724
    table_entry = pm.phasor(0x2000)
    rotated = pm.derotate(value, table_entry)
    # (750*724 + 250*724 + 512) >> 10 = 707, (250*724 - 750*724 + 512) >> 10 = -354
    assert rotated == (707, -354)
    word = pm.accumulate((0, 0), rotated)

    # c = 1, L = 0: (1061*724 + 512) >> 10 = 750, (353*724 + 512) >> 10 = 250
    pilot = pm.reconstruct(word, table_entry, 1)
    assert pilot == (750, 250)
    assert pm.cancel_re(re_word, pilot, alpha, beta) == pm.join_re(0, 0)

    # c = 3 shifts by L = 2: (3183*724 + 2048) >> 12 = 563, (1059*724 + 2048) >> 12 = 187
    word3 = (3 * 707, 3 * -354)
    assert pm.reconstruct(word3, table_entry, 3) == (563, 187)
    assert pm.log2_ceiling(3) == 2 and pm.log2_ceiling(4) == 2 and pm.log2_ceiling(5) == 3


# pilot positions

def all_res(config, subframe=0):
    pilots = pm.subframe_pilots(config, subframe, [True] * 4)
    return pilots


def test_disjoint_crs_cells():
    config = pm.Config((pm.Cell(cell_id=30, ports=3), pm.Cell(cell_id=31, ports=3)))
    pilots = all_res(config)
    assert len(pilots) == 192
    assert all(len(entries) == 1 for entries in pilots.values())


def test_colliding_crs_cells():
    # vshift 0 and 3: port 0 of one cell lands on port 1 of the other
    config = pm.Config((pm.Cell(cell_id=6, ports=3), pm.Cell(cell_id=9, ports=3)))
    pilots = all_res(config)
    assert len(pilots) == 96
    assert all([entry[0] for entry in entries] in ([0, 3], [1, 2]) for entries in pilots.values())


def test_nrs_positions():
    cell = pm.Cell(cell_id=7, ports=3, nrs=1, prb=6)
    port0 = pm.stream_positions(cell, 0)
    port1 = pm.stream_positions(cell, 1)
    assert [re for re, _, _ in port0] == [72 * 5 + 60 + 1, 72 * 5 + 66 + 1, 72 * 6 + 60 + 4, 72 * 6 + 66 + 4,
                                          72 * 12 + 60 + 1, 72 * 12 + 66 + 1, 72 * 13 + 60 + 4, 72 * 13 + 66 + 4]
    assert not {re for re, _, _ in port0} & {re for re, _, _ in port1}


def test_nsss_rule():
    config = pm.Config((pm.Cell(cell_id=1, ports=1, nrs=1, mask=0x3FF), pm.Cell(cell_id=2, ports=1, mask=0x3DF)))
    assert pm.active_streams(config, True, 9, 0) == [False, False, True, False]
    assert pm.active_streams(config, True, 9, 1) == [True, False, True, False]
    assert pm.active_streams(config, True, 5, 0) == [True, False, False, False]
    assert pm.active_streams(config, False, 4, 0) == [False] * 4


def test_config_round_trip():
    config = pm.Config((pm.Cell(503, 2, 1, 5, 255, 0x2AB), pm.Cell(17, 1, 0, 3, 9, 0x155)), 11, 1023, 9, 1, 200)
    assert pm.Config.unpack(config.pack()) == config
    assert (config.pack() >> 85) & 0xFF == 200
    assert config.pack() < 1 << 93


# pilot register file

def run_queue(lanes, offer_edges):
    takes = []
    queue = pm.PilotQueue(lanes, lambda payload, edge: takes.append(edge))
    payloads = []
    for re_edge in offer_edges:
        payload = {}
        payload["edge"] = queue.push(re_edge, payload)
        payloads.append(payload)
    queue.drain()
    return payloads, takes


def held_before(edge, payloads, takes):
    written = sum(1 for payload in payloads if not payload.get("dropped") and payload["edge"] < edge)
    return written - sum(1 for take in takes if take < edge)


def test_offer_timing():
    payloads, _ = run_queue(2, [10, 10, 11, 20])
    assert [payload["edge"] for payload in payloads] == [13, 14, 15, 23]


@pytest.mark.parametrize("lanes", [2, 3])
def test_drop_only_without_release(lanes):
    payloads, takes = run_queue(lanes, range(200))
    dropped = [payload for payload in payloads if payload.get("dropped")]
    assert dropped
    for payload in dropped:
        edge = payload["edge"]
        assert edge not in takes
        assert held_before(edge, payloads, takes) == 32
    releasing = [payload for payload in payloads
                 if not payload.get("dropped") and payload["edge"] in takes
                 and held_before(payload["edge"], payloads, takes) == 32]
    assert releasing


def test_full_file_push_in_releasing_cycle():
    payloads, takes = run_queue(2, range(100))
    edges = {payload["edge"]: payload for payload in payloads}
    # entries written at edge n can be taken at n + 1, lanes are busy for 8 cycles
    assert takes[:4] == [4, 5, 12, 13]
    full_take = next(edge for edge in takes
                     if edge + 1 not in takes and held_before(edge, payloads, takes) == 32)
    assert not edges[full_take].get("dropped")
    assert held_before(full_take + 1, payloads, takes) == 32
    assert edges[full_take + 1].get("dropped")


def test_two_lanes_take_every_four_cycles():
    payloads, takes = run_queue(2, range(40))
    assert all(later - earlier in (1, 7) for earlier, later in zip(takes, takes[1:]))


def test_third_lane_waits_for_a_slot():
    starts = []
    queue = pm.PilotQueue(3, lambda payload, edge: starts.append(queue.last_take))
    for re_edge in range(6):
        queue.push(re_edge, {})
    queue.drain()
    assert starts == [4, 5, 12, 13, 20, 21]


def test_four_crs_streams_peak_near_thirty():
    config = pm.Config((pm.Cell(cell_id=30, ports=3), pm.Cell(cell_id=31, ports=3)))
    pilots = all_res(config)
    queue = pm.PilotQueue(2)
    for index in range(1008):
        for _ in pilots.get(index, ()):
            queue.push(index, {})
    queue.drain()
    assert queue.dropped == 0
    assert 28 <= queue.peak <= 31


# strobes

def strobe_model(times):
    model = pm.PicModel([])
    for time in times:
        model.event(time, pm.STROBE)
    model.finish()
    return model


def test_strobe_spacing():
    assert strobe_model([100, 2147]).counters["strobes_ignored"] == 1
    model = strobe_model([100, 2147, 2148])
    assert model.counters["strobes_ignored"] == 1 and model.last_accept == 2148
    model = strobe_model([100, 2147, 4195])
    assert model.counters["strobes_ignored"] == 1 and model.last_accept == 4195


def test_deadline_closes_late():
    model = pm.PicModel([])
    model.event(10, pm.STROBE)
    model.event(10 + 1400, pm.RE, 1)
    model.event(10 + 1401, pm.RE, 2)
    model.finish()
    assert model.counters["res_dropped"] == 1
    assert model.counters["subframes_late"] == 1 and model.counters["subframes_short"] == 1


def test_unconfigured_subframe_passes_unchanged():
    model = pm.PicModel([])
    model.event(10, pm.STROBE)
    words = [(index * 7919) & 0xFFFFFFFF for index in range(1008)]
    for index, word in enumerate(words):
        model.event(11 + index, pm.RE, word | (1 << 32 if index == 1007 else 0))
    model.finish()
    assert model.expected == [(word, 0) for word in words[:-1]] + [(words[-1], 1)]


# configuration, windows and phase

def windows_model(configs_at):
    """Strobes every 2,048 cycles from 1,000; configs_at maps a strobe number to a configuration."""
    model = pm.PicModel([])
    counts = []
    for number in range(max(configs_at) + 4):
        cycle = 1000 + pm.LEAST_SPACING * number
        if number in configs_at:
            model.pending = (configs_at[number], cycle - 500)
        model.event(cycle, pm.STROBE)
        counts.append((list(model.count), list(model.phase), model.sf, model.parity))
    model.finish()
    return counts


def test_window_rules():
    first = pm.Config((pm.Cell(10, 3), pm.Cell(11, 3)), reps_log2=2, spacing=100, next_sf=8, frame_parity=0)
    other_cell = first.with_cell(1, cell_id=12)
    shorter = pm.replace(other_cell, reps_log2=1)
    counts = windows_model({0: first, 2: other_cell, 3: shorter})
    assert [entry[0] for entry in counts] == [[1, 1, 1, 1], [2, 2, 2, 2], [3, 3, 1, 1], [1, 1, 1, 1],
                                              [2, 2, 2, 2], [1, 1, 1, 1], [2, 2, 2, 2]]
    step = [pm.phase_step(h, 100) for h in range(8)]
    assert counts[0][1] == [0] * 8
    assert counts[2][1] == [(2 * value) & 0xFFFF for value in step]
    assert counts[3][1] == [0] * 8
    assert [(entry[2], entry[3]) for entry in counts[:4]] == [(8, 0), (9, 0), (8, 0), (8, 0)]


def test_subframe_number_wraps_with_parity():
    config = pm.Config((pm.Cell(10, 1), pm.Cell(11, 0)), next_sf=12, frame_parity=1)
    counts = windows_model({0: config})
    assert [(entry[2], entry[3]) for entry in counts] == [(9, 1), (0, 0), (1, 0), (2, 0)]


def test_configuration_waits_400_cycles():
    config = pm.Config((pm.Cell(10, 1), pm.Cell(11, 0)), tag=5)
    model = pm.PicModel([])
    model.pending = (config, 1000)
    model.event(1300, pm.STROBE)
    assert model.tag == 0 and not model.sf_valid
    model.event(1300 + pm.LEAST_SPACING, pm.STROBE)
    assert model.tag == 5 and model.sf_valid
    with pytest.raises(pm.ModelError):
        model.pending = (config, 2 * pm.LEAST_SPACING + 1300 - 410)
        model.event(1300 + 2 * pm.LEAST_SPACING, pm.STROBE)


def test_masked_subframe_keeps_count():
    config = pm.Config((pm.Cell(10, 1, nrs=1, mask=0x3DF), pm.Cell(11, 0)), reps_log2=3, next_sf=4)
    counts = windows_model({0: config})
    assert [entry[0][0] for entry in counts] == [1, 1, 2, 3]


def test_reset_clears_clk_pic_state():
    config = pm.Config((pm.Cell(10, 3), pm.Cell(11, 0)), tag=9)
    model = pm.PicModel([])
    model.pending = (config, 0)
    model.event(1000, pm.STROBE)
    model.event(2000, pm.RE, 0)
    model.event(3000, pm.PIC_RESET, 19)
    assert model.tag == 0 and model.count == [0] * 4 and model.counters["res_dropped"] == 0
    model.event(3020, pm.RE, 0)
    model.event(3021, pm.RE, 0)
    model.event(3021, pm.STROBE)
    model.finish()
    assert model.counters["res_dropped"] == 1 and model.last_accept == 3021 and not model.sf_valid
    assert model.expected == [None]


def test_reset_discards_pending_configuration():
    config = pm.Config((pm.Cell(10, 3), pm.Cell(11, 0)), tag=9)
    model = pm.PicModel([])
    model.pending = (config, 500)
    model.event(1000, pm.PIC_RESET, 19)
    model.event(1021, pm.STROBE)
    model.event(1021 + pm.LEAST_SPACING, pm.STROBE)
    model.finish()
    assert model.pending is None and model.tag == 0 and not model.sf_valid


def test_fields_above_range_compare_as_read():
    first = pm.Config((pm.Cell(10, 3, nrs=1, prb=6), pm.Cell(11, 3, nrs=1, prb=7)), reps_log2=12, spacing=100,
                      next_sf=10, frame_parity=1)
    second = pm.Config((pm.Cell(10, 3, nrs=1, prb=7), pm.Cell(11, 3, nrs=1, prb=6)), reps_log2=15, spacing=100,
                       next_sf=15, frame_parity=1)
    counts = windows_model({0: first, 2: second})
    assert [entry[0] for entry in counts[:5]] == [[1] * 4, [2] * 4, [3] * 4, [4] * 4, [5] * 4]
    assert [(entry[2], entry[3]) for entry in counts[:4]] == [(9, 1), (0, 0), (9, 1), (0, 0)]
    assert counts[2][1] == [(2 * pm.phase_step(h, 100)) & 0xFFFF for h in range(8)]
    assert pm.stream_positions(first.cells[0], 0) == pm.stream_positions(pm.Cell(10, 3, nrs=1, prb=5), 0)


def test_ring_reset_update_changes_nothing_on_clk_pic():
    config = pm.Config((pm.Cell(10, 1), pm.Cell(11, 0)), tag=5)
    model = pm.PicModel([config])
    model.event(0, pm.RING_WRITE, 0)
    ready = model.ring_ready
    model.event(100, pm.RING_RESET_UPDATE, 3)
    assert model.ring_ready == ready + 5 * pm.BenchClock.RING_PERIOD
    model.event(2500, pm.STROBE)
    model.finish()
    assert model.tag == 5 and model.pending is None
    with pytest.raises(pm.ModelError):
        pm.PicModel([]).event(0, pm.RING_RESET_UPDATE, 2)


# ring requests while clk_pic is in reset

RING = pm.BenchClock.RING_PERIOD


def release_before(model, cycle, edge):
    """Length of a clk_pic reset from `cycle` that rises about 25 ns before the clk_ring edge at `edge`."""
    return round((edge - RING / 2 - model.clock.time(cycle - 1)) / model.clock.period - 0.5)


def ring_model(count):
    configs = [pm.Config((pm.Cell(10, 3), pm.Cell(11, 0)), tag=tag) for tag in range(1, count + 1)]
    return pm.PicModel(configs)


def test_ring_sees_a_clk_pic_reset_to_the_second_edge_after_the_rise():
    model = ring_model(1)
    first = model.clock.ring_edge_after(model.clock.drive_time(2000))
    length = release_before(model, 2000, first + 5 * RING)
    model.event(2000, pm.PIC_RESET, length)
    fall, rise = model.pic_resets[-1]
    assert fall == model.clock.drive_time(2000)
    assert rise == model.clock.time(2000 + length - 1) + model.clock.period / 2
    released = model.clock.ring_edge_after(rise)
    assert not model._meets_pic_reset(first - RING, first - RING)
    assert all(model._meets_pic_reset(edge, edge) for edge in (first, released, released + RING))
    assert not model._meets_pic_reset(released + 2 * RING, released + 2 * RING)


def test_updates_in_a_clk_pic_reset_are_ignored():
    model = ring_model(3)
    first = model.clock.ring_edge_after(model.clock.drive_time(2000))
    model.event(2000, pm.PIC_RESET, release_before(model, 2000, first + 600 * RING))
    model.event(2000, pm.RING_WRITE, 0)
    model.event(2000, pm.RING_WRITE, 1)
    functional = model.functional_from
    assert max(arrival for arrival, number in model.arrivals) < functional
    model.event(functional + 500, pm.STROBE)
    assert model.pending is None and model.tag == 0 and not model.sf_valid
    model.event(functional + 600, pm.RING_WRITE, 2)
    arrival = model.arrivals[-1][0]
    model.event(arrival + 500, pm.STROBE)
    model.finish()
    assert model.tag == 3 and model.sf_valid


def test_transfer_that_meets_a_clk_pic_reset_is_dropped():
    model = pm.PicModel([pm.Config((pm.Cell(10, 3), pm.Cell(11, 0)), tag=4)])
    model.event(0, pm.RING_WRITE, 0)
    arrival = model.arrivals[-1][0]
    model.event(arrival - 1, pm.PIC_RESET, 19)
    model.event(arrival + 500, pm.STROBE)
    model.finish()
    assert model.pending is None and model.tag == 0


def test_capture_in_a_clk_pic_reset_reads_zero():
    model = ring_model(1)
    model.event(2000, pm.PIC_RESET, 2400)
    model.event(2000, pm.RE, 0)
    model.event(2030, pm.RING_STATUS)
    entry = model.statuses[-1]
    assert entry["capture"] is None and entry["value"] == 0 and model.quiet == []
    model.event(2030, pm.RING_WRITE, 0)
    arrival = model.arrivals[-1][0]
    assert arrival > model.functional_from
    model.event(arrival + 500, pm.STROBE)
    model.finish()
    assert model.tag == 1


@pytest.mark.parametrize("edge, taken", [(2, False), (3, True)])
def test_update_from_the_third_edge_after_a_release_is_taken(edge, taken):
    model = ring_model(1)
    start = model.clock.ring_edge_after(model.clock.drive_time(2000))
    model.event(2000, pm.PIC_RESET, release_before(model, 2000, start + (274 - edge) * RING))
    model.event(2000, pm.RING_WRITE, 0)
    update = model.last_write[0]
    assert update == model.clock.ring_edge_after(model.pic_resets[-1][1]) + (edge - 1) * RING
    model.event(model.arrivals[-1][0] + 500, pm.STROBE)
    model.finish()
    assert model.tag == (1 if taken else 0)


@pytest.mark.parametrize("edge, taken", [(2, False), (3, True)])
def test_capture_from_the_third_edge_after_a_release_is_taken(edge, taken):
    model = ring_model(1)
    start = model.clock.ring_edge_after(model.clock.drive_time(2000))
    model.event(2000, pm.PIC_RESET, release_before(model, 2000, start + 3 * RING))
    functional = model.functional_from
    released = model.clock.ring_edge_after(model.pic_resets[-1][1])
    request = model.clock.cycle_after(released + (edge - 2.5) * RING) + 1
    for cycle, kind in sorted([(functional, pm.RE), (request, pm.RING_STATUS)]):
        model.event(cycle, kind, quiet_before=8)
    entry = model.statuses[-1]
    assert entry["edge"] == released + (edge - 1) * RING
    model.finish()
    assert pm.status_field(entry["value"], "res_dropped") == (1 if taken else 0)
    assert (entry["capture"] is not None) == taken


def test_release_next_to_a_clk_ring_edge_is_refused():
    model = ring_model(1)
    start = model.clock.ring_edge_after(model.clock.drive_time(2000))
    length = release_before(model, 2000, start + 271 * RING)
    while abs(model.clock.time(2000 + length - 1) + model.clock.period / 2 - (start + 271 * RING)) > 4.2:
        length += 1
    model.event(2000, pm.PIC_RESET, length)
    model.event(2000, pm.RING_WRITE, 0)
    with pytest.raises(pm.ModelError):
        model.finish()


def test_activity_just_before_a_release_snapshot_is_refused():
    model = ring_model(1)
    start = model.clock.ring_edge_after(model.clock.drive_time(2000))
    model.event(2000, pm.PIC_RESET, release_before(model, 2000, start + 3 * RING))
    released = model.clock.ring_edge_after(model.pic_resets[-1][1])
    model.event(model.clock.cycle_after(released + RING / 2) + 1, pm.RING_STATUS, quiet_before=8)
    capture = model.statuses[-1]["capture"]
    model.event(capture - 5, pm.RE, 0)
    with pytest.raises(pm.ModelError):
        model.finish()


def falling_before_edge(model, cycle):
    """First cycle from `cycle` whose clk_pic reset falls 26 to 34 ns before a clk_ring edge, and that edge."""
    while True:
        drive = model.clock.drive_time(cycle)
        edge = model.clock.ring_edge_after(drive)
        if 26.0 <= edge - drive <= 34.0:
            return cycle, edge
        cycle += 1


@pytest.mark.parametrize("edge", [1, 2])
def test_capture_on_the_first_edges_after_the_fall_reads_zero(edge):
    model = ring_model(1)
    reset, first = falling_before_edge(model, 2000)
    request = model.clock.cycle_after(first + (edge - 2.5) * RING) + 1
    assert (request < reset) == (edge == 1)
    events = [(reset, 0, pm.PIC_RESET, 30), (request, 1, pm.RING_STATUS, 0), (reset + 32, 1, pm.RE, 0)]
    for cycle, order, kind, argument in sorted(events):
        model.event(cycle, kind, argument)
    entry = model.statuses[-1]
    assert entry["edge"] == first + (edge - 1) * RING
    model.finish()
    assert entry["capture"] is None and entry["value"] == 0 and model.quiet == []


def test_capture_on_the_edge_before_the_fall_is_refused():
    model = ring_model(1)
    reset, first = falling_before_edge(model, 2000)
    model.event(model.clock.cycle_after(first - 2.5 * RING) + 1, pm.RING_STATUS)
    assert model.statuses[-1]["edge"] == first - RING
    with pytest.raises(pm.ModelError):
        model.event(reset, pm.PIC_RESET, 30)
        model.finish()


@pytest.mark.parametrize("lead", [0, 1])
def test_transfer_cut_by_a_clk_pic_reset_leaves_the_ring_free(lead):
    model = ring_model(2)
    reset, first = falling_before_edge(model, 4000)
    update = first - lead * RING
    request = model.clock.cycle_after(update - 273.5 * RING) + 1
    model.event(request, pm.RING_WRITE, 0)
    model.event(request, pm.RING_WRITE, 1)
    assert model.last_write[0] == update + 282 * RING
    model.event(reset, pm.PIC_RESET, release_before(model, reset, update + 280 * RING))
    assert model.last_write[0] == model.clock.ring_edge_after(model.pic_resets[-1][1]) + 2 * RING
    strobe = model.arrivals[-1][0] + 200
    model.event(strobe, pm.STROBE)
    assert model.tag == 0 and not model.sf_valid
    model.event(strobe + pm.LEAST_SPACING, pm.STROBE)
    model.finish()
    assert model.tag == 2
