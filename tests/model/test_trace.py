"""Command line and the trace files for the RTL unit tests."""

import subprocess
import sys

from model import elements as el
from model.bits import add_emulation_prevention, split_byte_stream
from model.transcoder import START_CODE, transcode_packets
from crafted import random_stream
from conftest import REPOSITORY


def _read(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines)
    assert lines[-1] == "f" * digits
    return [int(line, 16) for line in lines[:-1]]


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def test_trace_files(scratch):
    stream = random_stream(4, 3, 2, slices=2, frames=3)
    source = scratch / "input.264"
    source.write_bytes(stream)
    subprocess.run([sys.executable, "-m", "model", "trace", str(source), str(scratch / "trace")],
                   check=True, cwd=REPOSITORY, capture_output=True)
    subprocess.run([sys.executable, "-m", "model", "transcode", str(source), str(scratch / "out.264")],
                   check=True, cwd=REPOSITORY, capture_output=True)

    result = transcode_packets([(0, 0, START_CODE + nal) for nal in split_byte_stream(stream)], 1)
    lane = result.lanes[0]
    assert (scratch / "out.264").read_bytes() == b"".join(data for channel, data in result.packets)

    words = _read(scratch / "trace" / "elements.hex", 12)
    assert len(words) == len(lane.elements)
    for word, element in zip(words, lane.elements):
        assert word >> 40 == element.kind
        assert word >> 8 & 0xFFFFFFFF == element.value & 0xFFFFFFFF
        assert word & 0xFF == element.aux

    bins = _read(scratch / "trace" / "bins.hex", 3)
    assert len(bins) == lane.back.bin_count
    assert [(word >> 10, word >> 9 & 1, word & 0x1FF) for word in bins] == lane.bins

    blocks = []
    flags = []
    current = []
    current_flags = set()
    for word in _read(scratch / "trace" / "coefs.hex", 6):
        current_flags.add(word >> 23)
        if word >> 22 & 1:
            assert len(current_flags) == 1
            blocks.append(current)
            flags.append(current_flags.pop())
            current = []
        else:
            current.append((word >> 16 & 0x3F, _signed(word & 0xFFFF, 16)))
    assert current == []
    consumed = [element for element in lane.elements
                if element.kind == el.BLOCK and element.value >> 8]
    assert blocks == [element.coefficients for element in consumed]
    # bit 23 marks the words of an 8x8 block (category 5)
    assert flags == [int(element.value & 7 == 5) for element in consumed]
    assert 0 < sum(flags) < len(flags)

    nal_bytes = []
    for word in _read(scratch / "trace" / "rbsp.hex", 3):
        if word >> 8 == 1:
            nal_bytes.append(bytearray())
        elif word < 0x100:
            nal_bytes[-1].append(word)
    assert [START_CODE + add_emulation_prevention(bytes(data)) for data in nal_bytes] == \
        [data for channel, data in result.packets]
