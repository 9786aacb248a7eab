"""Arithmetic coder and CAVLC residual coding, each against its inverse."""

import random

import pytest

from model import tables
from model.back import ArithmeticEncoder
from model.bits import BitReader, BitWriter, bits_to_bytes
from model.cavlc_writer import residual_block
from model.front import SliceFront
from streamtools import CabacDecoder


@pytest.mark.parametrize("seed", range(5))
def test_engine_round_trip(seed):
    generator = random.Random(seed)
    bits = []
    trace = []
    encoder = ArithmeticEncoder(bits, trace)
    qp = generator.randrange(52)
    encoder.init_contexts(qp, seed % 2 == 1)
    encoder.init_engine()
    symbols = []
    for _ in range(5000):
        choice = generator.random()
        if choice < 0.75:
            context = generator.choice([105, 106, 166, 227, 228, 60, 399, 73])
            skew = 0.9 if context in (105, 227) else 0.5
            value = 1 if generator.random() < skew else 0
            encoder.decision(context, value)
        elif choice < 0.98:
            value = generator.randrange(2)
            encoder.bypass(value)
        else:
            value = 0
            encoder.terminate(0)
        symbols.append(value)
    encoder.terminate(1)
    while len(bits) % 8:
        bits.append(0)
    data = bits_to_bytes(bits)

    states = [tables.init_state(index, seed % 2 == 1, qp) for index in range(460)]
    decoder = CabacDecoder(data, 0, states)
    for (mode, value, context), expected in zip(trace, symbols + [1]):
        if mode == 0:
            assert decoder.decision(context) == expected
        elif mode == 1:
            assert decoder.bypass() == expected
        else:
            assert decoder.terminate() == expected
    assert decoder.position == len(bits) - bits[::-1].index(1)


def _parse_block(data, nc, max_num_coeff):
    parser = SliceFront.__new__(SliceFront)
    parser.reader = BitReader(data)
    return parser._residual_block(nc, max_num_coeff)


@pytest.mark.parametrize("max_num_coeff", [4, 15, 16])
def test_residual_round_trip(max_num_coeff):
    generator = random.Random(max_num_coeff)
    for trial in range(400):
        density = generator.choice([0.0, 0.1, 0.4, 0.9, 1.0])
        levels = []
        for _ in range(max_num_coeff):
            level = 0
            if generator.random() < density:
                magnitude = generator.choice([1, 1, 1, 2, 3, 5, 14, 15, 16, 29, 30, 100,
                                              2063, 4000, 8000, 30000])
                level = magnitude * generator.choice([-1, 1])
            levels.append(level)
        nc = -1 if max_num_coeff == 4 else generator.choice([0, 1, 2, 3, 4, 7, 8, 16])
        writer = BitWriter()
        total = residual_block(writer, levels, nc, max_num_coeff)
        writer.trailing_bits()
        coefficients = _parse_block(writer.to_bytes(), nc, max_num_coeff)
        expected = [(index, level) for index, level in enumerate(levels) if level]
        assert coefficients == expected
        assert total == len(expected)


def test_level_limit():
    # |level| 32768 needs level_prefix 19; 32767 is the last legal positive level
    for level, legal in ((32767, True), (-32768, True), (32768, False), (-32769, False)):
        writer = BitWriter()
        residual_block(writer, [level] + [0] * 15, 0, 16)
        writer.trailing_bits()
        if legal:
            assert _parse_block(writer.to_bytes(), 0, 16) == [(0, level)]
        else:
            with pytest.raises(Exception):
                _parse_block(writer.to_bytes(), 0, 16)
