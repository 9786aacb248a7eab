"""Bit reader, writer, Exp-Golomb codes and NAL framing."""

import random

import pytest

from model.bits import (BitReader, BitWriter, DataEnd, add_emulation_prevention,
                        remove_emulation_prevention, split_byte_stream,
                        start_code_split, stop_bit_position)


def test_exp_golomb_round_trip():
    generator = random.Random(1)
    values = [0, 1, 2, 3, 7, 8, 255, 65535] + [generator.randrange(1 << 20) for _ in range(200)]
    signed = [0, 1, -1, 2, -2, 1000, -1000] + [generator.randrange(-5000, 5000) for _ in range(200)]
    writer = BitWriter()
    for value in values:
        writer.ue(value)
    for value in signed:
        writer.se(value)
    writer.te(1, 0)
    writer.te(1, 1)
    writer.te(5, 4)
    writer.trailing_bits()
    reader = BitReader(writer.to_bytes())
    assert [reader.ue() for _ in values] == values
    assert [reader.se() for _ in signed] == signed
    assert [reader.te(1), reader.te(1), reader.te(5)] == [0, 1, 4]
    assert not reader.more_rbsp_data()


def test_known_codes():
    writer = BitWriter()
    writer.ue(0)
    writer.ue(3)
    writer.se(-2)
    assert writer.bits == [1, 0, 0, 1, 0, 0, 0, 0, 1, 0, 1]


def test_reader_stops_at_stop_bit():
    reader = BitReader(bytes([0b10110000]))
    assert reader.limit == 3
    assert reader.u(2) == 0b10
    assert reader.more_rbsp_data()
    assert reader.u(1) == 1
    assert not reader.more_rbsp_data()
    with pytest.raises(DataEnd):
        reader.u(1)
    with pytest.raises(ValueError):
        BitReader(bytes([0, 0, 0, 0, 0, 1])).ue()


def test_stop_bit_position():
    assert stop_bit_position(bytes([0x80])) == 0
    assert stop_bit_position(bytes([0x12, 0x40, 0x00])) == 9
    assert stop_bit_position(bytes(3)) == 0


@pytest.mark.parametrize("rbsp,nal", [
    (bytes([0, 0, 0, 1]), bytes([0, 0, 3, 0, 1])),
    (bytes([0, 0, 1, 0, 0, 2]), bytes([0, 0, 3, 1, 0, 0, 3, 2])),
    (bytes([0, 0, 4, 0, 0]), bytes([0, 0, 4, 0, 0, 3])),
    (bytes([5, 0, 0, 3, 0, 0]), bytes([5, 0, 0, 3, 3, 0, 0, 3])),
])
def test_emulation_prevention(rbsp, nal):
    assert add_emulation_prevention(rbsp) == nal
    assert remove_emulation_prevention(nal) == rbsp


def test_emulation_prevention_round_trip():
    generator = random.Random(2)
    for _ in range(300):
        rbsp = bytes(generator.choice([0, 0, 0, 1, 2, 3, 4, 0x80]) for _ in range(40)) + b"\x80"
        nal = add_emulation_prevention(rbsp)
        assert remove_emulation_prevention(nal) == rbsp
        for index in range(len(nal) - 2):
            assert not (nal[index] == 0 and nal[index + 1] == 0 and nal[index + 2] <= 2)


def test_byte_stream_split():
    stream = b"\x00\x00\x00\x01\x67\x11\x00\x00\x01\x68\x22\x00\x00\x00\x00\x01\x65\x33"
    assert split_byte_stream(stream) == [b"\x67\x11", b"\x68\x22", b"\x65\x33"]
    assert start_code_split(b"\x00\x00\x01\x09\x10") == (True, b"\x09\x10")
    assert start_code_split(b"\x00\x00\x00\x00\x01\x09") == (True, b"\x09")
    assert start_code_split(b"\x01\x00\x00\x01\x09")[0] is False
    assert start_code_split(b"\x00\x01\x09")[0] is False
    assert start_code_split(b"\x00\x00\x00")[0] is False
    # a start code with no NAL unit byte after it is a bad start code
    assert start_code_split(b"\x00\x00\x01")[0] is False
    assert start_code_split(b"\x00\x00\x00\x01")[0] is False
