# Gienah-EFC reference model

from dataclasses import dataclass, field

LANES = 4
BINS = 16
LANE_EVENTS = 256
EVENT_BITS = 8000
SYNC_WORD = 0x1ACFFC1D
RICE_ESCAPE = 15
MAX_PARAMETER = 11
MAX_BUDGET = 1024
SLOTS = 4

ADDRESS_ID = 0x000
ADDRESS_CODE = 0x004
ADDRESS_BUDGET = 0x008
ADDRESS_GRACE = 0x00C
ADDRESS_INJECT = 0x010
ADDRESS_STATE = 0x014
ADDRESS_CLEAR = 0x018

BLOCK_ID = 0xEFC00002

DEFAULT_CODE = 0x00004321
DEFAULT_BUDGET = 0x00000400
DEFAULT_GRACE = 0x00000040

WRITABLE = (ADDRESS_CODE, ADDRESS_BUDGET, ADDRESS_GRACE, ADDRESS_INJECT, ADDRESS_CLEAR)

# Status counters of each pair in CLEAR, low half first, in bit order from FRAMES
CLEAR_PAIRS = (("frames_sent", "strobes_skipped"), ("corrected", "uncorrectable"), ("dropped", "truncated"),
               ("forced_closes", "early_markers"), ("order_errors", "overflow"), ("discarded",))

# Bench record timing in clk_core cycles
STROBE_CYCLES = 33
CONFIG_CYCLES = 500

# Allow for a record's own overhead and for stalls of the lanes it waits for
RECORD_SLACK = 64


class TimingDependent(Exception):
    """The record order leaves the outcome to cycle timing."""


class BusError(Exception):
    """The access gets an ERROR response."""


# Codes

def exp_golomb(order, value):
    shifted = value + (1 << order)
    width = shifted.bit_length()
    return shifted, 2 * width - order - 1


def exp_golomb_length(order, value):
    return exp_golomb(order, value)[1]


def rice(parameter, excess):
    quotient = excess >> parameter
    if quotient < RICE_ESCAPE:
        ones = (1 << quotient) - 1
        low = excess & ((1 << parameter) - 1)
        return ((ones << 1) << parameter) | low, quotient + 1 + parameter
    return (((1 << RICE_ESCAPE) - 1) << 12) | excess, RICE_ESCAPE + 12


def rice_length(parameter, excess):
    return rice(parameter, excess)[1]


def position_code(previous, row, column, parameters):
    row_difference = row - previous[0]
    if row_difference < 0 or (row_difference == 0 and column < previous[1]):
        raise ValueError("event is not after its predecessor in raster order")
    if row_difference == 0:
        row_bits, row_length = exp_golomb(parameters.k_row, 0)
        column_bits, column_length = exp_golomb(parameters.k_col, column - previous[1])
    else:
        row_bits, row_length = exp_golomb(parameters.k_row, row_difference)
        column_bits, column_length = column, 10
    return (row_bits << column_length) | column_bits, row_length + column_length


def event_code(previous, row, column, excess, parameters):
    position_bits, position_length = position_code(previous, row, column, parameters)
    rice_bits, rice_bits_length = rice(parameters.k_rice, excess)
    return (position_bits << rice_bits_length) | rice_bits, position_length + rice_bits_length


def length_bound(reference, row, column, excess, parameters):
    k_row = parameters.k_row
    k_col = parameters.k_col
    if row == reference[0]:
        position = exp_golomb_length(k_row, 0) + exp_golomb_length(k_col, column - reference[1])
    else:
        position = max(exp_golomb_length(k_row, row - reference[0]) + 10,
                       exp_golomb_length(k_row, 0) + exp_golomb_length(k_col, column))
    return position + rice_length(parameters.k_rice, excess)


def crc16_ccitt_false(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def crc_of_words(words):
    return crc16_ccitt_false(b"".join(word.to_bytes(4, "big") for word in words))


# Bit streams

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, bits, length):
        self.value = (self.value << length) | bits
        self.length += length

    def words(self):
        count = (self.length + 31) // 32
        padded = self.value << (count * 32 - self.length)
        return [(padded >> (32 * (count - 1 - index))) & 0xFFFFFFFF for index in range(count)]


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def bit(self):
        word = self.words[self.position // 32]
        value = (word >> (31 - self.position % 32)) & 1
        self.position += 1
        return value

    def take(self, length):
        value = 0
        for _ in range(length):
            value = (value << 1) | self.bit()
        return value

    def exp_golomb(self, order):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
        width = zeros + order + 1
        shifted = (1 << (width - 1)) | self.take(width - 1)
        return shifted - (1 << order)

    def rice(self, parameter):
        quotient = 0
        while quotient < RICE_ESCAPE and self.bit() == 1:
            quotient += 1
        if quotient == RICE_ESCAPE:
            return self.take(12)
        return (quotient << parameter) | self.take(parameter)


# Configuration

@dataclass(frozen=True)
class CodeParameters:
    k_row: int = 1
    k_col: int = 2
    k_rice: int = 3
    bin_shift: int = 4
    budget: int = 1024


@dataclass
class Configuration:
    code: int = DEFAULT_CODE
    budget: int = DEFAULT_BUDGET
    grace: int = DEFAULT_GRACE
    inject: int = 0

    def write(self, address, data):
        if address == ADDRESS_CODE:
            k_row = data & 0x7
            k_col = (data >> 4) & 0x7
            k_rice = min(MAX_PARAMETER, (data >> 8) & 0xF)
            bin_shift = min(MAX_PARAMETER, (data >> 12) & 0xF)
            self.code = k_row | (k_col << 4) | (k_rice << 8) | (bin_shift << 12)
        elif address == ADDRESS_BUDGET:
            self.budget = min(MAX_BUDGET, data & 0x7FF)
        elif address == ADDRESS_GRACE:
            self.grace = data & 0xFFFF
        elif address == ADDRESS_INJECT:
            self.inject = data & 0x013F3F03
            return bool(data >> 31)
        return False

    def parameters(self):
        return CodeParameters(k_row=self.code & 0x7,
                              k_col=(self.code >> 4) & 0x7,
                              k_rice=(self.code >> 8) & 0xF,
                              bin_shift=(self.code >> 12) & 0xF,
                              budget=self.budget)

    def injection(self):
        lane = self.inject & 0x3
        first = (self.inject >> 8) & 0x3F
        second = (self.inject >> 16) & 0x3F
        flipped = {first} if first < 48 else set()
        if self.inject >> 24 & 1 and second < 48:
            flipped ^= {second}
        return lane, frozenset(flipped)


# Frames

@dataclass
class Event:
    lane: int
    row: int
    column: int
    excess: int
    bin: int
    bound: int
    flipped: frozenset = frozenset()

    @property
    def key(self):
        return (self.row, self.column, self.lane)


@dataclass
class LaneFrame:
    events: list = field(default_factory=list)
    finished: bool = False
    forced: bool = False
    early: bool = False
    order_errors: int = 0
    overflow: int = 0
    last_key: tuple = None
    positions: list = field(default_factory=lambda: [(0, 0)] * BINS)


@dataclass
class Frame:
    index: int
    time_code: int
    parameters: CodeParameters
    lanes: list = field(default_factory=lambda: [LaneFrame() for _ in range(LANES)])

    @property
    def number(self):
        return self.index & 0xFFFF

    def complete(self):
        return all(lane.finished for lane in self.lanes)


@dataclass
class FrameResult:
    number: int
    time_code: int
    parameters: CodeParameters
    threshold: int
    kept: list
    dropped: int
    truncated: int
    uncorrectable: int
    corrected: int
    ingress_errors: int
    forced: int
    early: int
    event_words: int
    words: list


@dataclass
class LaneState:
    frame: int = None
    next_frame: int = 0
    early: bool = False
    grace: list = None
    grace_limit: int = 0


@dataclass
class Status:
    frames_sent: int = 0
    strobes_skipped: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    dropped: int = 0
    truncated: int = 0
    forced_closes: int = 0
    early_markers: int = 0
    order_errors: int = 0
    overflow: int = 0
    discarded: int = 0

    # The records give no cycle, so a clear acts between the counts before its write and those after it
    def clear(self, data):
        for pair, names in enumerate(CLEAR_PAIRS):
            if data >> pair & 1:
                for name in names:
                    setattr(self, name, 0)


def saturate(value, limit):
    return min(value, limit)


# Model

class EfcModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.configuration = Configuration()
        self.configuration_pending = False
        self.inject_armed = False
        self.injection = (0, frozenset())
        self.frames = []
        self.lanes = [LaneState() for _ in range(LANES)]
        self.queued = [0] * LANES
        self.next_drain = 0
        self.status = Status()

    # Register access

    def write(self, address, data):
        if address not in WRITABLE:
            raise BusError(f"write to 0x{address:03x}")
        grace = self.configuration.grace
        if address == ADDRESS_CLEAR:
            self.status.clear(data)
        elif self.configuration.write(address, data):
            # Keep the lane and bits of the arming write until the injection acts
            self.inject_armed = True
            self.injection = self.configuration.injection()
        self.configuration_pending = True
        return self._transfer(grace)

    # A fabric reset returns the configuration to its defaults and sends it to the core. The core keeps an armed
    # injection with its own lane and bits, and its counters and frames.
    def fabric_reset(self):
        grace = self.configuration.grace
        self.configuration = Configuration()
        self.configuration_pending = True
        return self._transfer(grace)

    # A grace period that starts while a new LANE_GRACE is on its way to the core can use either value
    def _transfer(self, grace):
        self._elapse(0, CONFIG_CYCLES)
        if self.configuration.grace != grace:
            for lane, state in enumerate(self.lanes):
                if state.grace is not None and state.grace[1] > state.grace_limit:
                    raise TimingDependent(f"LANE_GRACE changes while the grace of lane {lane} may end")
        return self._settle()

    def read(self, address):
        status = self.status
        counters = {
            0x040: (status.frames_sent, status.strobes_skipped),
            0x044: (status.corrected, status.uncorrectable),
            0x048: (status.dropped, status.truncated),
            0x04C: (status.forced_closes, status.early_markers),
            0x050: (status.order_errors, status.overflow),
            0x054: (status.discarded, 0),
            0x058: ((len(self.frames) - 1) & 0xFFFF if self.frames else 0, self.next_drain & 0xFFFF),
        }
        if address in counters:
            low, high = counters[address]
            return (saturate(high, 0xFFFF) << 16) | saturate(low, 0xFFFF)
        registers = {
            ADDRESS_ID: BLOCK_ID,
            ADDRESS_CODE: self.configuration.code,
            ADDRESS_BUDGET: self.configuration.budget,
            ADDRESS_GRACE: self.configuration.grace,
            ADDRESS_INJECT: self.configuration.inject,
            ADDRESS_STATE: 0x2 | int(self.configuration_pending),
            ADDRESS_CLEAR: 0,
        }
        if address not in registers:
            raise BusError(f"read of 0x{address:03x}")
        return registers[address]

    # Strobes

    def strobe(self, time_code):
        self.configuration_pending = False
        self._sync(STROBE_CYCLES)

        # Skip a strobe whose slot still holds a frame that has not started its drain
        index = len(self.frames)
        if index >= SLOTS and self.next_drain <= index - SLOTS:
            self.status.strobes_skipped += 1
            return self._settle()

        self.frames.append(Frame(index=index, time_code=time_code & 0xFFFFFFFF,
                                 parameters=self.configuration.parameters()))
        for lane, state in enumerate(self.lanes):
            if state.frame is None:
                self._open(lane)
            elif state.grace is None:
                state.grace = [0, 0]
                state.grace_limit = self.configuration.grace
        return self._settle()

    # Lane transfers

    def transfer(self, lane, data, eof):
        self.configuration_pending = False
        self.queued[lane] += 1
        state = self.lanes[lane]
        if state.grace is not None:
            state.grace[0] += 1
            state.grace[1] += 1
            self._check_grace()

        if state.frame is None:
            if eof:
                state.early = True
                self.status.early_markers += 1
            else:
                self.status.discarded += 1
            return []

        if eof:
            self._close(lane, forced=False)
            return self._settle()
        self._store(lane, data)
        return []

    def wait(self, cycles):
        self.configuration_pending = False
        self._sync(cycles)
        return self._settle()

    def drain(self):
        for lane, state in enumerate(self.lanes):
            if state.grace is not None:
                raise TimingDependent(f"lane {lane} is still late at the end of the case")
        return self._drain_ready()

    # Grace clock

    # The records give no exact cycle, so each late lane carries a lower and an upper count of
    # its ready-high cycles since its grace began. The grace has surely ended once the lower
    # count reaches twice LANE_GRACE, and surely runs while the upper count is within it.

    def _sync(self, cycles):
        slack = 2 * max(self.queued) + RECORD_SLACK
        self.queued = [0] * LANES
        self._elapse(cycles, cycles + slack)

    def _elapse(self, low, high):
        for state in self.lanes:
            if state.grace is not None:
                state.grace[0] += low
                state.grace[1] += high

    def _settle(self):
        for lane, state in enumerate(self.lanes):
            while state.grace is not None and state.grace[0] >= 2 * state.grace_limit:
                low, high = state.grace
                grace = state.grace_limit
                self._close(lane, forced=True)
                if state.grace is not None:
                    state.grace = [low - grace, max(0, high - grace)]
        self._check_grace()
        return self._drain_ready()

    def _check_grace(self):
        for lane, state in enumerate(self.lanes):
            if state.grace is not None and state.grace[1] > state.grace_limit:
                raise TimingDependent(f"lane {lane} grace may or may not have ended")

    # Lane frame state

    def _open(self, lane):
        state = self.lanes[lane]
        lane_frame = self.frames[state.next_frame].lanes[lane]
        if state.early:
            lane_frame.early = True
            state.early = False
        state.frame = state.next_frame
        state.grace = [0, 0] if state.frame < len(self.frames) - 1 else None
        state.grace_limit = self.configuration.grace

    def _close(self, lane, forced):
        state = self.lanes[lane]
        lane_frame = self.frames[state.frame].lanes[lane]
        lane_frame.finished = True
        lane_frame.forced = forced
        if forced:
            self.status.forced_closes += 1
        state.next_frame = state.frame + 1
        state.frame = None
        state.grace = None

        # Open the next frame at once if its strobe has been taken
        if state.next_frame < len(self.frames):
            self._open(lane)

    # Ingress checks and length bound

    def _store(self, lane, data):
        frame = self.frames[self.lanes[lane].frame]
        lane_frame = frame.lanes[lane]
        parameters = frame.parameters
        row = (data >> 30) & 0x3FF
        column = (data >> 20) & 0x3FF
        intensity = (data >> 8) & 0xFFF
        background = data & 0xFF

        if len(lane_frame.events) >= LANE_EVENTS:
            lane_frame.overflow += 1
            self.status.overflow += 1
            return
        if lane_frame.last_key is not None and (row, column) <= lane_frame.last_key:
            lane_frame.order_errors += 1
            self.status.order_errors += 1
            return

        excess = max(0, intensity - background)
        bin_index = min(BINS - 1, excess >> parameters.bin_shift)
        reference = lane_frame.positions[bin_index]
        bound = length_bound(reference, row, column, excess, parameters)
        for index in range(bin_index + 1):
            lane_frame.positions[index] = (row, column)
        lane_frame.last_key = (row, column)

        flipped = frozenset()
        if self.inject_armed:
            inject_lane, inject_bits = self.injection
            if inject_lane == lane:
                flipped = inject_bits
                self.inject_armed = False

        lane_frame.events.append(Event(lane, row, column, excess, bin_index, bound, flipped))

    # Drain

    def _drain_ready(self):
        results = []
        while self.next_drain < len(self.frames) and self.frames[self.next_drain].complete():
            results.append(self._pack(self.frames[self.next_drain]))
            self.next_drain += 1
        return results

    def _pack(self, frame):
        parameters = frame.parameters
        stored = [event for lane_frame in frame.lanes for event in lane_frame.events]
        merged = sorted(stored, key=lambda event: event.key)

        # Sum histograms and search the threshold
        counts = [0] * BINS
        bounds = [0] * BINS
        for event in stored:
            counts[event.bin] += 1
            bounds[event.bin] += event.bound
        threshold = BINS
        for candidate in range(BINS + 1):
            if sum(bounds[candidate:]) <= EVENT_BITS and sum(counts[candidate:]) <= parameters.budget:
                threshold = candidate
                break
        bits_left = EVENT_BITS - sum(bounds[threshold:])
        count_left = parameters.budget - sum(counts[threshold:])
        partial_open = threshold > 0

        # Merge, throttle and pack in merge order
        writer = BitWriter()
        throttle_previous = (0, 0)
        packer_previous = (0, 0)
        kept = []
        dropped = truncated = uncorrectable = corrected = 0
        truncating = False
        for event in merged:
            if len(event.flipped) == 2:
                uncorrectable += 1
                continue
            if len(event.flipped) == 1:
                corrected += 1

            if event.bin < threshold:
                keep = False
                if partial_open and event.bin == threshold - 1:
                    length = event_code(throttle_previous, event.row, event.column, event.excess, parameters)[1]
                    if length <= bits_left and count_left >= 1:
                        keep = True
                        bits_left -= length
                        count_left -= 1
                    else:
                        partial_open = False
                if not keep:
                    dropped += 1
                    continue
            throttle_previous = (event.row, event.column)

            bits, length = event_code(packer_previous, event.row, event.column, event.excess, parameters)
            if truncating or writer.length + length > EVENT_BITS:
                truncating = True
                truncated += 1
                continue
            writer.put(bits, length)
            packer_previous = (event.row, event.column)
            kept.append(event)

        # Build header, events and trailer
        ingress = saturate(sum(lane.order_errors + lane.overflow for lane in frame.lanes), 255)
        errors = saturate(ingress + uncorrectable, 255)
        forced = sum(1 << lane for lane in range(LANES) if frame.lanes[lane].forced)
        early = sum(1 << lane for lane in range(LANES) if frame.lanes[lane].early)
        event_words = writer.words()
        header = [SYNC_WORD,
                  (frame.number << 16) | (parameters.k_rice << 12) | (parameters.k_row << 9)
                  | (parameters.k_col << 6) | (threshold << 1),
                  frame.time_code]
        trailer = [(saturate(len(kept), 0xFFFF) << 16) | saturate(dropped, 0xFFFF),
                   (saturate(truncated, 255) << 24) | (errors << 16) | (forced << 12)
                   | (early << 8) | (parameters.bin_shift << 4)]
        words = header + event_words + trailer
        words.append((len(event_words) << 16) | crc_of_words(words))

        self.status.frames_sent += 1
        self.status.corrected += corrected
        self.status.uncorrectable += uncorrectable
        self.status.dropped += dropped
        self.status.truncated += truncated
        return FrameResult(number=frame.number, time_code=frame.time_code, parameters=parameters,
                           threshold=threshold, kept=kept, dropped=dropped, truncated=truncated,
                           uncorrectable=uncorrectable, corrected=corrected, ingress_errors=ingress,
                           forced=forced, early=early, event_words=len(event_words), words=words)


# Frame decoder

@dataclass
class DecodedFrame:
    number: int
    k_rice: int
    k_row: int
    k_col: int
    threshold: int
    time_code: int
    kept: int
    dropped: int
    truncated: int
    errors: int
    forced: int
    early: int
    bin_shift: int
    event_words: int
    crc_ok: bool
    events: list


def decode_frame(words):
    if len(words) < 6 or words[0] != SYNC_WORD:
        raise ValueError("not a frame")
    header = words[1]
    t0, t1, t2 = words[-3:]
    event_words = t2 >> 16
    if len(words) != 6 + event_words:
        raise ValueError("frame length does not match its event word count")
    k_rice = (header >> 12) & 0xF
    k_row = (header >> 9) & 0x7
    k_col = (header >> 6) & 0x7
    parameters = CodeParameters(k_row=k_row, k_col=k_col, k_rice=k_rice)

    reader = BitReader(words[3:3 + event_words])
    previous = (0, 0)
    events = []
    for _ in range(t0 >> 16):
        row_difference = reader.exp_golomb(k_row)
        if row_difference == 0:
            row = previous[0]
            column = previous[1] + reader.exp_golomb(k_col)
        else:
            row = previous[0] + row_difference
            column = reader.take(10)
        excess = reader.rice(parameters.k_rice)
        events.append((row, column, excess))
        previous = (row, column)

    return DecodedFrame(number=header >> 16, k_rice=k_rice, k_row=k_row, k_col=k_col,
                        threshold=(header >> 1) & 0x1F, time_code=words[2],
                        kept=t0 >> 16, dropped=t0 & 0xFFFF, truncated=t1 >> 24,
                        errors=(t1 >> 16) & 0xFF, forced=(t1 >> 12) & 0xF, early=(t1 >> 8) & 0xF,
                        bin_shift=(t1 >> 4) & 0xF, event_words=event_words,
                        crc_ok=(t2 & 0xFFFF) == crc_of_words(words[:-1]), events=events)
