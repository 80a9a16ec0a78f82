# Gienah-EFC directed case generator

import random
import sys
from pathlib import Path

from efc_model import (ADDRESS_BUDGET, ADDRESS_CODE, ADDRESS_GRACE, ADDRESS_INJECT, LANES, SLOTS,
                       EfcModel, decode_frame, event_code)

CASE_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "cases.hex"
RECORD_LIMIT = 200_000
DRAIN_TIMEOUT = 200_000
SLOT_WAIT = 3000

BEGIN = 0x7
CONFIG = 0x1
STROBE = 0x2
TRANSFER = 0x3
EXPECT = 0x4
WAIT = 0x5
DRAIN = 0x6
END = 0xF


def code_word(k_row=1, k_col=2, k_rice=3, bin_shift=4):
    return k_row | (k_col << 4) | (k_rice << 8) | (bin_shift << 12)


def inject_word(lane, first, second=0, both=False):
    return (1 << 31) | (int(both) << 24) | (second << 16) | (first << 8) | lane


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.records = []
        self.checks = []
        self.time_codes = []
        self.waited = 0

    # Input records

    def write(self, address, data):
        self.records.append((CONFIG, address, data))

    def configure(self, code=code_word(), budget=1024, grace=64):
        self.write(ADDRESS_CODE, code)
        self.write(ADDRESS_BUDGET, budget)
        self.write(ADDRESS_GRACE, grace)

    def strobe(self):
        # Refuse a strobe that could find its slot still waiting for a drain
        if len(self.time_codes) >= SLOTS and self.waited < SLOT_WAIT:
            raise ValueError(f"{self.name}: strobe {len(self.time_codes)} needs a wait of {SLOT_WAIT} "
                             "after the last transfer before it")
        self.time_codes.append(self.random.getrandbits(32))
        self.records.append((STROBE, self.time_codes[-1]))
        self.waited = 0

    def wait(self, cycles):
        self.records.append((WAIT, cycles))
        self.waited = max(self.waited, cycles)

    def transfer(self, lane, eof, data):
        self.records.append((TRANSFER, lane, eof, data))
        self.waited = 0

    def event(self, lane, row, column, excess):
        if excess == 0 and self.random.random() < 0.5:
            background = self.random.randint(1, 255)
            intensity = self.random.randint(0, background)
        else:
            background = self.random.randint(0, min(255, 4095 - excess))
            intensity = background + excess
        data = (row << 30) | (column << 20) | (intensity << 8) | background
        self.transfer(lane, 0, data)

    def raw_event(self, lane, row, column, intensity, background):
        data = (row << 30) | (column << 20) | (intensity << 8) | background
        self.transfer(lane, 0, data)

    def marker(self, lane):
        self.transfer(lane, 1, self.random.getrandbits(40))

    def events(self, events):
        queues = [[] for _ in range(LANES)]
        for lane, row, column, excess in sorted(events):
            queues[lane].append((row, column, excess))
        for index in range(max(len(queue) for queue in queues)):
            for lane in range(LANES):
                if index < len(queues[lane]):
                    self.event(lane, *queues[lane][index])

    def frame(self, events, markers=range(LANES)):
        self.strobe()
        self.events(events)
        for lane in markers:
            self.marker(lane)

    def check(self, description, test):
        self.checks.append((description, test))

    # Expansion with expected words

    def expand(self, number):
        model = EfcModel()
        lines = [f"// case {number}: {self.name}",
                 record(BEGIN, (self.seed << 16) | number)]
        results = []
        for entry in self.records:
            kind = entry[0]
            if kind == CONFIG:
                frames = model.write(entry[1], entry[2])
                encoded = record(CONFIG, (entry[1] << 32) | entry[2])
            elif kind == STROBE:
                frames = model.strobe(entry[1])
                encoded = record(STROBE, entry[1])
            elif kind == WAIT:
                frames = model.wait(entry[1])
                encoded = record(WAIT, entry[1])
            else:
                frames = model.transfer(entry[1], entry[3], bool(entry[2]))
                encoded = record(TRANSFER, (entry[1] << 56) | (entry[2] << 48) | entry[3])

            # Queue expected words ahead of any record that waits, so that no word is taken before it is expected
            if kind == TRANSFER:
                lines.append(encoded)
                lines += expected_words(frames)
            else:
                lines += expected_words(frames)
                lines.append(encoded)
            results += frames

        frames = model.drain()
        lines += expected_words(frames)
        results += frames
        lines.append(record(DRAIN, DRAIN_TIMEOUT))

        for result in results:
            decoded = decode_frame(result.words)
            assert decoded.crc_ok and decoded.kept == len(result.kept)
            assert decoded.events == [(event.row, event.column, event.excess) for event in result.kept]
        for description, test in self.checks:
            if not test(results):
                raise AssertionError(f"{self.name}: {description}")
        return lines, results


def record(kind, fields):
    return format((kind << 60) | fields, "016x")


def expected_words(frames):
    lines = []
    for frame in frames:
        for index, word in enumerate(frame.words):
            last = int(index == len(frame.words) - 1)
            lines.append(record(EXPECT, (last << 32) | word))
    return lines


def quadrant_lane(row, column):
    return 2 * (row >= 512) + (column >= 512)


def block(rows, columns, lane_of):
    return [(lane_of(row, column), row, column) for row in rows for column in columns]


def all_kept(results):
    return all(frame.dropped == 0 and frame.truncated == 0 for frame in results)


def kept_keys(frame):
    return [(event.row, event.column, event.lane) for event in frame.kept]


# Cases

def case_smoke():
    case = Case("smoke, one frame of four events a lane", 101)
    case.configure()
    case.frame([(lane, 10 * lane + index, 37 * index + lane, 50 * index + 3 * lane)
                for lane in range(LANES) for index in range(4)])
    case.check("one frame, all kept", lambda results: len(results) == 1 and len(results[0].kept) == 16
               and all_kept(results))
    return case


CORNER_POSITIONS = [(0, 0), (0, 1023), (1, 0), (1, 5), (2, 1000), (3, 3), (3, 4), (300, 0),
                    (300, 700), (301, 701), (800, 512), (1023, 0), (1023, 1023)]
CORNER_EXCESS = [0, 1, 2, 7, 8, 15, 16, 100, 127, 128, 1000, 2047, 2048, 4000, 4095]


def case_corner(index, k_row, k_col, k_rice, bin_shift):
    name = f"code corner K_ROW {k_row} K_COL {k_col} K_RICE {k_rice} BIN_SHIFT {bin_shift}"
    case = Case(name, 200 + index)

    # Put every third position on two lanes, and let the budget drop three events
    events = []
    for index, (row, column) in enumerate(CORNER_POSITIONS):
        lanes = case.random.sample(range(LANES), 2 if index % 3 == 0 else 1)
        for lane in lanes:
            events.append((lane, row, column, case.random.choice(CORNER_EXCESS)))
    case.configure(code=code_word(k_row, k_col, k_rice, bin_shift), budget=len(events) - 3)
    case.frame(events)
    case.check("budget drops three events", lambda results: results[0].dropped == 3
               and results[0].truncated == 0)
    return case


def case_clamp():
    case = Case("register clamping of K_RICE, BIN_SHIFT and EVENT_BUDGET", 301)
    case.write(ADDRESS_CODE, 0xFFFF_FF77)
    case.write(ADDRESS_BUDGET, 0xFFFF_FFFF)
    case.write(ADDRESS_GRACE, 0x0000_0040)
    events = [(lane, row, case.random.randrange(1024), case.random.randrange(4096))
              for lane in range(LANES) for row in case.random.sample(range(1024), 6)]
    case.frame(events)
    case.check("parameters stored as 7, 7, 11, 11", lambda results: results[0].parameters.k_rice == 11
               and results[0].parameters.bin_shift == 11 and results[0].parameters.k_row == 7
               and results[0].parameters.budget == 1024)
    return case


def case_worst_event():
    case = Case("58-bit worst-case event and a 49-bit same-row event", 302)
    case.configure(code=code_word(0, 0, 0, 0))
    case.strobe()
    case.raw_event(3, 1023, 1023, 4095, 0)
    case.raw_event(1, 1023, 1023, 4000, 255)
    for lane in range(LANES):
        case.marker(lane)
    case.strobe()
    case.raw_event(0, 0, 1023, 4095, 0)
    case.raw_event(2, 1000, 0, 15, 0)
    for lane in range(LANES):
        case.marker(lane)
    case.check("first event is 58 bits, the pair takes three words",
               lambda results: event_code((0, 0), 1023, 1023, 3745, results[0].parameters)[1] == 58
               and results[0].event_words == 3 and len(results[0].kept) == 2 and len(results[1].kept) == 2)
    return case


def case_back_to_back():
    case = Case("frame ending near row 1000, then a frame from row 0 with new parameters", 303)
    case.configure()
    events = []
    for lane in range(LANES):
        for row in sorted(case.random.sample(range(1, 997), 256)):
            column = (lane & 1) * 512 + case.random.randrange(512)
            excess = 4000 if row > 960 else case.random.randrange(16)
            events.append((lane, row, column, excess))
    events.append((2, 1000, 0, 4095))
    events.remove(max(event for event in events if event[0] == 2 and event[1] < 1000))
    case.frame(events)

    # Write new code parameters while frame 0 drains, so that only frame 1 takes them
    case.write(ADDRESS_CODE, code_word(3, 1, 5, 6))
    case.frame([(lane, row, case.random.randrange(1024), case.random.randrange(4096))
                for lane in range(LANES) for row in [0] + sorted(case.random.sample(range(1, 64), 15))])
    case.check("frame 0 ends at row 1000 with the old code and frame 1 uses the new one",
               lambda results: results[0].kept[-1].row == 1000 and results[1].kept[0].row == 0
               and results[0].parameters.k_row == 1 and results[1].parameters.k_row == 3
               and results[1].parameters.bin_shift == 6 and results[1].dropped == 0)
    return case


def case_spread():
    case = Case("spread frame, one event a row, strongest last", 304)
    case.configure(code=code_word(1, 2, 8, 8))

    # Split each half of the rows evenly between its two quadrant lanes
    columns = {0: [], 1: []}
    for half in range(2):
        sides = [0] * 256 + [1] * 256
        case.random.shuffle(sides)
        for row, side in zip(range(512 * half, 512 * half + 512), sides):
            columns[half].append((row, side * 512 + case.random.randrange(512)))
    events = [(quadrant_lane(row, column), row, column, 4 * row)
              for half in (0, 1) for row, column in columns[half]]
    case.frame(events)

    def strongest_kept(results):
        frame = results[0]
        kept = {(event.row, event.column) for event in frame.kept}
        dropped = [excess for _, row, column, excess in events if (row, column) not in kept]
        return (frame.dropped > 0 and frame.truncated == 0
                and max(dropped) < min(event.excess for event in frame.kept))
    case.check("throttle keeps the last rows and nothing is truncated", strongest_kept)
    return case


def case_compact():
    case = Case("compact frame of 1024 events that all fit", 305)
    case.configure(code=code_word(0, 0, 1, 4))
    events = [(lane, row, column, case.random.randrange(2))
              for lane, row, column in block(range(32), range(32),
                                             lambda row, column: 2 * (row // 16) + column // 16)]
    case.frame(events)
    case.check("all 1024 kept", lambda results: len(results[0].kept) == 1024 and all_kept(results))
    return case


def case_one_bin():
    case = Case("1024 events of about 8 bits in one bin", 306)
    case.configure(code=code_word(0, 0, 3, 11))
    events = [(lane, row, column, case.random.randrange(8))
              for lane, row, column in block(range(504, 520), range(480, 544),
                                             lambda row, column: 2 * (row >= 512) + (column >= 512))]
    case.frame(events)
    case.check("partial bin 0 keeps over 950", lambda results: results[0].threshold == 1
               and len(results[0].kept) > 950 and results[0].truncated == 0)
    return case


def case_strong_above_crowded():
    case = Case("20 strong events above a crowded bin", 307)
    case.configure(code=code_word(0, 0, 3, 4))
    positions = block(range(200, 232), range(300, 332), lambda row, column: 2 * (row >= 216) + (column >= 316))
    order = list(range(len(positions)))
    case.random.shuffle(order)
    strong = set(order[:20])
    weak = set(order[20:44])
    events = []
    for index, (lane, row, column) in enumerate(positions):
        if index in strong:
            excess = case.random.randrange(3000, 4096)
        elif index in weak:
            excess = case.random.randrange(32)
        else:
            excess = case.random.randrange(32, 48)
        events.append((lane, row, column, excess))
    case.frame(events)
    case.check("all strong kept and about half of bin 2", lambda results: results[0].threshold == 3
               and sum(event.bin == 15 for event in results[0].kept) == 20
               and 300 < len(results[0].kept) < 1000 and results[0].truncated == 0)
    return case


def case_budget():
    case = Case("EVENT_BUDGET 200 below 300 events", 308)
    case.configure(code=code_word(0, 0, 3, 4), budget=200)
    events = [(lane, row, column, case.random.randrange(256))
              for lane, row, column in block(range(10), range(30),
                                             lambda row, column: column // 8 if column < 24 else row % 4)]
    case.frame(events)
    case.check("budget binds, 200 kept", lambda results: len(results[0].kept) == 200 and results[0].dropped == 100)
    return case


def case_long_codes():
    case = Case("every event longer than 32 bits", 309)
    case.configure(code=code_word(0, 0, 0, 4))
    events = [(row % 4, row, case.random.randrange(8), case.random.randrange(240, 4096)) for row in range(1, 181)]
    case.frame(events)

    def long_codes(results):
        parameters = results[0].parameters
        previous = (0, 0)
        lengths = []
        for event in results[0].kept:
            lengths.append(event_code(previous, event.row, event.column, event.excess, parameters)[1])
            previous = (event.row, event.column)
        return len(results[0].kept) == 180 and min(lengths) > 32 and all_kept(results)
    case.check("180 kept, each over 32 bits", long_codes)
    return case


def case_one_lane_run():
    case = Case("one lane supplies 256 consecutive events of a full frame", 310)
    case.configure(code=code_word(0, 0, 0, 4))
    events = []
    others = 0
    for row in range(32):
        for column in range(32):
            if 8 <= row < 16:
                lane = 2
            else:
                lane = (0, 1, 3)[others % 3]
                others += 1
            events.append((lane, row, column, 0))
    case.frame(events)
    case.check("all 1024 kept", lambda results: len(results[0].kept) == 1024 and all_kept(results))
    return case


def case_equal_keys():
    case = Case("equal keys on several lanes", 311)
    case.configure(budget=8)
    case.frame([(0, 5, 5, 10), (1, 5, 5, 20), (1, 5, 9, 30), (2, 5, 9, 40), (3, 5, 9, 50),
                (3, 900, 1, 60), (0, 900, 1, 70), (2, 900, 1, 80)])
    case.frame([(0, 7, 7, 5), (1, 7, 7, 4000), (0, 8, 0, 4000), (3, 8, 0, 3),
                (2, 9, 9, 4000), (3, 9, 9, 4000), (1, 10, 10, 2), (2, 10, 10, 2),
                (0, 11, 0, 4000), (1, 11, 0, 4000), (2, 11, 0, 4000), (3, 11, 0, 4000),
                (0, 12, 1, 1), (1, 12, 1, 1)])

    def lane_order(results):
        first, second = results
        return (kept_keys(first) == sorted(kept_keys(first)) and len(first.kept) == 8
                and (7, 7, 1) in kept_keys(second) and (7, 7, 0) not in kept_keys(second)
                and len(second.kept) == 8)
    case.check("lane order on ties, each event by its own bin", lane_order)
    return case


def case_markers():
    case = Case("early and extra markers, discarded events", 312)
    case.configure()

    # Send an event and a marker before the first strobe
    case.event(3, 1, 1, 100)
    case.marker(3)
    case.frame([(lane, 20 + lane, 30, 200) for lane in range(LANES)])

    # Send an extra marker on lane 2 and events after the marker on lane 1
    case.marker(2)
    case.event(1, 500, 500, 4000)
    case.event(1, 501, 500, 4000)
    case.frame([(lane, 40 + lane, 60, 300) for lane in range(LANES)])
    case.frame([(lane, 80 + lane, 90, 400) for lane in range(LANES)])
    case.check("early flags on frames 0 and 1 only",
               lambda results: [frame.early for frame in results] == [8, 4, 0]
               and all(len(frame.kept) == 4 for frame in results))
    return case


def case_lost_marker():
    case = Case("lost marker on lane 0, then normal frames", 313)
    case.configure()
    case.frame([(lane, lane, 10, 100) for lane in range(LANES)])
    case.frame([(lane, 100 + lane, 10, 200) for lane in range(LANES)], markers=(1, 2, 3))

    # Keep lane 0 idle after the strobe until its grace has run out
    case.strobe()
    case.wait(200)
    case.events([(lane, 200 + lane, 10, 300) for lane in range(LANES)])
    for lane in range(LANES):
        case.marker(lane)
    case.frame([(lane, 300 + lane, 10, 400) for lane in range(LANES)])
    case.check("frame 1 forced on lane 0, no shift",
               lambda results: [frame.forced for frame in results] == [0, 1, 0, 0]
               and [frame.number for frame in results] == [0, 1, 2, 3]
               and all([event.row // 100 for event in frame.kept] == [index] * 4
                       for index, frame in enumerate(results)))
    return case


def case_late_marker():
    case = Case("late markers within grace", 314)
    case.configure()
    case.frame([(lane, lane, 10, 100) for lane in range(LANES)], markers=(0, 2, 3))

    # Close frame 0 on lane 1 with its first transfer after the strobe
    case.strobe()
    case.marker(1)
    case.wait(16)
    case.events([(lane, 100 + lane, 10, 200) for lane in range(LANES)])
    for lane in (0, 1, 2):
        case.marker(lane)
    case.strobe()

    # Follow the late marker at once with the next frame's events
    case.marker(3)
    case.events([(lane, 200 + lane, 10, 300) for lane in range(LANES)])
    for lane in range(LANES):
        case.marker(lane)
    case.check("no forced close, events stay with their frames",
               lambda results: [frame.forced for frame in results] == [0, 0, 0]
               and all([event.row // 100 for event in frame.kept] == [index] * 4
                       for index, frame in enumerate(results)))
    return case


def frame_rows(results):
    return [sorted({event.row // 100 for event in frame.kept}) for frame in results]


def case_stuck_marker():
    case = Case("marker held back for two strobes with a long grace, then caught up", 315)
    case.configure(grace=0xFFFF)
    case.frame([(lane, 10 + lane, 10, 100) for lane in range(LANES)], markers=(1, 2, 3))

    # Send lane 0 events during its grace period, which still belong to frame 0
    case.strobe()
    case.event(0, 50, 0, 500)
    case.event(0, 51, 0, 500)
    case.events([(lane, 110 + lane, 10, 200) for lane in (1, 2, 3)])
    for lane in (1, 2, 3):
        case.marker(lane)
    case.frame([(lane, 210 + lane, 10, 300) for lane in (1, 2, 3)], markers=(1, 2, 3))

    # Let lane 0 catch up one frame per marker
    case.marker(0)
    case.event(0, 110, 10, 200)
    case.marker(0)
    case.event(0, 210, 10, 300)
    case.marker(0)
    case.frame([(lane, 310 + lane, 10, 400) for lane in range(LANES)])
    case.check("no forced close, frame 0 holds the grace events, lane 0 in every frame",
               lambda results: [frame.forced for frame in results] == [0, 0, 0, 0]
               and [len(frame.kept) for frame in results] == [6, 4, 4, 4]
               and frame_rows(results) == [[0], [1], [2], [3]]
               and [event.lane for event in results[0].kept] == [0, 1, 2, 3, 0, 0])
    return case


def case_ingress_errors():
    case = Case("order errors, the 257th event and saturation", 316)
    case.configure(code=code_word(0, 0, 1, 4))
    case.strobe()
    for row, column in [(5, 5), (5, 5), (5, 4), (6, 0), (4, 9), (6, 1), (6, 1), (7, 0), (0, 0), (7, 2)]:
        case.event(0, row, column, 10)
    for index in range(260):
        case.event(1, 100 + index // 32, index % 32, index % 2)
    case.events([(2, 300, 5, 20), (3, 301, 6, 30)])
    for lane in range(LANES):
        case.marker(lane)

    # Send 300 events on one key, so that 299 order errors saturate the count
    case.strobe()
    for _ in range(300):
        case.event(2, 50, 50, 77)
    case.events([(0, 10, 10, 5), (3, 60, 60, 6)])
    for lane in range(LANES):
        case.marker(lane)
    case.check("ingress errors 5 + 4, then saturated at 255",
               lambda results: [frame.ingress_errors for frame in results] == [9, 255]
               and sum(event.lane == 1 for event in results[0].kept) == 256
               and len(results[1].kept) == 3)
    return case


def case_injection():
    case = Case("single and double bit injections", 317)
    case.configure()

    def ladder(index):
        return [(lane, 10 * index + lane, 5 * lane, 100 + lane) for lane in range(LANES)]

    def injected_frame(inject, events, wait=100):
        if case.time_codes:
            case.wait(wait)
        case.write(ADDRESS_INJECT, inject)
        case.frame(events)

    # Flip one data bit, then one check bit
    injected_frame(inject_word(1, 5), ladder(0) + [(1, 60, 0, 7), (1, 60, 1, 8)])
    injected_frame(inject_word(2, 44), ladder(1))

    # Flip two bits of a lane's first word, then of a lane's only word
    injected_frame(inject_word(3, 0, 39, both=True), ladder(2) + [(3, 70, 0, 9), (3, 70, 4, 9)])
    injected_frame(inject_word(0, 40, 47, both=True), ladder(3))

    # Flip bit 10 alone, because bit 50 is outside the word
    injected_frame(inject_word(1, 50, 10, both=True), ladder(4), wait=SLOT_WAIT)

    # Arm the last injection after lane 2 has stored all but its last word
    case.wait(SLOT_WAIT)
    case.strobe()
    case.events([(2, 1, 1, 1), (2, 1, 2, 2), (1, 1, 3, 3)])
    case.wait(100)
    case.write(ADDRESS_INJECT, inject_word(2, 20, 21, both=True))
    case.event(2, 1, 9, 4)
    for lane in range(LANES):
        case.marker(lane)

    case.check("one event dropped and one error for each double flip",
               lambda results: [frame.uncorrectable for frame in results] == [0, 0, 1, 1, 0, 1]
               and [frame.corrected for frame in results] == [1, 1, 0, 0, 1, 0]
               and [frame.ingress_errors for frame in results] == [0] * 6
               and [len(frame.kept) for frame in results] == [6, 4, 5, 3, 4, 3]
               and results[5].kept[-1].column == 3)
    return case


def case_injection_full_frame():
    case = Case("double flip on the first event of a row in a full frame", 319)
    case.configure(code=code_word(0, 0, 3, 11))
    events = [(lane, row, column, case.random.randrange(8))
              for lane, row, column in block(range(504, 520), range(480, 544),
                                             lambda row, column: 2 * (row >= 512) + (column >= 512))]
    early = [event for event in events if event[0] != 0 or event[1] < 508]
    case.strobe()
    case.events(early)
    case.wait(100)
    case.write(ADDRESS_INJECT, inject_word(0, 3, 30, both=True))
    case.events([event for event in events if event not in early])
    for lane in range(LANES):
        case.marker(lane)
    case.check("row 508 starts at column 481 and nothing is truncated",
               lambda results: results[0].uncorrectable == 1 and results[0].truncated == 0
               and (508, 480, 0) not in kept_keys(results[0]) and (508, 481, 0) in kept_keys(results[0]))
    return case


def case_empty():
    case = Case("empty frames", 318)
    case.configure()
    case.frame([])
    case.frame([(lane, 3, lane, 33) for lane in range(LANES)])
    case.frame([])
    case.frame([(2, 1023, 1023, 4095)])
    case.check("frames 0 and 2 empty", lambda results: [len(frame.kept) for frame in results] == [0, 4, 0, 1]
               and [frame.event_words for frame in results][0::2] == [0, 0])
    return case


def held_back_frames(case, frames):
    case.frame([(lane, 10 + lane, 10, 100) for lane in range(LANES)], markers=(1, 2, 3))
    for index in range(1, frames):
        case.frame([(lane, 100 * index + 10 + lane, 10, 100 + index) for lane in (1, 2, 3)],
                   markers=(1, 2, 3))


def case_catch_up_grace():
    case = Case("caught-up frame counts its grace from its opening", 320)
    case.configure(grace=8192)
    held_back_frames(case, 3)

    # Close frame 0 about 4,000 cycles into its grace and send frame 1 about 6,000 cycles later,
    # past a grace counted from strobe 2 but within the one counted from the opening
    case.wait(4000)
    case.marker(0)
    case.wait(6000)
    for index in (1, 2):
        case.event(0, 100 * index + 10, 10, 100 + index)
        case.marker(0)
    case.frame([(lane, 310 + lane, 10, 103) for lane in range(LANES)])
    case.check("no forced close, lane 0 in every frame",
               lambda results: [frame.forced for frame in results] == [0, 0, 0, 0]
               and [len(frame.kept) for frame in results] == [4, 4, 4, 4]
               and frame_rows(results) == [[0], [1], [2], [3]])
    return case


def case_catch_up_forced():
    case = Case("caught-up frame closed by force when its own grace ends", 321)
    case.configure(grace=1024)
    held_back_frames(case, 3)

    # Close frame 0 within its grace, then keep lane 0 idle until frame 1 is closed by force
    case.marker(0)
    case.wait(2 * 1024 + 100)
    case.event(0, 210, 10, 102)
    case.marker(0)
    case.frame([(lane, 310 + lane, 10, 103) for lane in range(LANES)])
    case.check("frame 1 forced on lane 0 and without its events",
               lambda results: [frame.forced for frame in results] == [0, 1, 0, 0]
               and [len(frame.kept) for frame in results] == [4, 3, 4, 4]
               and frame_rows(results) == [[0], [1], [2], [3]])
    return case


def case_skipped_strobe():
    case = Case("strobe skipped while lane 0 holds frame 0 open", 322)
    case.configure(grace=0xFFFF)
    held_back_frames(case, 4)

    # Strobe while slot 0 still holds frame 0
    case.wait(SLOT_WAIT)
    case.strobe()

    # Catch lane 0 up, then take the next strobe as frame 4
    case.marker(0)
    for index in (1, 2, 3):
        case.event(0, 100 * index + 10, 10, 100 + index)
        case.marker(0)
    case.wait(SLOT_WAIT)
    case.frame([(lane, 410 + lane, 10, 104) for lane in range(LANES)])
    case.check("frame 4 takes the time code of the strobe after the skipped one",
               lambda results: [frame.number for frame in results] == [0, 1, 2, 3, 4]
               and [frame.time_code for frame in results] == case.time_codes[:4] + case.time_codes[5:]
               and [len(frame.kept) for frame in results] == [4] * 5
               and [frame.forced for frame in results] == [0] * 5)
    return case


def case_zero_grace():
    case = Case("marker after the strobe with LANE_GRACE 0", 323)
    case.configure(grace=0)
    case.frame([(lane, 10 + lane, 10, 100) for lane in range(LANES)], markers=(1, 2, 3))

    # Send lane 0's late marker, which closes frame 1, so that its frame 1 event is discarded
    # and its frame 1 marker is early
    case.strobe()
    case.marker(0)
    case.event(0, 110, 10, 101)
    case.marker(0)
    case.events([(lane, 110 + lane, 10, 101) for lane in (1, 2, 3)])
    for lane in (1, 2, 3):
        case.marker(lane)
    case.frame([(lane, 210 + lane, 10, 102) for lane in range(LANES)])
    case.check("frame 0 forced, frame 1 without lane 0, frame 2 flags the early marker",
               lambda results: [frame.forced for frame in results] == [1, 0, 0]
               and [frame.early for frame in results] == [0, 0, 1]
               and [len(frame.kept) for frame in results] == [4, 3, 4])
    return case


def build_cases():
    cases = [case_smoke()]
    corners = [(k_row, k_col, k_rice, bin_shift) for k_row in (0, 7) for k_col in (0, 7)
               for k_rice in (0, 11) for bin_shift in (0, 11)]
    for index, corner in enumerate(corners):
        cases.append(case_corner(index, *corner))
    cases += [case_clamp(), case_worst_event(), case_back_to_back(), case_spread(), case_compact(),
              case_one_bin(), case_strong_above_crowded(), case_budget(), case_long_codes(),
              case_one_lane_run(), case_equal_keys(), case_markers(), case_lost_marker(),
              case_late_marker(), case_stuck_marker(), case_ingress_errors(), case_injection(),
              case_injection_full_frame(), case_empty(), case_catch_up_grace(), case_catch_up_forced(),
              case_skipped_strobe(), case_zero_grace()]
    return cases


def main():
    lines = ["// generated by model/gen_cases.py; do not edit"]
    total = 0
    for number, case in enumerate(build_cases(), start=1):
        case_lines, results = case.expand(number)
        count = sum(1 for line in case_lines if not line.startswith("//"))
        total += count
        summary = ", ".join(f"{len(frame.kept)}/{frame.dropped}/T{frame.threshold}" for frame in results)
        print(f"case {number:3d} {count:6d} records  {case.name}  (kept/dropped/threshold: {summary})")
        lines += case_lines
    lines.append(record(END, 0))
    total += 1
    if total > RECORD_LIMIT:
        sys.exit(f"{total} records exceed the limit of {RECORD_LIMIT}")
    CASE_FILE.parent.mkdir(parents=True, exist_ok=True)
    CASE_FILE.write_text("\n".join(lines) + "\n")
    print(f"wrote {total} records to {CASE_FILE}")


if __name__ == "__main__":
    main()
