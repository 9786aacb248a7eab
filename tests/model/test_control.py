"""CONTROL writes and the ID word on revisions 0x11 and 0x12."""

import pytest

from model.bits import BitWriter, split_byte_stream
from model.cavlc_writer import write_pps
from model.transcoder import (START_CODE, id_word, packets_to_beats,
                              transcode_beats)
from crafted import random_stream

# counts.hex word ranges
LANE_WORDS = slice(0, 12)
ERROR_WORDS = slice(12, 18)
FLAG_WORDS = slice(18, 21)


def _slice_header(slice_type, pps_id):
    writer = BitWriter()
    writer.u(8, 0x41)
    writer.ue(0)
    writer.ue(slice_type)
    writer.ue(pps_id)
    writer.u(12, 0xABC)
    writer.trailing_bits()
    return writer.to_bytes()


def _counted_result():
    """A two-lane run in which every counter and some flags are nonzero."""
    nals = split_byte_stream(random_stream(4, 2, 1, frames=2))
    cabac_pps, _ = write_pps(pps_id=2, entropy_coding_mode_flag=1)
    nals += [
        _slice_header(1, 0),
        _slice_header(12, 0),
        _slice_header(2, 3),
        cabac_pps,
    ]
    packets = [(index % 2, 9, START_CODE + nal) for index, nal in enumerate(nals)]
    packets.append((1, 9, b"\x00\x00\x02\x01\x09\x10"))

    # a tid change inside the first packet, then a beat to lane 3
    beats = packets_to_beats(packets)
    assert not beats[0][1]
    beats.insert(1, (beats[1][0], False, 4, 0))
    beats.append((b"\x00" * 8, True, 9, 3))

    result = transcode_beats(beats, lanes=2)
    words = result.counts_words()
    assert all(words[index] for index in (0, 1, 2, 3, 4, 5))
    assert all(words[ERROR_WORDS])
    assert words[FLAG_WORDS] == [0x3F, 1 << 9, 0]
    return result


CLEARS_ALL = "all"
CLEARS_ERRORS = "errors"
CLEARS_NONE = "none"


@pytest.mark.parametrize("revision, value, clears", [
    (0x12, 0x1, CLEARS_ALL),
    (0x12, 0x2, CLEARS_ERRORS),
    (0x12, 0x3, CLEARS_ALL),
    (0x12, 0xFFFF_FFFC, CLEARS_NONE),
    (0x12, 0xFFFF_FFFE, CLEARS_ERRORS),
    (0x12, 0x0, CLEARS_NONE),
    (0x11, 0x1, CLEARS_ALL),
    (0x11, 0x2, CLEARS_NONE),
    (0x11, 0x3, CLEARS_ALL),
    (0x11, 0xFFFF_FFFE, CLEARS_NONE),
], ids=lambda value: hex(value) if isinstance(value, int) else value)
def test_control_write(revision, value, clears):
    result = _counted_result()
    before = result.counts_words()
    result.write_control(value, revision)
    after = result.counts_words()

    # flags are never cleared by CONTROL
    assert after[FLAG_WORDS] == before[FLAG_WORDS]
    if clears == CLEARS_NONE:
        assert after == before
    elif clears == CLEARS_ERRORS:
        assert after[ERROR_WORDS] == [0] * 6
        assert after[LANE_WORDS] == before[LANE_WORDS]
    else:
        assert after[ERROR_WORDS] == [0] * 6
        assert after[LANE_WORDS] == [0] * 12


def test_error_clear_then_full_clear():
    result = _counted_result()
    before = result.counts_words()
    result.write_control(2, 0x12)
    assert result.counts_words()[LANE_WORDS] == before[LANE_WORDS]
    result.write_control(1, 0x12)
    assert result.counts_words()[:18] == [0] * 18
    assert result.counts_words()[FLAG_WORDS] == before[FLAG_WORDS]


def test_id_word():
    assert id_word(0x11) == 0x4554_5811
    assert id_word(0x12) == 0x4554_5812
    with pytest.raises(ValueError):
        id_word(0x13)
    with pytest.raises(ValueError):
        _counted_result().write_control(2, 0x21)
