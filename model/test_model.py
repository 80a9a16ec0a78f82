# Gienah-EFC reference model self-test

import pytest

from efc_model import (ADDRESS_BUDGET, ADDRESS_CLEAR, ADDRESS_CODE, ADDRESS_GRACE, ADDRESS_ID, ADDRESS_INJECT,
                       ADDRESS_STATE, BLOCK_ID, BusError, CodeParameters, EfcModel, TimingDependent,
                       crc16_ccitt_false, decode_frame, event_code, exp_golomb, exp_golomb_length,
                       length_bound, rice, rice_length)


def as_text(code):
    bits, length = code
    return format(bits, f"0{length}b") if length else ""


def event_data(row, column, intensity, background):
    return (row << 30) | (column << 20) | (intensity << 8) | background


@pytest.mark.parametrize("order, value, expected", [
    (0, 0, "1"),
    (0, 1, "010"),
    (0, 2, "011"),
    (0, 3, "00100"),
    (0, 6, "00111"),
    (1, 0, "10"),
    (1, 1, "11"),
    (1, 2, "0100"),
    (2, 5, "01001"),
    (3, 0, "1000"),
    (0, 1023, "0" * 10 + "10000000000"),
    (7, 1023, "000" + "10001111111"),
])
def test_exp_golomb(order, value, expected):
    assert as_text(exp_golomb(order, value)) == expected


@pytest.mark.parametrize("parameter, excess, expected", [
    (0, 0, "0"),
    (0, 3, "1110"),
    (3, 5, "0101"),
    (2, 13, "111001"),
    (0, 14, "1" * 14 + "0"),
    (0, 15, "1" * 15 + "000000001111"),
    (3, 120, "1" * 15 + "000001111000"),
    (3, 119, "1" * 14 + "0" + "111"),
    (11, 4095, "10" + "11111111111"),
])
def test_rice(parameter, excess, expected):
    assert as_text(rice(parameter, excess)) == expected


def test_worst_case_event():
    parameters = CodeParameters(k_row=0, k_col=0, k_rice=0)
    assert event_code((0, 0), 1023, 1023, 4095, parameters)[1] == 58
    assert event_code((0, 0), 0, 1023, 4095, parameters)[1] == 1 + 21 + 27

    # Check that no other parameters or positions give a longer code
    longest = 0
    for k_row in range(8):
        for k_rice in range(12):
            parameters = CodeParameters(k_row=k_row, k_col=0, k_rice=k_rice)
            for excess in (0, 14 << k_rice, (15 << k_rice) - 1, min(4095, 15 << k_rice), 4095):
                longest = max(longest, event_code((0, 0), 1023, 1023, excess, parameters)[1])
    assert longest == 58


def test_worst_case_parts():
    # Check the Rice code without escape over every parameter and excess
    rice_lengths = {k: max(rice_length(k, excess) for excess in range(4096) if excess >> k < 15)
                    for k in range(12)}
    assert max(rice_lengths.values()) == 23 and rice_lengths[8] == 23
    assert all(rice_length(k, excess) == 27 for k in range(12) for excess in range(4096) if excess >> k >= 15)

    # Check the position codes for a row change and on the same row
    row_change = max(exp_golomb_length(k_row, difference) + 10
                     for k_row in range(8) for difference in range(1, 1024))
    same_row = max(exp_golomb_length(k_row, 0) + exp_golomb_length(k_col, difference)
                   for k_row in range(8) for k_col in range(8) for difference in range(1024))
    assert (row_change, same_row) == (31, 29)
    assert exp_golomb_length(0, 1023) == 21

    # Check that a full fill plus the longest code needs 89 bits and leaves two words at most
    window = 31 + row_change + 27
    assert window == 89 and window // 32 == 2 and window <= 96


def test_length_bound_limit():
    longest = 0
    for k_row in (0, 7):
        for k_col in (0, 7):
            parameters = CodeParameters(k_row=k_row, k_col=k_col, k_rice=0)
            for reference in ((0, 0), (0, 1023), (1022, 0)):
                for row, column in ((1023, 1023), (reference[0], 1023), (1023, 0)):
                    if (row, column) > reference:
                        longest = max(longest, length_bound(reference, row, column, 4095, parameters))
    assert longest == 58 and longest < 64


def test_crc_check_value():
    assert crc16_ccitt_false(b"123456789") == 0x29B1


def test_frame_round_trip():
    model = EfcModel()
    model.write(ADDRESS_CODE, 0x0000_5302)
    model.strobe(0x1234_5678)
    sent = {
        0: [(0, 0, 100, 10), (0, 9, 20, 30), (700, 3, 4095, 0)],
        1: [(0, 0, 50, 0), (3, 1023, 9, 1)],
        2: [(1023, 1023, 4000, 255)],
        3: [],
    }
    for lane, events in sent.items():
        for event in events:
            model.transfer(lane, event_data(*event), False)
    results = []
    for lane in sent:
        results += model.transfer(lane, 0, True)

    assert len(results) == 1
    frame = decode_frame(results[0].words)
    expected = sorted((row, column, lane, max(0, intensity - background))
                      for lane, events in sent.items() for row, column, intensity, background in events)
    assert frame.crc_ok
    assert (frame.number, frame.time_code, frame.threshold) == (0, 0x1234_5678, 0)
    assert (frame.k_row, frame.k_col, frame.k_rice, frame.bin_shift) == (2, 0, 3, 5)
    assert frame.events == [(row, column, excess) for row, column, _, excess in expected]
    assert frame.kept == len(expected) and frame.dropped == 0 and frame.errors == 0


def test_double_flip_drops_one_event():
    model = EfcModel()
    model.write(ADDRESS_INJECT, (1 << 31) | (1 << 24) | (45 << 16) | (7 << 8) | 1)
    model.strobe(0)
    for column in range(3):
        model.transfer(1, event_data(5, column, 80, 0), False)
    results = []
    for lane in range(4):
        results += model.transfer(lane, 0, True)
    frame = decode_frame(results[0].words)
    assert frame.events == [(5, 1, 80), (5, 2, 80)]
    assert frame.errors == 1


def test_injection_keeps_the_fields_of_its_arming_write():
    model = EfcModel()
    model.write(ADDRESS_INJECT, (1 << 31) | (1 << 24) | (20 << 16) | (10 << 8) | 2)
    model.write(ADDRESS_INJECT, (5 << 8) | 2)
    results = run_frame(model, {2: 1})
    assert results[0].uncorrectable == 1 and results[0].corrected == 0 and results[0].kept == []

    # Check that a write that arms nothing arms no injection of its own
    results = run_frame(model, {2: 2})
    assert results[0].uncorrectable == 0 and results[0].corrected == 0
    assert model.read(0x044) == 1 << 16


@pytest.mark.parametrize("lane", [0, 2])
def test_injection_held_across_a_fabric_reset(lane):
    model = EfcModel()
    model.write(ADDRESS_CODE, 0x0000_5302)
    model.write(ADDRESS_INJECT, (1 << 31) | (1 << 24) | (20 << 16) | (10 << 8) | lane)
    model.fabric_reset()
    assert model.read(ADDRESS_CODE) == 0x4321 and model.read(ADDRESS_INJECT) == 0
    results = run_frame(model, {lane: 1})
    assert results[0].uncorrectable == 1 and results[0].kept == []
    model.write(ADDRESS_INJECT, (5 << 8) | lane)
    results = run_frame(model, {lane: 2})
    assert results[0].uncorrectable == 0 and results[0].corrected == 0
    assert model.read(0x044) == 1 << 16


# Lane frames

def send(model, lane, row, column=10, intensity=100):
    return model.transfer(lane, event_data(row, column, intensity, 0), False)


def mark(model, lane):
    return model.transfer(lane, 0, True)


def run_frame(model, rows, markers=range(4)):
    results = model.strobe(len(model.frames))
    for lane, row in rows.items():
        results += send(model, lane, row)
    for lane in markers:
        results += mark(model, lane)
    return results


def lanes_of(result):
    return sorted(event.lane for event in result.kept)


def test_held_back_lane_catches_up_one_frame_per_marker():
    model = EfcModel()
    model.write(ADDRESS_GRACE, 0xFFFF)
    results = run_frame(model, {lane: lane for lane in range(4)}, markers=(1, 2, 3))
    results += run_frame(model, {1: 101, 2: 102, 3: 103}, markers=(1, 2, 3))
    results += run_frame(model, {1: 201, 2: 202, 3: 203}, markers=(1, 2, 3))
    assert results == []

    # Check that lane 0 stays on frame 0 after the second later strobe
    results += send(model, 0, 50)
    results += mark(model, 0)
    results += send(model, 0, 150)
    results += mark(model, 0)
    results += send(model, 0, 250)
    results += mark(model, 0)
    assert [result.number for result in results] == [0, 1, 2]
    assert [lanes_of(result) for result in results] == [[0, 0, 1, 2, 3], [0, 1, 2, 3], [0, 1, 2, 3]]
    assert [result.forced for result in results] == [0, 0, 0]
    assert model.read(0x04C) == 0


def test_caught_up_frame_grace_counts_from_opening():
    def prepare():
        model = EfcModel()
        model.write(ADDRESS_GRACE, 8192)
        run_frame(model, {lane: lane for lane in range(4)}, markers=(1, 2, 3))
        run_frame(model, {1: 101, 2: 102, 3: 103}, markers=(1, 2, 3))
        run_frame(model, {1: 201, 2: 202, 3: 203}, markers=(1, 2, 3))
        model.wait(4000)
        assert [result.number for result in mark(model, 0)] == [0]
        return model

    # Send frame 1 within its own grace, although past a grace counted from strobe 2
    model = prepare()
    model.wait(6000)
    results = send(model, 0, 150) + mark(model, 0)
    assert [(result.number, result.forced, lanes_of(result)) for result in results] == [(1, 0, [0, 1, 2, 3])]

    # Wait past twice the grace, so that frame 1 is closed by force and lane 0 is on frame 2
    model = prepare()
    results = model.wait(2 * 8192 + 1)
    assert [(result.number, result.forced, lanes_of(result)) for result in results] == [(1, 1, [1, 2, 3])]
    results = send(model, 0, 250) + mark(model, 0)
    assert [(result.number, lanes_of(result)) for result in results] == [(2, [0, 1, 2, 3])]

    # Refuse a wait after which the grace may or may not have ended
    model = prepare()
    with pytest.raises(TimingDependent):
        model.wait(9000)


def test_short_grace_is_refused_across_a_strobe():
    model = EfcModel()
    run_frame(model, {0: 0}, markers=(1, 2, 3))
    model.strobe(1)
    with pytest.raises(TimingDependent):
        model.strobe(2)


def test_zero_grace():
    model = EfcModel()
    model.write(ADDRESS_GRACE, 0)
    run_frame(model, {0: 0, 1: 1}, markers=(1, 2, 3))

    # Check that the strobe closes frame 0 at once and the late marker closes frame 1
    results = model.strobe(1)
    assert [(result.number, result.forced) for result in results] == [(0, 1)]
    results = mark(model, 0) + send(model, 0, 120) + mark(model, 0)
    results += send(model, 1, 101)
    for lane in (1, 2, 3):
        results += mark(model, lane)
    assert [(result.number, lanes_of(result)) for result in results] == [(1, [1])]
    results = run_frame(model, {0: 200})
    assert [(result.number, result.early) for result in results] == [(2, 1)]
    assert model.read(0x054) == 1 and model.read(0x04C) == (1 << 16) | 1


def test_grace_change_while_late_applies_to_later_grace_periods():
    model = EfcModel()
    model.write(ADDRESS_GRACE, 3000)
    results = run_frame(model, {0: 100}, markers=(1, 2, 3))
    for time_code in (1, 2, 3):
        results += model.strobe(time_code)
        for lane in (1, 2, 3):
            results += mark(model, lane)
    results += model.write(ADDRESS_GRACE, 0)
    assert results == []

    # Check that frames 1 and 2 open and close by force at the edge after the marker, with LANE_GRACE 0
    results = mark(model, 0) + send(model, 0, 200, 10) + send(model, 0, 200, 11) + mark(model, 0)
    assert [(result.number, result.forced, len(result.kept)) for result in results] == [
        (0, 0, 1), (1, 1, 0), (2, 1, 0), (3, 0, 2)]
    assert model.read(0x04C) == 2


def test_grace_change_is_refused_while_a_grace_may_end():
    model = EfcModel()
    model.write(ADDRESS_GRACE, 800)
    run_frame(model, {0: 0}, markers=(1, 2, 3))
    model.strobe(1)
    model.write(ADDRESS_CODE, 0x1111)
    with pytest.raises(TimingDependent):
        model.write(ADDRESS_GRACE, 0)


def test_skipped_strobe_takes_no_frame_number():
    model = EfcModel()
    model.write(ADDRESS_GRACE, 0xFFFF)
    run_frame(model, {lane: lane for lane in range(4)}, markers=(1, 2, 3))
    for index in (1, 2, 3):
        run_frame(model, {}, markers=(1, 2, 3))
    model.wait(3000)
    assert model.strobe(0x5555) == []
    assert model.read(0x040) == 1 << 16 and len(model.frames) == 4

    results = []
    for _ in range(4):
        results += mark(model, 0)
    results += model.strobe(0x6666)
    for lane in range(4):
        results += mark(model, lane)
    assert [result.number for result in results] == [0, 1, 2, 3, 4]
    assert results[4].time_code == 0x6666
    assert model.read(0x040) == (1 << 16) | 5
    assert model.read(0x058) == (5 << 16) | 4


# Ingress checks and snapshots

def test_overflow_before_order_check():
    model = EfcModel()
    model.strobe(0)
    for index in range(256):
        send(model, 2, index // 32, index % 32)
    send(model, 2, 0, 0)
    send(model, 2, 1023, 1023)
    results = []
    for lane in range(4):
        results += mark(model, lane)
    assert len(results[0].kept) == 256 and results[0].ingress_errors == 2
    assert model.read(0x050) == 2 << 16


def test_budget_snapshot_at_strobe():
    model = EfcModel()
    model.write(ADDRESS_BUDGET, 3)
    model.strobe(0)
    model.write(ADDRESS_BUDGET, 1000)
    for column in range(6):
        send(model, 1, 7, column)
    results = []
    for lane in range(4):
        results += mark(model, lane)
    assert results[0].parameters.budget == 3 and len(results[0].kept) == 3 and results[0].dropped == 3


# Registers

def test_register_read_after_write():
    model = EfcModel()
    assert model.read(ADDRESS_ID) == BLOCK_ID == 0xEFC00002
    assert model.read(ADDRESS_STATE) == 0x2
    model.write(ADDRESS_CODE, 0xFFFF_FF77)
    assert model.read(ADDRESS_CODE) == 0xBB77
    assert model.read(ADDRESS_STATE) == 0x3
    model.write(ADDRESS_BUDGET, 0x7FF)
    assert model.read(ADDRESS_BUDGET) == 1024
    model.write(ADDRESS_GRACE, 0x1_2345)
    assert model.read(ADDRESS_GRACE) == 0x2345
    model.write(ADDRESS_INJECT, 0xFFFF_FFFF)
    assert model.read(ADDRESS_INJECT) == 0x013F3F03
    model.wait(0)
    assert model.read(ADDRESS_STATE) == 0x2


@pytest.mark.parametrize("address", [0x01C, 0x03C, 0x05C, 0xFFC, 0x002, 0x041])
def test_unmapped_read_is_an_error(address):
    with pytest.raises(BusError):
        EfcModel().read(address)


@pytest.mark.parametrize("address", [ADDRESS_ID, ADDRESS_STATE, 0x040, 0x058, 0x01C, 0x006])
def test_bad_write_is_an_error(address):
    model = EfcModel()
    with pytest.raises(BusError):
        model.write(address, 0x1234)
    assert model.read(ADDRESS_STATE) == 0x2


# Counter clear

STATUS = (0x040, 0x044, 0x048, 0x04C, 0x050, 0x054)


def counted_model():
    # Count in every status counter but the truncation count
    model = EfcModel()
    model.write(ADDRESS_BUDGET, 4)
    model.write(ADDRESS_GRACE, 0)
    model.write(ADDRESS_INJECT, (1 << 31) | (9 << 8) | 0)
    model.strobe(0)
    for column in range(6):
        send(model, 0, 1, column)
    model.write(ADDRESS_INJECT, (1 << 31) | (1 << 24) | (30 << 16) | (2 << 8) | 1)
    send(model, 1, 2)
    send(model, 2, 3)
    send(model, 2, 3)
    for index in range(257):
        send(model, 3, 4 + index // 64, index % 64)
    for lane in range(3):
        mark(model, lane)

    # Close lane 3 by force, then give lane 1 an early marker and a discarded event
    model.strobe(1)
    mark(model, 1)
    mark(model, 1)
    send(model, 1, 9)

    # Hold lane 0 open until a strobe finds four frames waiting
    model.write(ADDRESS_GRACE, 0xFFFF)
    for time_code in range(2, 6):
        model.strobe(time_code)
    return model


def test_counted_model_fills_the_status_pairs():
    model = counted_model()
    values = [model.read(address) for address in STATUS]
    assert all(value & 0xFFFF for value in values)
    assert all(value >> 16 for pair, value in enumerate(values) if pair not in (2, 5))


@pytest.mark.parametrize("pair", range(6))
def test_clear_of_one_pair(pair):
    model = counted_model()
    kept = [model.read(address) for address in STATUS + (0x058,)]
    assert model.write(ADDRESS_CLEAR, 0xFFFF_FFC0 | (1 << pair)) == []
    assert model.read(ADDRESS_STATE) == 0x3
    for index, address in enumerate(STATUS + (0x058,)):
        assert model.read(address) == (0 if index == pair else kept[index])
    model.wait(0)
    assert model.read(ADDRESS_STATE) == 0x2


def test_clear_of_every_pair_and_high_bits_alone():
    model = counted_model()
    kept = [model.read(address) for address in STATUS + (0x058,)]
    model.write(ADDRESS_CLEAR, 0xFFFF_FFC0)
    assert [model.read(address) for address in STATUS + (0x058,)] == kept
    model.write(ADDRESS_CLEAR, 0x3F)
    assert [model.read(address) for address in STATUS] == [0] * 6
    assert model.read(0x058) == kept[-1]


def test_clear_reads_zero():
    model = EfcModel()
    model.write(ADDRESS_CLEAR, 0xFFFF_FFFF)
    assert model.read(ADDRESS_CLEAR) == 0


def test_counts_after_a_clear():
    model = EfcModel()
    run_frame(model, {0: 0, 1: 1})
    mark(model, 2)
    model.write(ADDRESS_CLEAR, 0x09)
    assert model.read(0x040) == 0 and model.read(0x04C) == 0
    results = run_frame(model, {0: 5})
    mark(model, 3)
    send(model, 1, 9)
    assert [result.number for result in results] == [1]
    assert model.read(0x040) == 1 and model.read(0x04C) == 1 << 16 and model.read(0x054) == 1
    assert model.read(0x058) == (2 << 16) | 1


def test_clear_leaves_configuration_and_armed_injection():
    model = EfcModel()
    model.write(ADDRESS_CODE, 0x0000_5302)
    model.write(ADDRESS_INJECT, (1 << 31) | (7 << 8) | 1)
    model.write(ADDRESS_CLEAR, 0x3F)
    assert model.read(ADDRESS_CODE) == 0x5302 and model.read(ADDRESS_INJECT) == (7 << 8) | 1
    results = run_frame(model, {1: 3})
    assert results[0].parameters == CodeParameters(k_row=2, k_col=0, k_rice=3, bin_shift=5)
    assert results[0].corrected == 1 and model.read(0x044) == 1

    # Check that a later clear arms no second injection
    model.write(ADDRESS_CLEAR, 0x02)
    results = run_frame(model, {1: 4})
    assert results[0].corrected == 0 and model.read(0x044) == 0


def test_saturated_counter_restarts():
    model = EfcModel()
    model.status.discarded = 0x1_0005
    assert model.read(0x054) == 0xFFFF
    model.write(ADDRESS_CLEAR, 0x20)
    send(model, 2, 1)
    assert model.read(0x054) == 1
