"""Streams from the open encoder in CAVLC mode: the CABAC output must decode to the same pictures."""

import numpy
import pytest

from model.bits import split_byte_stream
from model.transcoder import START_CODE, transcode_packets
from streamtools import decode, synthetic_yuv, verify_cabac, x264_encode

HIGH = ["--no-cabac", "--profile", "high", "--bframes", "0"]


def faded(width, height, frames):
    source = numpy.frombuffer(synthetic_yuv(width, height, frames, seed=4), numpy.uint8)
    size = width * height * 3 // 2
    data = bytearray()
    for frame in range(frames):
        picture = source[frame * size:(frame + 1) * size].astype(float)
        picture[:width * height] = picture[:width * height] * (1 - 0.08 * frame) + 4 * frame
        data += numpy.clip(picture, 0, 255).astype(numpy.uint8).tobytes()
    return bytes(data)


def still(width, height, frames):
    generator = numpy.random.default_rng(3)
    base = generator.integers(0, 255, (height + 16, width + 8)).astype(float)
    kernel = numpy.ones(5) / 5
    base = numpy.apply_along_axis(lambda row: numpy.convolve(row, kernel, "same"), 1, base)
    base = numpy.apply_along_axis(lambda column: numpy.convolve(column, kernel, "same"), 0, base)
    chroma = numpy.full((height // 2, width // 2), 128, numpy.uint8).tobytes()
    data = bytearray()
    for frame in range(frames):
        luma = base[frame // 3:frame // 3 + height, 2:2 + width]
        data += numpy.clip(luma, 0, 255).astype(numpy.uint8).tobytes() + chroma + chroma
    return bytes(data)


CASES = {
    "i_and_p_8x8": (64, 48, lambda: synthetic_yuv(64, 48, 6), ["--8x8dct", "--ref", "3", "--keyint", "10"]),
    "slices_and_references": (176, 144, lambda: synthetic_yuv(176, 144, 4, seed=7),
                              ["--8x8dct", "--ref", "4", "--slices", "3", "--partitions", "all",
                               "--qp", "24", "--keyint", "3"]),
    "weighted_prediction": (128, 96, lambda: faded(128, 96, 6), ["--8x8dct", "--ref", "3", "--weightp", "2"]),
    "level_escapes": (96, 64, lambda: synthetic_yuv(96, 64, 3, seed=5, noise=30.0), ["--8x8dct", "--qp", "1"]),
    "qp_deltas_4x4": (176, 144, lambda: synthetic_yuv(176, 144, 4, seed=9),
                      ["--no-8x8dct", "--cqm", "jvt", "--crf", "35", "--aq-mode", "2", "--ref", "2"]),
    "one_macroblock_wide": (16, 64, lambda: synthetic_yuv(16, 64, 8, seed=5), ["--8x8dct", "--ref", "3"]),
    "width_256_macroblocks": (4096, 16, lambda: synthetic_yuv(4096, 16, 2, seed=5),
                              ["--8x8dct", "--ref", "2", "--qp", "32"]),
    "skips": (96, 64, lambda: still(96, 64, 12), ["--8x8dct", "--ref", "3", "--qp", "30"]),
    "intra_only": (80, 48, lambda: synthetic_yuv(80, 48, 3, seed=2), ["--8x8dct", "--keyint", "1", "--qp", "20"]),
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_decodes_equal(name, scratch):
    width, height, frames, options = CASES[name]
    stream = x264_encode(scratch, "input", frames(), width, height, HIGH + options)
    packets = [(0, 0, START_CODE + nal) for nal in split_byte_stream(stream)]
    result = transcode_packets(packets, lanes=1)
    output = b"".join(data for channel, data in result.packets)

    assert result.slice_data_error == 0 and result.pass_through == 0
    assert len(result.packets) == len(packets)
    assert decode(scratch, "cavlc", stream) == decode(scratch, "cabac", output)
    assert verify_cabac(result.lanes[0].elements) == result.lanes[0].back.bin_count

    lane = result.lanes[0]
    if name == "slices_and_references":
        assert lane.stats.get("p_8x8_ref0", 0) > 0
    if name == "skips":
        assert result.counts_words()[2] > 0
