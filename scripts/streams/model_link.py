"""Every use of the reference model by the stream generators goes through here."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import bits as _bits  # noqa: E402
from model import elements as _elements  # noqa: E402
from model import tables as _tables  # noqa: E402
from model import transcoder as _transcoder  # noqa: E402

BitReader = _bits.BitReader
BitWriter = _bits.BitWriter
bits_to_bytes = _bits.bits_to_bytes
ue_bits = _bits.ue_bits
escape = _bits.add_emulation_prevention
unescape = _bits.remove_emulation_prevention
split = _bits.split_byte_stream

coeff_token = _tables.coeff_token_code
total_zeros = _tables.total_zeros_code
run_before = _tables.run_before_code

_CBP_INTRA_CODE = {cbp: code for code, cbp in enumerate(_tables.CBP_INTRA)}
_CBP_INTER_CODE = {cbp: code for code, cbp in enumerate(_tables.CBP_INTER)}


def cbp_code_num(cbp, intra):
    return (_CBP_INTRA_CODE if intra else _CBP_INTER_CODE)[cbp]


class Result:
    """Output packets and counters of one model run."""

    def __init__(self, run, lanes):
        self.outputs = list(run.packets)
        self.counts = run.counts_words()
        per_lane = [run.lane_counts(lane) for lane in range(_transcoder.MAX_LANES)]
        self.lane_bins = [counts[0] for counts in per_lane]
        self.lane_nals = [counts[1] for counts in per_lane]
        self.lane_mbs = [counts[2] for counts in per_lane]
        self.lane_8x8_mbs = [_transform_8x8_count(lane) for lane in run.lanes]
        self.lane_8x8_mbs += [0] * (_transcoder.MAX_LANES - len(run.lanes))
        self.lane_slices = [_element_count(lane, _elements.SLICE_START) for lane in run.lanes]
        self.lane_slices += [0] * (_transcoder.MAX_LANES - len(run.lanes))
        self.lanes = lanes


def _transform_8x8_count(lane):
    """Macroblocks coded with transform_size_8x8_flag = 1."""
    return sum(1 for element in lane.elements
               if element.kind == _elements.TRANSFORM_8X8 and element.value == 1)


def _element_count(lane, kind):
    return sum(1 for element in lane.elements if element.kind == kind)


def transcode(beats, lanes):
    """Run link beats through the model."""
    run = _transcoder.transcode_beats(
        [(beat.data, beat.last, beat.channel, beat.lane) for beat in beats], lanes)
    return Result(run, lanes)


def transcode_channel(units):
    """One channel's NAL units through the model on one lane."""
    stream = b"".join(b"\x00\x00\x00\x01" + unit for unit in units)
    output, _ = _transcoder.transcode_stream(stream)
    return split(output)
