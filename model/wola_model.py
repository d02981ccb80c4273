#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wola_model.py
# Bit-exact reference model of the transmit path
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy

from gen_rtl_tables import hb1_pairs, sine_table


# -----------------------------------------------------------------------------
# Frame and sample constants
# -----------------------------------------------------------------------------

CLOCKS_PER_SAMPLE = 4
HALF_SAMPLES = 15360
SUBFRAME_SAMPLES = 30720
FRAME_HALVES = 20

FRAME_CYCLES = CLOCKS_PER_SAMPLE * HALF_SAMPLES * FRAME_HALVES

READ_OFFSET = 32
OUTPUT_OFFSET = 48
LATCH_LEAD = 5
INPUT_DEADLINE = 3

NUMEROLOGIES = {
    0: {"body": 2048, "prefix_long": 160, "prefix_short": 144, "window_max": 128},
    1: {"body": 1024, "prefix_long": 88, "prefix_short": 72, "window_max": 72},
}

RAMP_UNITY = 32768
MASK32 = 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ADDRESS_ID = 0x000
ADDRESS_TIMING = 0x001
ADDRESS_BIST = 0x002
ID_VALUE = 0x574F4C41

OFFSET_CTRL = 0x000
OFFSET_FCW = 0x001
OFFSET_GAIN = 0x002
OFFSET_STATUS = 0x003
OFFSET_RAMP = 0x100

RESET_VALUES = {"ctrl": 0, "fcw": 0, "gain": 0x8000, "timing": 0}

# writable bits of each register, the others read 0
FIELD_MASKS = {"ctrl": 0xFF03, "fcw": 0xFFFFFFFF, "gain": 0xFFFF, "timing": 0x001F3FFF}

STATUS_UNDERFLOW = 0x1
STATUS_MISALIGN = 0x2

CARRIERS = 4


def carrier_base(carrier):
    return 0x200 * (carrier + 1)


def ctrl_value(enable, numerology, window):
    return (int(enable) & 1) | ((numerology & 1) << 1) | ((window & 0xFF) << 8)


def timing_value(start_half, start_sample):
    return ((start_half & 0x1F) << 16) | (start_sample & 0x3FFF)


def decode_address(address):
    """Register key of a word address: (name,) or (name, carrier[, entry])."""
    if address == ADDRESS_ID:
        return ("id",)
    if address == ADDRESS_TIMING:
        return ("timing",)
    if address == ADDRESS_BIST:
        return ("bist",)
    carrier = address // 0x200 - 1
    offset = address % 0x200
    if 0 <= carrier < CARRIERS:
        if offset >= OFFSET_RAMP:
            return ("ramp", carrier, offset - OFFSET_RAMP)
        names = {OFFSET_CTRL: "ctrl", OFFSET_FCW: "fcw", OFFSET_GAIN: "gain", OFFSET_STATUS: "status"}
        if offset in names:
            return (names[offset], carrier)
    return ("none",)


# -----------------------------------------------------------------------------
# Case description
# -----------------------------------------------------------------------------

EVENT_STROBE = 0x01
EVENT_WRITE = 0x02
EVENT_READ = 0x03
EVENT_CORE_RESET = 0x04
EVENT_REG_RESET = 0x05
EVENT_MBIST = 0x06
EVENT_MBIST_EXPECT = 0x07
EVENT_END = 0x08

IFFT_FLAG_FIRST = 0x01
IFFT_FLAG_RESYNC = 0x02


@dataclass
class Event:
    cycle: int
    kind: int
    arg0: int = 0
    arg1: int = 0
    arg2: int = 0


@dataclass
class IfftEntry:
    data: int
    first: bool
    earliest: int
    resync: bool = False


class ModelError(Exception):
    """A case whose outcome the specification does not fix to the cycle."""


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    if isinstance(value, numpy.ndarray):
        return numpy.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(in_phase, quadrature):
    return ((int(in_phase) & 0xFFFF) << 16) | (int(quadrature) & 0xFFFF)


def unpack_sample(word):
    return to_signed16(word >> 16), to_signed16(word)


def delayed(values, delay):
    """values[i - delay], zero before the start."""
    result = numpy.zeros_like(values)
    if delay < len(values):
        result[delay:] = values[:len(values) - delay]
    return result


# -----------------------------------------------------------------------------
# Register port timing
# -----------------------------------------------------------------------------

# Core cycles per reg_clk cycle (50 ns against 8.138 ns), rounded up.
REG_CYCLE = 7
# A register access is assumed to take 3 to 20 reg_clk cycles from the host's
# request to the acknowledge falling, and to act inside that span.
ACCESS_MIN = 18
ACCESS_MAX = 123
# reg_ack can rise four reg_clk edges after the request at the earliest (port
# register, two synchronizer stages, output register), 24 core cycles rounded
# down. A core reset asserted before then always meets the access unanswered.
ACK_EARLIEST = 24
SETTLE_MARGIN = 200
CORE_RESET_RELEASE = 4
REG_RESET_RELEASE = 4 * REG_CYCLE


@dataclass
class Access:
    event_index: int
    event: Event
    key: tuple
    write: bool
    start_min: int = 0
    start_max: int = 0
    effect_min: int = 0
    effect_max: int = 0
    end_min: int = 0
    end_max: int = 0
    spans_reset: bool = False
    redone: bool = False

    @property
    def effect(self):
        return (self.effect_min + self.effect_max) // 2


class RegisterPort:
    """Windows in which each register access can act, from the host's serial order."""

    def __init__(self, events):
        self.core_resets = []
        self.reg_resets = []
        for event in events:
            if event.kind == EVENT_CORE_RESET:
                self.core_resets.append((event.cycle, event.cycle + event.arg1,
                                         event.cycle + event.arg1 + CORE_RESET_RELEASE))
            elif event.kind == EVENT_REG_RESET:
                self.reg_resets.append((event.cycle, event.cycle + 6 * (event.arg1 - 1),
                                        event.cycle + REG_CYCLE * (event.arg1 + 1) + REG_RESET_RELEASE))
        self.accesses = []
        end_min = 0
        end_max = 0
        for index, event in enumerate(events):
            if event.kind not in (EVENT_WRITE, EVENT_READ):
                continue
            access = Access(index, event, decode_address(event.arg0), event.kind == EVENT_WRITE)
            start_min = max(event.cycle, end_min)
            start_max = max(event.cycle, end_max) + REG_CYCLE

            # register-port reset
            for asserted, released_min, released_max in self.reg_resets:
                if start_min < asserted <= start_max + ACCESS_MAX:
                    raise ModelError(f"access at {event.cycle} may be in flight at the "
                                     f"register-port reset at {asserted}")
                if asserted <= start_max and start_min <= released_max:
                    start_min = max(start_min, released_min)
                    start_max = max(start_max, released_max)

            effect_min = start_min
            effect_max = start_max + ACCESS_MAX
            end_min_access = start_min + ACCESS_MIN
            end_max_access = start_max + ACCESS_MAX

            # core reset
            # An access that the reset meets before reg_ack can have risen waits
            # and is carried out on the reset state after the release.
            for asserted, released_min, released_max in self.core_resets:
                if start_min < asserted <= start_min + ACK_EARLIEST:
                    access.redone = True
                    effect_min = released_min
                    effect_max = max(start_max, released_max) + ACCESS_MAX
                    end_min_access = released_min + ACCESS_MIN
                    end_max_access = effect_max
                elif start_min < asserted <= effect_max:
                    access.spans_reset = True
                    effect_max = released_max + ACCESS_MAX
                    end_max_access = effect_max
                elif asserted <= start_min <= released_max:
                    effect_min = released_min
                    effect_max = max(start_max, released_max) + ACCESS_MAX
                    end_min_access = released_min + ACCESS_MIN
                    end_max_access = effect_max

            access.start_min = start_min
            access.start_max = start_max
            access.effect_min = effect_min
            access.effect_max = effect_max
            access.end_min = end_min_access
            access.end_max = end_max_access
            end_min = end_min_access
            end_max = end_max_access
            self.accesses.append(access)

    def last_reset_before(self, cycle):
        """Assertion cycle of the last core reset at or before cycle, or None."""
        result = None
        for asserted, _, _ in self.core_resets:
            if asserted <= cycle:
                result = asserted
        return result

    def epoch(self, cycle):
        return sum(1 for asserted, _, _ in self.core_resets if asserted <= cycle)

    def release(self, epoch):
        if epoch == 0:
            return 0
        return self.core_resets[epoch - 1][2]


class RegisterState:
    """Register values over time, as the core sees them."""

    def __init__(self, port):
        self.port = port
        self.writes = {}
        for access in port.accesses:
            if not access.write:
                continue
            if access.spans_reset:
                raise ModelError(f"write at {access.event.cycle} may act before or after a core reset")
            self.writes.setdefault(access.key, []).append(access)

    def value(self, key, cycle):
        reset = self.port.last_reset_before(cycle)
        result = None
        for access in self.writes.get(key, []):
            if access.effect <= cycle and (reset is None or access.effect > reset):
                result = access.event.arg1
        if result is None:
            return RESET_VALUES.get(key[0])
        return result

    def value_before(self, key, event_index, epoch):
        """Value that the host's serial order gives an access at event_index."""
        result = None
        for access in self.writes.get(key, []):
            if access.event_index < event_index and self.port.epoch(access.effect) == epoch:
                result = access.event.arg1
        return result

    def check_settled(self, key, cycle, margin=SETTLE_MARGIN, what="value"):
        for access in self.writes.get(key, []):
            if access.effect_min - margin <= cycle <= access.effect_max + margin:
                raise ModelError(f"write of {key} at event cycle {access.event.cycle} "
                                 f"(acts in {access.effect_min}..{access.effect_max}) is within "
                                 f"{margin} cycles of the {what} at {cycle}")

    def check_quiet(self, key, first, last, margin=SETTLE_MARGIN, what="use"):
        for access in self.writes.get(key, []):
            if access.effect_min - margin <= last and first <= access.effect_max + margin:
                raise ModelError(f"write of {key} at event cycle {access.event.cycle} "
                                 f"overlaps its {what} in {first}..{last}")

    def written_in(self, key, first, last):
        return [access for access in self.writes.get(key, [])
                if first <= access.effect <= last]


# -----------------------------------------------------------------------------
# Frame timing
# -----------------------------------------------------------------------------

class FrameTiming:
    def __init__(self, strobe_cycle, timing_register):
        self.strobe_cycle = strobe_cycle
        start_half = (timing_register >> 16) & 0x1F
        start_sample = timing_register & 0x3FFF
        if start_half >= FRAME_HALVES or start_sample >= HALF_SAMPLES:
            raise ModelError(f"TIMING {timing_register:#x} out of range")
        self.start_position = start_half * HALF_SAMPLES + start_sample
        if start_sample == 0:
            self.first_boundary = self.start_position
        else:
            self.first_boundary = (start_half + 1) * HALF_SAMPLES

    def read_slot(self, position):
        return self.strobe_cycle + READ_OFFSET + CLOCKS_PER_SAMPLE * (position - self.start_position)

    def sample_index(self, position):
        return position - self.start_position

    def output_cycle(self, output_index):
        return self.strobe_cycle + OUTPUT_OFFSET + output_index


# -----------------------------------------------------------------------------
# Symbol scheduler
# -----------------------------------------------------------------------------

@dataclass
class Settings:
    enable: bool
    numerology: int
    window_field: int
    fcw: int

    @classmethod
    def from_registers(cls, ctrl, fcw):
        return cls(bool(ctrl & 1), (ctrl >> 1) & 1, (ctrl >> 8) & 0xFF, fcw & MASK32)


@dataclass
class Symbol:
    index: int
    position: int
    first_slot: int
    latch_cycle: int
    fixed_cycle: int
    numerology: int
    prefix: int
    body: int
    mute: bool
    window: int
    fcw: int
    phase: int
    tail_valid: bool
    window_next: int = 0

    @property
    def length(self):
        return self.prefix + self.body

    @property
    def last_slot(self):
        return self.first_slot + CLOCKS_PER_SAMPLE * (self.length - 1)


def prefix_length(numerology, position):
    table = NUMEROLOGIES[numerology]
    return table["prefix_long"] if position % HALF_SAMPLES == 0 else table["prefix_short"]


def clamp_window(window_field, numerology):
    return min(window_field, NUMEROLOGIES[numerology]["window_max"])


def schedule_carrier(carrier, timing, registers, end_cycle):
    """Symbols of one carrier from the first half boundary until end_cycle."""
    ctrl_key = ("ctrl", carrier)
    fcw_key = ("fcw", carrier)

    def pending(cycle):
        registers.check_settled(ctrl_key, cycle, what="symbol latch")
        registers.check_settled(fcw_key, cycle, what="symbol latch")
        return Settings.from_registers(registers.value(ctrl_key, cycle), registers.value(fcw_key, cycle))

    symbols = []
    position = timing.first_boundary
    latch = timing.read_slot(position) - LATCH_LEAD
    current = pending(latch)
    fixed_cycle = latch
    phase = 0
    previous_mute = True
    while True:
        numerology = current.numerology
        prefix = prefix_length(numerology, position)
        body = NUMEROLOGIES[numerology]["body"]
        symbol = Symbol(index=len(symbols), position=position, first_slot=timing.read_slot(position),
                        latch_cycle=timing.read_slot(position) - LATCH_LEAD, fixed_cycle=fixed_cycle,
                        numerology=numerology, prefix=prefix, body=body, mute=not current.enable,
                        window=clamp_window(current.window_field, numerology), fcw=current.fcw,
                        phase=phase, tail_valid=not previous_mute)
        if symbols:
            symbols[-1].window_next = symbol.window
        symbols.append(symbol)
        if symbol.first_slot > end_cycle:
            break

        # settings of the next symbol
        next_position = position + prefix + body
        requested = pending(symbol.latch_cycle)
        if requested.numerology != numerology and next_position % SUBFRAME_SAMPLES != 0:
            following = Settings(current.enable, current.numerology, current.window_field, requested.fcw)
        else:
            following = requested

        phase = (phase + current.fcw * CLOCKS_PER_SAMPLE * (prefix + body)) & MASK32
        previous_mute = symbol.mute
        position = next_position
        fixed_cycle = symbol.latch_cycle
        current = following
    return symbols


def clock_running_intervals(symbols):
    """Cycles in which the carrier's partition clock surely runs for traffic."""
    intervals = []
    for symbol in symbols:
        if not symbol.mute:
            intervals.append((symbol.fixed_cycle + 8, symbol.last_slot + CLOCKS_PER_SAMPLE))
    return intervals


# -----------------------------------------------------------------------------
# Carrier input: buffer, credits, discard, underflow, alignment
# -----------------------------------------------------------------------------

BUFFER_ENTRIES = 256
CREDIT_START_MIN = 2
CREDIT_START_MAX = 40
CREDIT_RETURN_MIN = 1
CREDIT_RETURN_MAX = 16

# A sample that meets a stopped partition clock waits in the top's FIFO, which
# can add this many cycles before the buffer write.
GATE_EXTRA = 12

# An entry that leaves unread can go in the cycle of its buffer write, one
# cycle before a read slot could take it.
REMOVE_AHEAD = 1

# Drops and discards start within this many cycles of the read slot that
# starts them.
REMOVE_START = 2


class CarrierInput:
    def __init__(self, entries, release_cycle, running_intervals):
        self.entries = entries
        self.release_cycle = release_cycle
        self.running = running_intervals
        self.arrival_min = []
        self.arrival_max = []
        self.consume_min = []
        self.consume_max = []
        self.pointer = 0
        self.dropping = False
        self.discard_left = 0
        self.discard_position = 0
        self.remove_start = (0, 0)
        self.busy_until = 0
        self.status_events = []
        self.counts = {"read": 0, "dropped": 0, "discarded": 0, "underflow": 0, "misalign": 0}

    # arrival at the west port
    def _arrival(self, index):
        while len(self.arrival_min) <= index:
            i = len(self.arrival_min)
            entry = self.entries[i]
            if i < BUFFER_ENTRIES:
                credit_min = self.release_cycle + CREDIT_START_MIN + i
                credit_max = self.release_cycle + CREDIT_START_MAX + i
            else:
                if len(self.consume_min) <= i - BUFFER_ENTRIES:
                    raise ModelError("credit of an entry that was never consumed")
                credit_min = self.consume_min[i - BUFFER_ENTRIES] + CREDIT_RETURN_MIN
                credit_max = self.consume_max[i - BUFFER_ENTRIES] + CREDIT_RETURN_MAX
            earliest_min = entry.earliest
            earliest_max = entry.earliest
            if i > 0:
                earliest_min = max(earliest_min, self.arrival_min[i - 1] + 1)
                earliest_max = max(earliest_max, self.arrival_max[i - 1] + 1)
            self.arrival_min.append(max(earliest_min, credit_min))
            self.arrival_max.append(max(earliest_max, credit_max))
        return self.arrival_min[index], self.arrival_max[index]

    def _surely_running(self, first, last):
        return any(start <= first and last <= stop for start, stop in self.running)

    def visible_window(self, index):
        """First edge at which a read may see the entry, and the edge from which it surely does."""
        low, high = self._arrival(index)
        extra = 0 if self._surely_running(low, high) else GATE_EXTRA
        return low + INPUT_DEADLINE, high + INPUT_DEADLINE + extra

    def _available(self, cycle):
        if self.pointer >= len(self.entries):
            return False
        low, high = self.visible_window(self.pointer)
        if high <= cycle:
            return True
        if low > cycle:
            return False
        raise ModelError(f"entry {self.pointer} reaches the buffer in {low}..{high}, "
                         f"around its use at {cycle}")

    def _consume(self, low, high):
        self.consume_min.append(low)
        self.consume_max.append(high)
        self.pointer += 1

    # ---------------------------------------------------------------------
    # Entries that leave unread, one per cycle
    # ---------------------------------------------------------------------

    def _remove_window(self):
        low, high = self.visible_window(self.pointer)
        previous_min = self.consume_min[-1] if self.consume_min else 0
        previous_max = self.consume_max[-1] if self.consume_max else 0
        start_min, start_max = self.remove_start
        return (max(low - REMOVE_AHEAD, start_min, previous_min + 1),
                max(high, start_max, previous_max + 1))

    def _remove(self, kind):
        low, high = self._remove_window()
        self._consume(low, high)
        self.busy_until = max(self.busy_until, high)
        self.counts[kind] += 1

    def _settle(self):
        """Carry out a pending drop or discard as far as the stream reaches."""
        while self.dropping and self.pointer < len(self.entries):
            if self.entries[self.pointer].first:
                self.dropping = False
                break
            self._remove("dropped")
        while self.discard_left and self.pointer < len(self.entries):

            # sample 0 of the symbol carries its own first flag and goes too
            if self.entries[self.pointer].first and self.discard_position > 0:
                low, high = self._remove_window()
                self._flag(low, STATUS_MISALIGN, high)
                self.discard_left = 0
                break
            self._remove("discarded")
            self.discard_left -= 1
            self.discard_position += 1

    def _check_idle(self, cycle):
        if self.discard_left:
            raise ModelError(f"a discard still waits for {self.discard_left} entries at {cycle}")
        if self.busy_until >= cycle:
            raise ModelError(f"drop or discard may still run at {cycle} (until {self.busy_until})")

    def _start_dropping(self, cycle):
        self.dropping = True
        self.remove_start = (cycle, cycle + REMOVE_START)
        self._settle()

    def _start_discard(self, cycle, symbol, offset):
        self.discard_left = symbol.length - offset
        self.discard_position = offset
        self.remove_start = (cycle, cycle + REMOVE_START)
        self._settle()

    def _flag(self, cycle, bit, latest=None):
        self.status_events.append((cycle, bit, cycle if latest is None else latest))
        self.counts["underflow" if bit == STATUS_UNDERFLOW else "misalign"] += 1

    # ---------------------------------------------------------------------
    # Symbols
    # ---------------------------------------------------------------------

    def muted_symbol(self, symbol):
        self._settle()
        cycle = symbol.first_slot
        if not self._available(cycle) or not self.entries[self.pointer].first:
            return

        # an unfinished discard would hide this head from the check
        self._check_idle(cycle)
        self.remove_start = (cycle - CLOCKS_PER_SAMPLE, cycle + CLOCKS_PER_SAMPLE)
        for offset in range(symbol.length):
            if self.pointer >= len(self.entries):
                raise ModelError("a begun muted symbol is shorter than its P + N")
            self._remove("discarded")

    def unmuted_symbol(self, symbol):
        """Samples s[0..P+N-1] of an unmuted symbol as two int64 arrays."""
        length = symbol.length
        in_phase = numpy.zeros(length, numpy.int64)
        quadrature = numpy.zeros(length, numpy.int64)
        self._settle()
        self._check_idle(symbol.first_slot)
        for offset in range(length):
            cycle = symbol.first_slot + CLOCKS_PER_SAMPLE * offset
            if not self._available(cycle):
                self._flag(cycle, STATUS_UNDERFLOW)
                self._start_discard(cycle, symbol, offset)
                break
            entry = self.entries[self.pointer]
            if offset == 0 and not entry.first:
                self._flag(cycle, STATUS_MISALIGN)
                self._start_dropping(cycle)
                break
            if offset > 0 and entry.first:
                self._flag(cycle, STATUS_MISALIGN)
                break
            in_phase[offset], quadrature[offset] = unpack_sample(entry.data)
            self._consume(cycle, cycle)
            self.counts["read"] += 1
        return in_phase, quadrature


# -----------------------------------------------------------------------------
# Window with overlap-add
# -----------------------------------------------------------------------------

class Window:
    def __init__(self):
        self.suffix = None

    def run(self, symbol, in_phase, quadrature, ramp):
        """Window output of one symbol; ramp holds r[0..W-1] of its numerology."""
        window = symbol.window
        out_in_phase = in_phase.copy()
        out_quadrature = quadrature.copy()
        if window > 0:
            rising = numpy.asarray(ramp[:window], numpy.int64)
            falling = RAMP_UNITY - rising
            if symbol.tail_valid:
                tail_in_phase, tail_quadrature = self.suffix
                if len(tail_in_phase) != window:
                    raise ModelError("suffix length differs from the window")
            else:
                tail_in_phase = numpy.zeros(window, numpy.int64)
                tail_quadrature = numpy.zeros(window, numpy.int64)
            out_in_phase[:window] = saturate16(round_shift(in_phase[:window] * rising + tail_in_phase * falling, 15))
            out_quadrature[:window] = saturate16(round_shift(quadrature[:window] * rising + tail_quadrature * falling, 15))

        # suffix capture for the next symbol
        start = symbol.prefix
        stop = start + symbol.window_next
        self.suffix = (in_phase[start:stop].copy(), quadrature[start:stop].copy())
        return out_in_phase, out_quadrature


# -----------------------------------------------------------------------------
# Halfband interpolators
# -----------------------------------------------------------------------------

class Halfband1:
    def __init__(self, taps):
        self.taps = taps
        self.pairs = hb1_pairs(taps)
        self.outer = (taps - 1) // 2
        self.center_delay = (taps - 3) // 4

    def run(self, samples):
        """z[0..2L-1] from x[0..L-1], one component."""
        accumulator = numpy.zeros(len(samples), numpy.int64)
        for index, coefficient in enumerate(self.pairs):
            accumulator += coefficient * (delayed(samples, index) + delayed(samples, self.outer - index))
        result = numpy.empty(2 * len(samples), numpy.int64)
        result[0::2] = saturate16(round_shift(accumulator, 17))
        result[1::2] = delayed(samples, self.center_delay)
        return result


class Halfband2:
    def run(self, samples):
        """w[0..2L-1] from z[0..L-1], one component."""
        accumulator = (-samples + 9 * delayed(samples, 1) + 9 * delayed(samples, 2) - delayed(samples, 3))
        result = numpy.empty(2 * len(samples), numpy.int64)
        result[0::2] = saturate16(round_shift(accumulator, 4))
        result[1::2] = delayed(samples, 1)
        return result


# -----------------------------------------------------------------------------
# NCO and mixer
# -----------------------------------------------------------------------------

SINE = numpy.asarray(sine_table(), numpy.int64)


def sine_cosine(theta):
    """Quarter-wave lookup of the table for 32-bit phases (int64 array)."""
    point = (theta >> 22) & 0x3FF
    quadrant = point >> 8
    index = point & 0xFF
    direct = SINE[index]
    mirrored = SINE[255 - index]
    sine = numpy.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirrored, -direct], -mirrored)
    cosine = numpy.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirrored, -direct, -mirrored], direct)
    return sine, cosine


def nco_phase(symbols, timing, taps, count):
    """theta[j] for j in 0..count-1 and the first j that a symbol region covers."""
    starts = numpy.array([CLOCKS_PER_SAMPLE * timing.sample_index(symbol.position) + taps + 2
                          for symbol in symbols], numpy.int64)
    phases = numpy.array([symbol.phase for symbol in symbols], numpy.int64)
    steps = numpy.array([symbol.fcw for symbol in symbols], numpy.int64)
    index = numpy.arange(count, dtype=numpy.int64)
    region = numpy.searchsorted(starts, index, side="right") - 1
    inside = region >= 0
    region = numpy.maximum(region, 0)
    theta = (phases[region] + steps[region] * (index - starts[region])) & MASK32
    theta[~inside] = 0
    return theta, int(starts[0])


def mix(in_phase, quadrature, theta):
    sine, cosine = sine_cosine(theta)
    out_in_phase = round_shift(in_phase * cosine - quadrature * sine, 15)
    out_quadrature = round_shift(in_phase * sine + quadrature * cosine, 15)
    return saturate16(out_in_phase), saturate16(out_quadrature)


# -----------------------------------------------------------------------------
# Combiner
# -----------------------------------------------------------------------------

def combine(gains, in_phases, quadratures):
    total_in_phase = numpy.zeros_like(in_phases[0])
    total_quadrature = numpy.zeros_like(quadratures[0])
    for gain, in_phase, quadrature in zip(gains, in_phases, quadratures):
        total_in_phase += gain * in_phase
        total_quadrature += gain * quadrature
    return saturate16(round_shift(total_in_phase, 15)), saturate16(round_shift(total_quadrature, 15))


# -----------------------------------------------------------------------------
# Whole transmit path
# -----------------------------------------------------------------------------

# Memory BIST: March C- is 10 operations per address, 256 addresses, two passes.
BIST_DONE_MIN = 2 * 10 * 256
BIST_DONE_MAX = 24000
BIST_SYNC = 8
STATUS_LAG = 16
RUNNING_LAG = 8
GAIN_MARGIN = 24
RESET_UNCHECKED = 4


@dataclass
class Segment:
    epoch: int
    timing: FrameTiming
    expect_end: int
    symbols: list = field(default_factory=list)


@dataclass
class CarrierTrace:
    symbols: list
    window_in_phase: object
    window_quadrature: object
    wide_in_phase: object
    wide_quadrature: object
    mixed_in_phase: object
    mixed_quadrature: object
    region_start: int
    input_counts: dict


@dataclass
class Result:
    words: list
    dont_care: list
    reads: dict
    mbist_checks: dict
    segments: list
    traces: list
    status_events: dict


def split_streams(stream):
    parts = [[]]
    for entry in stream:
        if entry.resync:
            parts.append([])
        else:
            parts[-1].append(entry)
    return parts


def merge_ranges(ranges):
    merged = []
    for first, last in sorted(ranges):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    return merged


class TransmitModel:
    def __init__(self, events, streams, taps):
        if taps not in (19, 23, 27, 31):
            raise ModelError(f"HB1_TAPS {taps} unsupported")
        self.events = events
        self.streams = [split_streams(stream) for stream in streams]
        self.taps = taps
        self.port = RegisterPort(events)
        self.registers = RegisterState(self.port)
        ends = [event.cycle for event in events if event.kind == EVENT_END]
        if not ends:
            raise ModelError("case has no end event")
        self.end_cycle = max(ends)
        self.mbist_changes = sorted((event.cycle, event.arg1 & 1) for event in events if event.kind == EVENT_MBIST)
        self.strobes = [event.cycle for event in events if event.kind == EVENT_STROBE]
        self.status_events = {carrier: [] for carrier in range(CARRIERS)}
        self._segments = None

    # ---------------------------------------------------------------------
    # Segments between strobes, core resets and memory BIST
    # ---------------------------------------------------------------------

    def segments(self):
        if self._segments is not None:
            return self._segments
        stops = [asserted for asserted, _, _ in self.port.core_resets]
        stops += [cycle for cycle, value in self.mbist_changes if value]
        starts = self.starting_strobes()
        result = []
        for index, strobe in enumerate(starts):
            later = [cycle for cycle in stops + starts[index + 1:] if cycle > strobe]
            expect_end = min(later + [self.end_cycle])
            for asserted, _, released in self.port.core_resets:
                if asserted <= strobe <= released:
                    raise ModelError(f"strobe at {strobe} inside a core reset")
            self.registers.check_settled(("timing",), strobe, what="strobe")
            timing = FrameTiming(strobe, self.registers.value(("timing",), strobe))
            segment = Segment(self.port.epoch(strobe), timing, expect_end)
            for carrier in range(CARRIERS):
                segment.symbols.append(schedule_carrier(carrier, timing, self.registers, expect_end))
            result.append(segment)
        self._segments = result
        return result

    def starting_strobes(self):
        """Strobes that start or restart the timing.

        A strobe a whole number of frames after the one that started the
        running timing, with TIMING unchanged, is the expected one and changes
        nothing.
        """
        starts = []
        for strobe in self.strobes:
            if starts:
                started = starts[-1]
                reset = self.port.last_reset_before(strobe)
                running = reset is None or reset < started
                self.registers.check_settled(("timing",), strobe, what="strobe")
                loaded = [self.registers.value(("timing",), cycle) & FIELD_MASKS["timing"] for cycle in (started, strobe)]
                same = loaded[0] == loaded[1]
                if running and same and (strobe - started) % FRAME_CYCLES == 0:
                    continue
            starts.append(strobe)
        return starts

    # ---------------------------------------------------------------------
    # Ramp table
    # ---------------------------------------------------------------------

    def _ramp_value(self, key, cycle):
        value = self.registers.value(key, cycle)
        if value is None:
            return None
        writes = [access for access in self.registers.writes.get(key, []) if access.effect <= cycle]
        last_write = writes[-1].effect if writes else -1
        for change, level in self.mbist_changes:
            if level and last_write < change <= cycle:
                return None
        return value

    def _bist_runs(self):
        """(rise, fall) of every mbist_en pulse, fall past the end if it stays high."""
        runs = []
        rise = None
        for change, level in self.mbist_changes:
            if level and rise is None:
                rise = change
            elif not level and rise is not None:
                runs.append((rise, change))
                rise = None
        if rise is not None:
            runs.append((rise, self.end_cycle + 1))
        return runs

    def _ramp_zeroed(self, access):
        """A complete BIST is the last thing to reach the entry before the read.

        It leaves zeros, which a core reset keeps. A BIST that was stopped
        early, met a core reset or still runs near the read leaves the entry
        unspecified.
        """
        writes = [write.effect_max for write in self.registers.writes.get(access.key, [])
                  if write.event_index < access.event_index]
        last_write = max(writes, default=-1)
        zeroed = False
        for rise, fall in self._bist_runs():
            if rise <= last_write or rise > access.effect_max:
                continue
            complete = fall - rise >= BIST_DONE_MAX and not any(rise <= asserted < fall
                                                                for asserted, _, _ in self.port.core_resets)
            zeroed = complete and fall + SETTLE_MARGIN <= access.effect_min
        return zeroed

    def _ramp(self, carrier, symbol):
        needed = not symbol.mute or symbol.tail_valid
        entries = []
        first = symbol.first_slot - SETTLE_MARGIN
        last = symbol.first_slot + CLOCKS_PER_SAMPLE * symbol.window + SETTLE_MARGIN
        for offset in range(symbol.window):
            key = ("ramp", carrier, symbol.numerology * 128 + offset)
            value = None
            if needed:
                self.registers.check_quiet(key, first, last, what="window read")
                value = self._ramp_value(key, symbol.first_slot)
                if value is None:
                    raise ModelError(f"carrier {carrier} ramp entry {key[2]} used at {symbol.first_slot} "
                                     "holds no value loaded since the last reset or BIST")
            entries.append(0 if value is None else value & 0xFFFF)
        return entries

    # ---------------------------------------------------------------------
    # One carrier up to the window output
    # ---------------------------------------------------------------------

    def _carrier(self, segment, carrier, count):
        symbols = segment.symbols[carrier]
        parts = self.streams[carrier]
        entries = parts[segment.epoch] if segment.epoch < len(parts) else []
        feed = CarrierInput(entries, self.port.release(segment.epoch), clock_running_intervals(symbols))
        window = Window()
        timing = segment.timing
        in_phase = numpy.zeros(count, numpy.int64)
        quadrature = numpy.zeros(count, numpy.int64)
        for symbol in symbols:
            start = timing.sample_index(symbol.position)
            if start >= count:
                break
            if symbol.mute or symbol.first_slot >= segment.expect_end:
                if symbol.mute and symbol.first_slot < segment.expect_end:
                    feed.muted_symbol(symbol)
                samples = (numpy.zeros(symbol.length, numpy.int64), numpy.zeros(symbol.length, numpy.int64))
            else:
                samples = feed.unmuted_symbol(symbol)
            ramp = self._ramp(carrier, symbol) if symbol.first_slot < segment.expect_end else [0] * symbol.window
            shaped = window.run(symbol, samples[0], samples[1], ramp)
            stop = min(count, start + symbol.length)
            in_phase[start:stop] = shaped[0][:stop - start]
            quadrature[start:stop] = shaped[1][:stop - start]
        return in_phase, quadrature, feed

    # ---------------------------------------------------------------------
    # Whole path
    # ---------------------------------------------------------------------

    def run(self):
        halfband1 = Halfband1(self.taps)
        halfband2 = Halfband2()
        words = []
        dont_care = []
        traces = []
        for segment in self.segments():
            timing = segment.timing
            outputs = segment.expect_end - timing.output_cycle(0)
            if outputs <= 0:
                continue
            count = outputs // CLOCKS_PER_SAMPLE + 8
            mixed_in_phase = []
            mixed_quadrature = []
            segment_traces = []
            for carrier in range(CARRIERS):
                in_phase, quadrature, feed = self._carrier(segment, carrier, count)
                self.status_events[carrier] += [(cycle, bit, segment.epoch, latest)
                                                for cycle, bit, latest in feed.status_events]
                wide_in_phase = halfband2.run(halfband1.run(in_phase))[:outputs]
                wide_quadrature = halfband2.run(halfband1.run(quadrature))[:outputs]
                theta, region_start = nco_phase(segment.symbols[carrier], timing, self.taps, outputs)
                out_in_phase, out_quadrature = mix(wide_in_phase, wide_quadrature, theta)
                mixed_in_phase.append(out_in_phase)
                mixed_quadrature.append(out_quadrature)

                # the phase before the first symbol region is not specified
                head = min(region_start, outputs)
                nonzero = numpy.flatnonzero((wide_in_phase[:head] != 0) | (wide_quadrature[:head] != 0))
                if len(nonzero):
                    dont_care.append((timing.output_cycle(int(nonzero[0])), timing.output_cycle(head - 1)))
                segment_traces.append(CarrierTrace(segment.symbols[carrier], in_phase, quadrature,
                                                   wide_in_phase, wide_quadrature, out_in_phase,
                                                   out_quadrature, region_start, dict(feed.counts)))
            traces.append(segment_traces)

            gains = [self._gain_track(segment, carrier, outputs, mixed_in_phase[carrier], mixed_quadrature[carrier])
                     for carrier in range(CARRIERS)]
            dac_in_phase, dac_quadrature = combine(gains, mixed_in_phase, mixed_quadrature)
            first_cycle = timing.output_cycle(0)
            for offset in range(outputs):
                words.append((first_cycle + offset, pack_sample(dac_in_phase[offset], dac_quadrature[offset])))

        dont_care = merge_ranges(dont_care + self._reset_gaps())
        checked = []
        gap = 0
        for cycle, data in words:
            while gap < len(dont_care) and dont_care[gap][1] < cycle:
                gap += 1
            if gap < len(dont_care) and dont_care[gap][0] <= cycle:
                continue
            checked.append((cycle, data))
        reads = self._reads()
        checks = self._mbist_checks()
        return Result(checked, dont_care, reads, checks, self.segments(), traces, self.status_events)

    def _gain_track(self, segment, carrier, outputs, in_phase, quadrature):
        key = ("gain", carrier)
        first_cycle = segment.timing.output_cycle(0)
        gains = numpy.full(outputs, self.registers.value(key, first_cycle), numpy.int64)
        active = (in_phase != 0) | (quadrature != 0)
        for access in self.registers.written_in(key, first_cycle - ACCESS_MAX, segment.expect_end):
            low = max(0, access.effect_min - GAIN_MARGIN - first_cycle)
            high = min(outputs, access.effect_max + GAIN_MARGIN - first_cycle + 1)
            if low < high and active[low:high].any():
                raise ModelError(f"GAIN of carrier {carrier} written at {access.event.cycle} while it transmits")
            start = max(0, access.effect - first_cycle)
            if start < outputs:
                gains[start:] = access.event.arg1 & 0xFFFF
        return gains

    def merged_reset_gaps(self):
        return merge_ranges(self._reset_gaps())

    def _reset_gaps(self):
        """Unchecked stretches from a core reset or BIST entry to the next checked output."""
        gaps = []
        starts = [asserted - RESET_UNCHECKED for asserted, _, _ in self.port.core_resets]
        starts += [cycle for cycle, value in self.mbist_changes if value]
        for start in starts:
            resumes = [strobe + OUTPUT_OFFSET for strobe in self.strobes if strobe + OUTPUT_OFFSET > start]
            stop = min(resumes) - 1 if resumes else self.end_cycle
            gaps.append((start, stop))
        return gaps

    # ---------------------------------------------------------------------
    # Register reads and BIST pins
    # ---------------------------------------------------------------------

    def _read_epoch(self, access):
        epochs = {self.port.epoch(access.effect_min), self.port.epoch(access.effect_max)}
        if len(epochs) != 1:
            return None
        return epochs.pop()

    def _read_value(self, access):
        key = access.key
        name = key[0]
        if name == "id":
            return ID_VALUE
        if name == "none":
            return 0
        epoch = self._read_epoch(access)
        if epoch is None:
            raise ModelError(f"read of {key} at {access.event.cycle} may act before or after a core reset")
        if name in ("ctrl", "fcw", "gain", "timing"):
            value = self.registers.value_before(key, access.event_index, epoch)
            if value is None:
                value = RESET_VALUES[name]
            value &= FIELD_MASKS[name]
            if name == "timing":
                running = {self._running(cycle) for cycle in (access.effect_min, access.effect_max)}
                if len(running) != 1:
                    raise ModelError(f"TIMING read at {access.event.cycle} close to a strobe")
                value |= 0x80000000 if running.pop() else 0
            return value
        if name == "ramp":
            if self._ramp_zeroed(access):
                return 0
            values = {self._ramp_value(key, cycle) for cycle in (access.effect_min, access.effect_max)}
            value = self.registers.value_before(key, access.event_index, epoch)
            if len(values) != 1 or value is None or values.pop() is None:
                raise ModelError(f"read of ramp entry {key} at {access.event.cycle} holds no fixed value")
            return value & 0xFFFF
        if name == "status":
            return self._status_value(access, epoch)
        if name == "bist":
            done = {self._bist_done(cycle) for cycle in (access.effect_min, access.effect_max)}
            if len(done) != 1:
                raise ModelError(f"BIST read at {access.event.cycle} close to completion")
            return done.pop() << 16
        return 0

    def _running(self, cycle):
        reset = self.port.last_reset_before(cycle)
        return any(strobe + RUNNING_LAG <= cycle and (reset is None or strobe > reset)
                   for strobe in self.strobes)

    def _status_value(self, access, epoch):
        carrier = access.key[1]
        sets = [(cycle + STATUS_LAG, latest + STATUS_LAG, bit)
                for cycle, bit, event_epoch, latest in self.status_events[carrier] if event_epoch == epoch]
        clears = [write for write in self.registers.writes.get(("status", carrier), [])
                  if write.event_index < access.event_index and self.port.epoch(write.effect) == epoch]
        for earliest, latest, _ in sets:
            windows = [(access.effect_min, access.effect_max)]
            windows += [(write.effect_min, write.effect_max) for write in clears]
            for low, high in windows:
                if low - SETTLE_MARGIN <= latest and earliest <= high + SETTLE_MARGIN:
                    raise ModelError(f"STATUS access near a flag of carrier {carrier} at {earliest}..{latest}")
        value = 0
        for earliest, _, bit in sets:
            if earliest >= access.effect_min:
                continue
            cleared = any(write.effect > earliest and write.event.arg1 & bit for write in clears)
            if not cleared:
                value |= bit
        return value

    def _bist_level(self, cycle):
        level = 0
        since = None
        for change, value in self.mbist_changes:
            if change > cycle:
                break
            if value and not level:
                since = change
            level = value
        return level, since

    def _bist_done(self, cycle):
        level, since = self._bist_level(cycle)
        if not level:
            return 0
        elapsed = cycle - since
        if elapsed >= BIST_DONE_MAX:
            return 1
        if elapsed < BIST_DONE_MIN:
            return 0
        raise ModelError(f"BIST completion at {cycle} is not fixed ({elapsed} cycles after mbist_en)")

    def _reads(self):
        reads = {}
        for access in self.port.accesses:
            if not access.write:
                reads[access.event_index] = self._read_value(access)
        return reads

    def _mbist_checks(self):
        checks = {}
        for index, event in enumerate(self.events):
            if event.kind != EVENT_MBIST_EXPECT:
                continue
            for change, _ in self.mbist_changes:
                if event.cycle - BIST_SYNC < change <= event.cycle:
                    raise ModelError("mbist check too close to an mbist_en change")
            checks[index] = self._bist_done(event.cycle)
        return checks
