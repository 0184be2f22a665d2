"""Bit-exact, cycle-level reference model of Boxtel-PIC as seen at its ports."""

import bisect
import heapq
import math
from collections import deque
from dataclasses import dataclass, field, replace

RES_PER_SUBFRAME = 1008
LAST_RE = RES_PER_SUBFRAME - 1
STREAMS = 4
HYPOTHESES = 8
FILE_ENTRIES = 32
LANE_CYCLES = 8
LEAST_SPACING = 2048
DEADLINE = 1400
CONFIG_WAIT = 400
GOLD_NC = 1600

CRS_SYMBOLS = (0, 4, 7, 11)
NRS_SYMBOLS = (5, 6, 12, 13)

# event kinds of events.hex
(END, RE, STROBE, RING_WRITE, RING_STATUS, TREADY, PIC_RESET, RING_RESET, BOTH_RESET, RING_STATUS_EITHER,
 RING_RESET_UPDATE) = range(11)
LEAST_RESET_RING_CYCLES = 3

# status field layout, bit offsets within the status field
STATUS_FIELDS = {
    "tag": (0, 8),
    "sf_valid": (8, 1),
    "sf": (9, 4),
    "frame_parity": (13, 1),
    "reserved_low": (14, 2),
    "pilots_dropped": (16, 16),
    "strobes_ignored": (32, 16),
    "res_dropped": (48, 16),
    "subframes_short": (64, 16),
    "subframes_late": (80, 16),
    "subframes_unstored": (96, 16),
    "winner0": (112, 3),
    "winner1": (115, 3),
    "winner2": (118, 3),
    "winner3": (121, 3),
    "reserved_high": (124, 4),
    "count0": (128, 12),
    "count1": (140, 12),
    "count2": (152, 12),
    "count3": (164, 12),
}
STATUS_BITS = 176
COUNTERS = ("pilots_dropped", "strobes_ignored", "res_dropped", "subframes_short", "subframes_late",
            "subframes_unstored")


class ModelError(Exception):
    """Input that the specification forbids or whose outcome it leaves open."""


# arithmetic

def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_re(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_re(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# Gold sequence, stepped as two 31-bit registers the way the generator does

_gold_cache = {}


def gold_bits(c_init, count):
    """Bits c(0) to c(count-1) of the TS 36.211 section 7.2 sequence."""
    cached = _gold_cache.get(c_init)
    if cached is not None and len(cached) >= count:
        return cached[:count]
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for step in range(GOLD_NC + count):
        if step >= GOLD_NC:
            bits.append((x1 ^ x2) & 1)
        feedback1 = (x1 ^ (x1 >> 3)) & 1
        feedback2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    _gold_cache[c_init] = bits
    return bits


def c_init_for(cell_id, subframe, symbol):
    slot = 2 * subframe + (1 if symbol >= 7 else 0)
    slot_symbol = symbol % 7
    return 1024 * (7 * (slot + 1) + slot_symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


# phasors

def quarter_sine():
    return [math.floor(1024 * math.sin(2 * math.pi * index / 512) + 0.5) for index in range(129)]


SINE = quarter_sine()


def sin9(index):
    quadrant = (index >> 7) & 3
    remainder = index & 127
    if quadrant == 0:
        return SINE[remainder]
    if quadrant == 1:
        return SINE[128 - remainder]
    if quadrant == 2:
        return -SINE[remainder]
    return -SINE[128 - remainder]


def phasor(phase):
    index = (phase >> 7) & 511
    return sin9((index + 128) % 512), sin9(index)


def phase_step(hypothesis, spacing):
    return ((2 * hypothesis - 7) * spacing) & 0xFFFF


# datapath steps

def estimate(word, alpha, beta):
    real, imag = split_re(word)
    a = 1 - 2 * alpha
    b = 1 - 2 * beta
    return (saturate(round_shift(a * real + b * imag, 1), 16),
            saturate(round_shift(a * imag - b * real, 1), 16))


def derotate(value, table_entry):
    real, imag = value
    cosine, sine = table_entry
    return (saturate(round_shift(real * cosine + imag * sine, 10), 17),
            saturate(round_shift(imag * cosine - real * sine, 10), 17))


def accumulate(old, value):
    return saturate(old[0] + value[0], 28), saturate(old[1] + value[1], 28)


def log2_ceiling(count):
    return 0 if count <= 1 else (count - 1).bit_length()


def reconstruct(word, table_entry, count):
    real, imag = word
    cosine, sine = table_entry
    shift = log2_ceiling(count) + 10
    return (saturate(round_shift(real * cosine - imag * sine, shift), 16),
            saturate(round_shift(real * sine + imag * cosine, shift), 16))


def cancel_re(grid_word, pilot, alpha, beta):
    real, imag = split_re(grid_word)
    a = 1 - 2 * alpha
    b = 1 - 2 * beta
    pilot_real = a * pilot[0] - b * pilot[1]
    pilot_imag = b * pilot[0] + a * pilot[1]
    return join_re(saturate(real - pilot_real, 16), saturate(imag - pilot_imag, 16))


# configuration

@dataclass(frozen=True)
class Cell:
    cell_id: int = 0
    ports: int = 0
    nrs: int = 0
    prb: int = 0
    offset: int = 0
    mask: int = 0x3FF

    def pack(self):
        return ((self.cell_id & 0x1FF) | (self.ports & 3) << 9 | (self.nrs & 1) << 11 | (self.prb & 7) << 12
                | (self.offset & 0xFF) << 15 | (self.mask & 0x3FF) << 23)

    @classmethod
    def unpack(cls, bits):
        return cls(bits & 0x1FF, (bits >> 9) & 3, (bits >> 11) & 1, (bits >> 12) & 7, (bits >> 15) & 0xFF,
                   (bits >> 23) & 0x3FF)

    def window_key(self):
        return (self.cell_id, self.nrs, min(self.prb, 5), self.offset)


@dataclass(frozen=True)
class Config:
    cells: tuple = (Cell(), Cell())
    reps_log2: int = 0
    spacing: int = 0
    next_sf: int = 0
    frame_parity: int = 0
    tag: int = 0

    def pack(self):
        word = self.cells[0].pack() | self.cells[1].pack() << 33
        word |= (self.reps_log2 & 0xF) << 66 | (self.spacing & 0x3FF) << 70 | (self.next_sf & 0xF) << 80
        word |= (self.frame_parity & 1) << 84 | (self.tag & 0xFF) << 85
        return word

    @classmethod
    def unpack(cls, word):
        cells = (Cell.unpack(word & ((1 << 33) - 1)), Cell.unpack((word >> 33) & ((1 << 33) - 1)))
        return cls(cells, (word >> 66) & 0xF, (word >> 70) & 0x3FF, (word >> 80) & 0xF, (word >> 84) & 1,
                   (word >> 85) & 0xFF)

    def with_cell(self, index, **changes):
        cells = list(self.cells)
        cells[index] = replace(cells[index], **changes)
        return replace(self, cells=tuple(cells))

    def window_length(self):
        return 1 << min(self.reps_log2, 11)

    def enabled(self, stream):
        return (self.cells[stream // 2].ports >> (stream % 2)) & 1 == 1


# pilot positions

def stream_positions(cell, port):
    """RE index and (symbol, m) of every position of one stream, in position order."""
    vshift = cell.cell_id % 6
    positions = []
    if cell.nrs:
        prb = min(cell.prb, 5)
        for number, symbol in enumerate(NRS_SYMBOLS):
            v = (0 if symbol in (5, 12) else 3) if port == 0 else (3 if symbol in (5, 12) else 0)
            for m in range(2):
                subcarrier = 12 * prb + 6 * m + (v + vshift) % 6
                positions.append((72 * symbol + subcarrier, symbol, m))
    else:
        for number, symbol in enumerate(CRS_SYMBOLS):
            v = (0 if symbol in (0, 7) else 3) if port == 0 else (3 if symbol in (0, 7) else 0)
            for m in range(12):
                subcarrier = 6 * m + (v + vshift) % 6
                positions.append((72 * symbol + subcarrier, symbol, m))
    return positions


def pilot_bits(cell, subframe, symbol, m):
    index = m + cell.offset
    bits = gold_bits(c_init_for(cell.cell_id, subframe, symbol), 2 * index + 2)
    return bits[2 * index], bits[2 * index + 1]


def subframe_pilots(config, subframe, active):
    """RE index -> list of (stream, position, alpha, beta), lower stream first."""
    pilots = {}
    for stream in range(STREAMS):
        if not active[stream]:
            continue
        cell = config.cells[stream // 2]
        for position, (re_index, symbol, m) in enumerate(stream_positions(cell, stream % 2)):
            alpha, beta = pilot_bits(cell, subframe, symbol, m)
            pilots.setdefault(re_index, []).append((stream, position, alpha, beta))
    return pilots


def active_streams(config, sf_valid, subframe, parity):
    active = [False] * STREAMS
    if config is None or not sf_valid:
        return active
    for stream in range(STREAMS):
        cell = config.cells[stream // 2]
        carries = (cell.mask >> subframe) & 1
        nsss = cell.nrs and subframe == 9 and parity == 0
        active[stream] = config.enabled(stream) and bool(carries) and not nsss
    return active


# pilot register file

class PilotQueue:
    """The 32-entry file with its write order, lane takes and drop rule."""

    def __init__(self, lanes=2, on_take=None):
        self.lanes = lanes
        self.on_take = on_take
        self.clear()

    def clear(self):
        self.entries = deque()
        self.offers = deque()
        self.lane_free = [0] * self.lanes
        self.slot_free = [0, 0]
        self.next_edge = -(1 << 40)
        self.last_offer = -(1 << 40)
        self.last_take = None
        self.dropped = 0
        self.peak = 0

    def push(self, re_edge, payload):
        """Queue the offer of an estimate from an RE registered at re_edge."""
        edge = max(re_edge + 3, self.last_offer + 1)
        self.last_offer = edge
        self.offers.append((edge, payload))
        return edge

    def busy(self):
        return bool(self.entries or self.offers)

    def _take(self, edge):
        for lane in range(self.lanes):
            if not self.entries or self.entries[0][0] >= edge:
                return
            if self.lane_free[lane] > edge:
                continue
            slot = min(range(2), key=lambda number: self.slot_free[number])
            start = max(edge, self.slot_free[slot])
            self.slot_free[slot] = start + LANE_CYCLES
            self.lane_free[lane] = start + LANE_CYCLES
            written, payload = self.entries.popleft()
            self.last_take = start
            if self.on_take is not None:
                self.on_take(payload, edge)

    def _takes_until(self, last_edge):
        while self.entries:
            edge = max(self.entries[0][0] + 1, min(self.lane_free), self.next_edge)
            if edge > last_edge:
                break
            self._take(edge)
            self.next_edge = edge + 1

    def run_until(self, last_edge):
        """Carry out every take and offer at edges up to last_edge."""
        while self.offers and self.offers[0][0] <= last_edge:
            edge, payload = self.offers.popleft()
            self._takes_until(edge)
            if len(self.entries) < FILE_ENTRIES:
                self.entries.append((edge, payload))
                self.peak = max(self.peak, len(self.entries))
            else:
                self.dropped += 1
                payload["dropped"] = True
        self._takes_until(last_edge)

    def drain(self):
        self.run_until(1 << 40)
        return self.last_take


# testbench time base

class BenchClock:
    """Edge times of the testbench clocks, in ns, with cycle 0 at the 8th clk_pic edge after reset."""

    RING_PERIOD = 50.0
    RING_FIRST_EDGE = 25.0
    EPSILON = 0.001

    def __init__(self, period=8.138):
        self.period = period
        reset_release = math.floor(1000.0 / period + 1) * period
        first_edge = math.ceil(reset_release / period - 0.5) + 0.5
        self.cycle0 = (first_edge + 7) * period
        self.ring_release = 1000.0
        self.reset_release = reset_release

    def time(self, cycle):
        return self.cycle0 + cycle * self.period

    def cycle_after(self, time):
        """First clk_pic cycle whose edge is at or after time."""
        return math.ceil((time - self.cycle0) / self.period - 1e-9)

    def ring_edge_after(self, time):
        """First clk_ring rising edge strictly after time."""
        count = math.floor((time - self.RING_FIRST_EDGE) / self.RING_PERIOD) + 1
        return self.RING_FIRST_EDGE + count * self.RING_PERIOD

    def drive_time(self, cycle):
        return self.time(cycle - 1) + self.EPSILON

    def pic_negedge_after(self, time):
        count = math.floor(time / self.period) + 1
        return count * self.period


# model

@dataclass
class Subframe:
    strobe: int
    number: int
    parity: int
    valid: bool
    active: list
    pilots: dict
    config: object
    table: list
    half: object
    grid: list = field(default_factory=list)
    received: int = 0
    closed: object = None
    complete_at: object = None
    short: bool = False
    positions: int = 0
    last_take: object = None


@dataclass
class OutputJob:
    strobe: int
    half: int
    ready_low: int
    ready_high: int
    beats: list
    free_low: object = None
    free_high: object = None


class PicModel:
    """Feed events in cycle order with event(), then call finish()."""

    CAPTURE_QUIET = 300
    CONFIG_MARGIN = 50
    RELEASE_MARGIN = 5.0

    def __init__(self, configs, lanes=2, ring_outcomes=None, clock=None):
        self.configs = configs
        self.lanes = lanes
        self.ring_outcomes = ring_outcomes or "new"
        self.clock = clock or BenchClock()
        self.queue = PilotQueue(lanes, self._take)
        self.internal = []
        self.order = 0
        self.now = -1
        self.expected = []
        self.section = []
        self.statuses = []
        self.tready = [(-(1 << 40), 0, 0)]
        self.ring_ready = self.clock.ring_edge_after(self.clock.ring_release) + BenchClock.RING_PERIOD
        self.ring_ops = 0
        self.last_write = None
        self.quiet = []
        self.activity = []
        self.notes = {"estimate_saturated": 0, "reconstruct_saturated": 0, "output_saturated": 0,
                      "accumulator_saturated": 0, "queue_peak": 0}
        self.functional_from = 0
        self.rank = 0
        self.pic_resets = [(self.clock.period / 4, self.clock.reset_release)]
        self.ring_busy_until = 0.0
        self.cancelled_arrivals = set()
        self.arrivals = []
        self.log = []
        self.reset_state()

    # state

    def reset_state(self):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.queue.clear()
        self.in_force = None
        self.pending = None
        self.sf_valid = False
        self.sf = 0
        self.parity = 0
        self.tag = 0
        self.last_accept = None
        self.open = None
        self.pick_pending = None
        self.phase = [0] * HYPOTHESES
        self.table = [(1024, 0)] * HYPOTHESES
        self.count = [0] * STREAMS
        self.valid = [[False] * 48 for _ in range(STREAMS)]
        self.sums = [[[(0, 0)] * HYPOTHESES for _ in range(48)] for _ in range(STREAMS)]
        self.metric = [[0] * HYPOTHESES for _ in range(STREAMS)]
        self.winner = [0] * STREAMS
        self.last_active = [False] * STREAMS
        self.halves = [None, None]
        self.jobs = []
        self.chain = (-(1 << 40), -(1 << 40))

    def count_event(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    # event input

    # Within one cycle resets act first, then the RE (which belongs to the subframe before a strobe in
    # the same cycle), then the strobe. Events must come in that order.
    RANK = {PIC_RESET: 0, BOTH_RESET: 0, RE: 1, STROBE: 2}

    def event(self, cycle, kind, argument=0, quiet_before=None):
        if cycle < self.now:
            raise ModelError(f"event at cycle {cycle} goes back in time")
        rank = self.RANK.get(kind, 3)
        if cycle == self.now and rank < self.rank:
            raise ModelError(f"event kind {kind} at cycle {cycle} must come before the ones already given")
        self.rank = rank
        self.advance(cycle)
        self.now = cycle
        if kind == PIC_RESET:
            release = self.clock.time(cycle + argument - 1) + self.clock.period / 2
            self.pic_resets.append((self.clock.drive_time(cycle), release))
            self._pic_reset(cycle, cycle + argument + 2)
        elif kind == BOTH_RESET:
            self._both_reset(cycle, argument)
        elif kind == RE:
            self._re(cycle, argument & 0xFFFFFFFF, (argument >> 32) & 1)
        elif kind == STROBE:
            self._strobe(cycle)
        elif kind == RING_WRITE:
            self._ring_write(cycle, argument)
        elif kind in (RING_STATUS, RING_STATUS_EITHER):
            self._ring_status(cycle, quiet_before)
        elif kind == RING_RESET:
            self._ring_reset(cycle, argument)
        elif kind == RING_RESET_UPDATE:
            self._ring_reset_update(cycle, argument)
        elif kind == TREADY:
            self.tready.append((cycle, (argument >> 32) & 0xF, argument))
        elif kind == END:
            pass
        else:
            raise ModelError(f"unknown event kind {kind}")

    def advance(self, cycle):
        """Carry out internal events up to and including cycle."""
        while self.internal and self.internal[0][0] <= cycle:
            time, _, action, data = heapq.heappop(self.internal)
            self.queue.run_until(time - 1)
            self._try_pick(time)
            action(time, data)
        self.queue.run_until(cycle - 1)
        self._try_pick(cycle)

    def schedule(self, time, action, data=None):
        self.order += 1
        heapq.heappush(self.internal, (time, self.order, action, data))

    def finish(self):
        self.advance(1 << 39)
        self.queue.drain()
        self._try_pick(1 << 39)
        self.expected.extend(self.section)
        self.section = []
        self.notes["queue_peak"] = max(self.notes["queue_peak"], self.queue.peak)
        for time, name in self.activity:
            for low, high, what in self.quiet:
                if low <= time <= high:
                    raise ModelError(f"{name} at cycle {time} is within {self.CAPTURE_QUIET} cycles of {what}")

    def mark_activity(self, cycle, name):
        self.activity.append((cycle, name))

    # resets

    def _pic_reset(self, cycle, functional):
        self.queue.run_until(cycle - 1)
        self.notes["queue_peak"] = max(self.notes["queue_peak"], self.queue.peak)
        self.expected.extend(self.section)
        self.expected.append(None)
        self.section = []
        self.reset_state()
        self.functional_from = functional
        self.mark_activity(cycle, "clk_pic reset")

    def _both_reset(self, cycle, ring_cycles):
        clock = self.clock
        assert_time = clock.drive_time(cycle)
        if self.ring_busy_at(assert_time):
            raise ModelError(f"both resets at cycle {cycle} meet a ring operation")
        edge = assert_time
        for _ in range(ring_cycles):
            edge = clock.ring_edge_after(edge)
        release = clock.pic_negedge_after(edge + BenchClock.RING_PERIOD / 2)
        functional = clock.cycle_after(release) + 2
        self.pic_resets.append((assert_time, release))
        self._pic_reset(cycle, functional)
        self._ring_released(release)
        return functional

    def _ring_released(self, release):
        second_edge = self.clock.ring_edge_after(self.clock.ring_edge_after(release))
        self.ring_ready = max(self.ring_ready, second_edge)

    def _ring_reset(self, cycle, argument):
        length = argument & 0xFFFF
        if (argument >> 35) & 1:
            assert_time = self.clock.drive_time(cycle)
            if self.ring_busy_at(assert_time):
                raise ModelError(f"ring reset at cycle {cycle} meets a ring operation")
            edge = assert_time
            for _ in range(length):
                edge = self.clock.ring_edge_after(edge)
            self._ring_released(edge + BenchClock.RING_PERIOD / 2)
            return
        if self.last_write is None:
            raise ModelError("ring reset with no ring write before it")
        update, index, arrival, number = self.last_write
        delay = (argument >> 16) & 0xFFFF
        release = update + (delay + length) * BenchClock.RING_PERIOD + BenchClock.RING_PERIOD / 2
        self._ring_released(release)
        self.ring_busy_until = max(self.ring_busy_until, self.ring_ready)
        if isinstance(self.ring_outcomes, str):
            outcome = self.ring_outcomes
        else:
            outcome = self.ring_outcomes.get(number, "new")
        if outcome == "old":
            self.cancelled_arrivals.add(number)

    def _ring_reset_update(self, cycle, argument):
        # The update lands on the first clk_ring edge after the release, while the ring is still held in
        # reset by its synchronizer, so nothing reaches clk_pic.
        length = argument & 0xFFFF
        if length < LEAST_RESET_RING_CYCLES:
            raise ModelError(f"ring reset of {length} clk_ring cycles at cycle {cycle}")
        start = self._ring_start(cycle)
        self._ring_released(start + length * BenchClock.RING_PERIOD + BenchClock.RING_PERIOD / 2)
        self.ring_busy_until = self.ring_ready

    # ring

    def ring_busy_at(self, time):
        return time < self.ring_busy_until

    def _ring_start(self, cycle):
        push = self.clock.drive_time(cycle)
        start = self.clock.ring_edge_after(push)
        while start < self.ring_ready - 1e-6:
            start += BenchClock.RING_PERIOD
        return start

    # The ring samples rst_pic_n through its own two-flop synchronizer and treats clk_pic as in reset up
    # to the second clk_ring edge after the rise. A rise close to a clk_ring edge leaves that edge open, so
    # such a reset is refused when a ring control comes near its end.
    def _meets_pic_reset(self, edge, before):
        """Whether a ring control at the clk_ring edge at `edge` meets a clk_pic reset asserted before `before`."""
        for fall, rise in self.pic_resets:
            if fall >= before:
                continue
            first = self.clock.ring_edge_after(rise)
            second = first + BenchClock.RING_PERIOD
            margin = min(first - rise, rise - first + BenchClock.RING_PERIOD)
            if abs(edge - second) < 1.5 * BenchClock.RING_PERIOD and margin < self.RELEASE_MARGIN:
                raise ModelError(f"rst_pic_n rises {margin:.3f} ns from a clk_ring edge, next to a ring control")
            if edge <= second + 1e-6:
                return True
        return False

    def _ring_write(self, cycle, index):
        if index >= len(self.configs):
            raise ModelError(f"ring write of configuration {index} of {len(self.configs)}")
        start = self._ring_start(cycle)
        update = start + 273 * BenchClock.RING_PERIOD
        self.ring_ready = start + 282 * BenchClock.RING_PERIOD
        self.ring_busy_until = self.ring_ready
        arrival = self.clock.cycle_after(update) + 2
        number = self.ring_ops
        self.ring_ops += 1
        self.last_write = (update, index, arrival, number)
        self.schedule(arrival, self._arrive, (index, number, update))
        self.arrivals.append((arrival, number))

    def _arrive(self, time, data):
        index, number, update = data
        if number in self.cancelled_arrivals:
            return

        # An update that the ring ignores, or whose transfer meets a clk_pic reset, leaves no configuration,
        # because the clk_pic reset clears one that got through.
        if self._meets_pic_reset(update, self.clock.time(time) + BenchClock.EPSILON):
            return
        self.pending = (self.configs[index], time)

    def _ring_status(self, cycle, quiet_before=None):
        start = self._ring_start(cycle)
        self.ring_ready = start + 282 * BenchClock.RING_PERIOD
        self.ring_busy_until = self.ring_ready
        edge = start + BenchClock.RING_PERIOD
        self.ring_ops += 1
        entry = {"cycle": cycle, "edge": edge}
        self.statuses.append(entry)
        if self._meets_pic_reset(edge, edge):
            entry.update(capture=None, value=0, active=[False] * STREAMS, tag=0)
            return
        capture = self.clock.cycle_after(edge) + 3
        low = capture - (self.CAPTURE_QUIET if quiet_before is None else quiet_before)
        entry["quiet"] = (low, capture + self.CAPTURE_QUIET, f"a status capture")
        self.quiet.append(entry["quiet"])
        entry["capture"] = capture
        self.schedule(capture, self._capture, entry)

    def _capture(self, time, entry):
        # A request queued before a clk_pic reset is given can still land after rst_pic_n falls, and then
        # the status field loads zero as for one made in the reset.
        if self._meets_pic_reset(entry["edge"], entry["edge"]):
            self.quiet.remove(entry.pop("quiet"))
            entry.update(capture=None, value=0, active=[False] * STREAMS, tag=0)
            return
        if self.pick_pending is not None:
            raise ModelError(f"status capture at cycle {time} before the winner pick")
        if time < self.functional_from:
            raise ModelError(f"status capture at cycle {time} during a clk_pic reset")
        status = self.tag | int(self.sf_valid) << 8 | self.sf << 9 | self.parity << 13
        for name in COUNTERS:
            offset, width = STATUS_FIELDS[name]
            status |= self.counters[name] << offset
        for stream in range(STREAMS):
            status |= self.winner[stream] << (112 + 3 * stream)
            status |= self.count[stream] << (128 + 12 * stream)
        entry["value"] = status
        entry["active"] = list(self.last_active)
        entry["tag"] = self.tag

    # strobes and subframes

    def _strobe(self, cycle):
        if cycle < self.functional_from:
            return
        self.mark_activity(cycle, "strobe")
        if self.last_accept is not None and cycle - self.last_accept < LEAST_SPACING:
            self.count_event("strobes_ignored")
            return
        self.queue.run_until(cycle - 1)
        if self.queue.busy():
            raise ModelError(f"strobe at cycle {cycle} meets pilots still queued")
        self._try_pick(cycle)
        if self.pick_pending is not None:
            raise ModelError(f"strobe at cycle {cycle} comes before the winner pick of the last subframe")
        self.last_accept = cycle

        # 1: open subframe closes short
        if self.open is not None:
            self._close(cycle, short=True)
            self._try_pick(cycle)

        # 2: configuration
        previous = self.in_force
        applied = None
        if self.pending is not None:
            config, arrival = self.pending
            wait = cycle - arrival
            if abs(wait - CONFIG_WAIT) < self.CONFIG_MARGIN:
                raise ModelError(f"strobe at cycle {cycle} is {wait} cycles after a configuration arrived")
            if wait >= CONFIG_WAIT:
                applied = config
                self.pending = None
        if applied is not None:
            self.in_force = applied
            self.sf = min(applied.next_sf, 9)
            self.parity = applied.frame_parity
            self.sf_valid = True
            self.tag = applied.tag
        elif self.sf_valid:
            self.sf += 1
            if self.sf == 10:
                self.sf = 0
                self.parity ^= 1

        # 3: windows, counts, phasors
        config = self.in_force
        restart_all = applied is not None and (
            previous is None or applied.spacing != previous.spacing
            or min(applied.reps_log2, 11) != min(previous.reps_log2, 11))
        if restart_all:
            self.phase = [0] * HYPOTHESES
        elif config is not None:
            self.phase = [(self.phase[h] + phase_step(h, config.spacing)) & 0xFFFF for h in range(HYPOTHESES)]
        self.table = [phasor(value) for value in self.phase]
        active = active_streams(config, self.sf_valid, self.sf, self.parity)
        for stream in range(STREAMS):
            restart = restart_all
            if config is None or not config.enabled(stream):
                restart = True
            elif applied is not None and previous is not None:
                cell, old_cell = applied.cells[stream // 2], previous.cells[stream // 2]
                if cell.window_key() != old_cell.window_key() or applied.enabled(stream) != previous.enabled(stream):
                    restart = True
            if config is not None and self.count[stream] >= config.window_length():
                restart = True
            if restart:
                self.count[stream] = 0
                self.valid[stream] = [False] * 48
            if active[stream]:
                self.count[stream] += 1

        # 4: metrics, new subframe, grid half
        self.metric = [[0] * HYPOTHESES for _ in range(STREAMS)]
        half = self._free_half(cycle)
        if half is None:
            self.count_event("subframes_unstored")
        else:
            self.halves[half] = "filling"
        pilots = subframe_pilots(config, self.sf, active) if config is not None else {}
        positions = sum((48 if not config.cells[s // 2].nrs else 8) for s in range(STREAMS) if active[s])
        self.open = Subframe(cycle, self.sf, self.parity, self.sf_valid, active, pilots, config, self.table, half,
                             positions=positions)
        self.log.append({"cycle": cycle, "sf": self.sf if self.sf_valid else None, "parity": self.parity,
                         "tag": self.tag, "applied": applied is not None, "restart_all": restart_all,
                         "active": "".join("x" if flag else "." for flag in active), "count": list(self.count),
                         "half": half, "subframe": self.open})
        self.schedule(cycle + DEADLINE + 1, self._deadline, self.open)

    def _deadline(self, time, subframe):
        if self.open is subframe:
            self.mark_activity(time, "deadline close")
            self.count_event("subframes_late")
            self._close(time, short=True)

    def _close(self, time, short):
        subframe = self.open
        self.open = None
        subframe.closed = time
        subframe.short = short
        if short:
            self.count_event("subframes_short")
            if subframe.half is not None:
                self.halves[subframe.half] = None
        self.pick_pending = subframe

    def _re(self, cycle, word, last):
        if cycle < self.functional_from:
            return
        self.mark_activity(cycle, "RE")
        subframe = self.open
        if subframe is None:
            self.count_event("res_dropped")
            return
        index = subframe.received
        subframe.received += 1
        if subframe.half is not None:
            subframe.grid.append(word)
        for stream, position, alpha, beta in subframe.pilots.get(index, ()):
            value = estimate(word, alpha, beta)
            real, imag = split_re(word)
            a, b = 1 - 2 * alpha, 1 - 2 * beta
            if value != (round_shift(a * real + b * imag, 1), round_shift(a * imag - b * real, 1)):
                self.notes["estimate_saturated"] += 1
            self.queue.push(cycle, {"stream": stream, "position": position, "value": value, "subframe": subframe})
        if index == LAST_RE:
            subframe.complete_at = cycle
            self._close(cycle, short=False)
        elif last:
            self._close(cycle, short=True)

    def _take(self, payload, edge):
        subframe = payload["subframe"]
        subframe.last_take = edge
        if self.last_accept is not None and subframe.strobe != self.last_accept:
            raise ModelError(f"pilot of the subframe at {subframe.strobe} taken after the next strobe")
        stream, position, value = payload["stream"], payload["position"], payload["value"]
        was_valid = self.valid[stream][position]
        self.valid[stream][position] = True
        sums = self.sums[stream][position]
        for hypothesis in range(HYPOTHESES):
            rotated = derotate(value, subframe.table[hypothesis])
            old = sums[hypothesis] if was_valid else (0, 0)
            raw = (old[0] + rotated[0], old[1] + rotated[1])
            new = accumulate(old, rotated)
            if new != raw:
                self.notes["accumulator_saturated"] += 1
            sums[hypothesis] = new
            self.metric[stream][hypothesis] += abs(new[0]) + abs(new[1])

    # winner pick, cancel pass and output

    def _try_pick(self, time):
        subframe = self.pick_pending
        if subframe is None:
            return
        self.queue.run_until(time - 1)
        if self.queue.busy():
            return
        self.pick_pending = None
        last_take = subframe.last_take if subframe.last_take is not None else subframe.closed
        pick_time = max(subframe.closed, last_take + 14) + 12
        self.mark_activity(pick_time, "winner pick")
        # an inactive stream has all-zero metrics, so its winner reads 0
        for stream in range(STREAMS):
            metrics = self.metric[stream]
            self.winner[stream] = metrics.index(max(metrics))
        self.last_active = list(subframe.active)
        if subframe.short or subframe.half is None:
            return
        grid = list(subframe.grid)
        for stream in range(STREAMS):
            if not subframe.active[stream]:
                continue
            cell = subframe.config.cells[stream // 2]
            winner = self.winner[stream]
            bits = {}
            for re_index, entries in subframe.pilots.items():
                for entry_stream, position, alpha, beta in entries:
                    if entry_stream == stream:
                        bits[position] = (re_index, alpha, beta)
            for position in range(len(bits)):
                if not self.valid[stream][position]:
                    continue
                re_index, alpha, beta = bits[position]
                word = self.sums[stream][position][winner]
                pilot = reconstruct(word, subframe.table[winner], self.count[stream])
                cosine, sine = subframe.table[winner]
                shift = log2_ceiling(self.count[stream]) + 10
                unsaturated = round_shift(word[0] * cosine - word[1] * sine, shift), \
                    round_shift(word[0] * sine + word[1] * cosine, shift)
                if unsaturated != pilot:
                    self.notes["reconstruct_saturated"] += 1
                before = grid[re_index]
                grid[re_index] = cancel_re(before, pilot, alpha, beta)
                real, imag = split_re(before)
                a, b = 1 - 2 * alpha, 1 - 2 * beta
                exact = (real - (a * pilot[0] - b * pilot[1]), imag - (b * pilot[0] + a * pilot[1]))
                if split_re(grid[re_index]) != exact:
                    self.notes["output_saturated"] += 1
        start = max(subframe.complete_at + 2, pick_time)
        job = OutputJob(subframe.strobe, subframe.half, subframe.complete_at + 2 * subframe.positions,
                        start + 2 * subframe.positions + 300, grid)
        self.halves[subframe.half] = job
        self.jobs.append(job)
        self.section.extend((word, 0) for word in grid[:-1])
        self.section.append((grid[-1], 1))

    # output timing, coarse, for the free half at a strobe

    def _beats_done(self, start, beats, bound):
        """Cycle by which `beats` beats are accepted from `start` on (bound 'low' or 'high')."""
        segments = self.tready
        position = bisect.bisect_right([segment[0] for segment in segments], start) - 1
        time = start
        remaining = float(beats)
        while True:
            _, mode, argument = segments[position]
            end = segments[position + 1][0] if position + 1 < len(segments) else None
            if mode == 3:
                rate = 0.0
            elif bound == "low" or mode == 0:
                rate = 1.0
            elif mode == 1:
                rate = (1.0 - (argument & 0xFF) / 256.0) * 0.8
            else:
                period = argument & 0xFFFF
                rate = (1.0 - 1.0 / period) * 0.95 if period else 1.0
            if rate > 0:
                finish = time + remaining / rate
                if end is None or finish <= end:
                    return math.ceil(finish)
                remaining -= (end - time) * rate
            elif end is None:
                return 1 << 40
            time = end
            position += 1

    def _job_times(self):
        previous_low, previous_high = self.chain
        for job in self.jobs:
            start_low = max(job.ready_low, previous_low)
            start_high = max(job.ready_high, previous_high)
            job.free_low = self._beats_done(start_low, RES_PER_SUBFRAME - 8, "low")
            job.free_high = self._beats_done(start_high, RES_PER_SUBFRAME, "high") + 30
            previous_low, previous_high = job.free_low, job.free_high

    def _free_half(self, cycle):
        """A half surely free at `cycle`, or None when both are surely busy.

        Only stored or not is visible at the ports, so a half whose state is uncertain is passed over when
        the other is surely free.
        """
        self._job_times()
        uncertain = []
        for half in range(2):
            state = self.halves[half]
            if state == "filling":
                raise ModelError(f"half {half} still filling at the strobe at {cycle}")
            if state is not None and state.free_high < cycle:
                position = self.jobs.index(state)
                self.chain = (self.jobs[position].free_low, self.jobs[position].free_high)
                del self.jobs[:position + 1]
                self.halves[half] = state = None
            if state is None:
                return half
            if state.free_low <= cycle:
                uncertain.append(f"half {half} frees between {state.free_low} and {state.free_high}")
        if uncertain:
            raise ModelError(f"strobe at cycle {cycle}: stored or not is uncertain, " + ", ".join(uncertain))
        return None

    # results

    def output_lines(self):
        return list(self.expected)

    def busy_until(self):
        """Rough cycle by which every output beat is out."""
        self._job_times()
        return max([job.free_high for job in self.jobs] + [0])


def status_mask(active=None, fields=None, winners=True):
    """Mask over the named fields (all by default); with winners false, no winner is compared."""
    names = fields if fields is not None else list(STATUS_FIELDS)
    mask = 0
    for name in names:
        if name.startswith("winner"):
            stream = int(name[-1])
            if not winners:
                continue
        offset, width = STATUS_FIELDS[name]
        mask |= ((1 << width) - 1) << offset
    return mask


def status_field(value, name):
    offset, width = STATUS_FIELDS[name]
    return (value >> offset) & ((1 << width) - 1)
