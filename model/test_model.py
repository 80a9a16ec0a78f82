# Gienah-EFC reference model self-test

import pytest

from efc_model import (CodeParameters, EfcModel, decode_frame, crc16_ccitt_false, event_code,
                       exp_golomb, rice, ADDRESS_CODE, ADDRESS_INJECT)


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
