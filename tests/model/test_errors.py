"""Truncated and corrupt slices: the slice ends after the elements already sent."""

import random

import pytest

from model import elements as el
from model.bits import BitWriter, split_byte_stream
from model.cavlc_writer import SliceWriter, write_pps, write_sps
from model.transcoder import START_CODE, transcode_packets
from crafted import random_stream
from streamtools import synthetic_yuv, verify_cabac, x264_encode


def _run(nals):
    return transcode_packets([(0, 0, START_CODE + nal) for nal in nals], lanes=1)


def _slice_elements(result):
    """Elements of the last NAL unit as (kind, value, aux)."""
    elements = result.lanes[0].elements
    start = max(index for index, element in enumerate(elements) if element.kind == el.NAL_START)
    return [(e.kind, e.value, e.aux) for e in elements[start:]]


@pytest.fixture(scope="module")
def x264_nals(tmp_path_factory):
    directory = tmp_path_factory.mktemp("errors")
    stream = x264_encode(directory, "input", synthetic_yuv(64, 32, 3, seed=8), 64, 32,
                         ["--no-cabac", "--profile", "high", "--bframes", "0", "--8x8dct",
                          "--ref", "2", "--qp", "26"])
    return [nal for nal in split_byte_stream(stream) if nal[0] & 0x1F in (1, 5, 7, 8)]


def _truncation_check(parameter_sets, slice_nal, cuts):
    full = _slice_elements(_run(parameter_sets + [slice_nal]))
    errors = 0
    for length in cuts:
        result = _run(parameter_sets + [slice_nal[:length]])
        assert result.slice_data_error + result.slice_dropped <= 1
        truncated = _slice_elements(result)
        if result.pass_through:
            # cut before pic_parameter_set_id: the NAL unit is copied
            assert result.packets[-1][1] == START_CODE + slice_nal[:length]
            continue
        if el.SLICE_START not in [kind for kind, value, aux in truncated]:
            # header cut: the fields read so far, a 1 bit and ones to the byte
            assert result.slice_data_error == 1
            assert truncated[-3:] == [(el.RAW, 1, 1), (el.ALIGN_ONES, 0, 0), (el.NAL_END, 0, 0)]
            assert truncated[:-3] == full[:len(truncated) - 3]
            continue
        assert truncated[-2] == (el.END_OF_SLICE, 1, 0) and truncated[-1][0] == el.NAL_END
        assert truncated[:-2] == full[:len(truncated) - 2]
        assert verify_cabac(result.lanes[0].elements) >= 0
        errors += result.slice_data_error
    return errors


def test_truncated_x264_slices(x264_nals):
    parameter_sets = x264_nals[:2]
    total_errors = 0
    for slice_nal in x264_nals[2:]:
        cuts = range(2, len(slice_nal), max(1, len(slice_nal) // 40))
        total_errors += _truncation_check(parameter_sets, slice_nal, cuts)
    assert total_errors > 0


def test_truncated_pcm_and_8x8():
    nals = split_byte_stream(random_stream(3, 3, 2, frames=3))
    parameter_sets = nals[:2]
    for slice_nal in nals[2:]:
        for length in range(3, len(slice_nal), 3):
            result = _run(parameter_sets + [slice_nal[:length]])
            truncated = _slice_elements(result)
            if result.pass_through:
                continue
            kinds = [kind for kind, value, aux in truncated]
            if el.SLICE_START not in kinds:
                assert kinds[-3:] == [el.RAW, el.ALIGN_ONES, el.NAL_END]
                continue
            assert kinds[-2:] == [el.END_OF_SLICE, el.NAL_END]
            # a cut inside I_PCM samples sends the complete bytes, then restarts the engine
            if el.PCM_RESTART in kinds:
                restart = len(kinds) - 1 - kinds[::-1].index(el.PCM_RESTART)
                pcm_type = max(index for index, (kind, value, aux) in enumerate(truncated)
                               if (kind, value) in ((el.MB_TYPE_I, 25), (el.MB_TYPE_P, 30)))
                sample_bits = sum(aux for kind, value, aux in truncated[pcm_type + 1:restart])
                assert sample_bits % 8 == 0 and sample_bits <= 384 * 8
            verify_cabac(result.lanes[0].elements)


@pytest.mark.parametrize("seed", range(6))
def test_corrupt_slices(seed, x264_nals):
    generator = random.Random(seed)
    parameter_sets = x264_nals[:2]
    for slice_nal in x264_nals[2:]:
        data = bytearray(slice_nal)
        for _ in range(3):
            position = generator.randrange(4, len(data))
            data[position] ^= 1 << generator.randrange(8)
        result = _run(parameter_sets + [bytes(data)])
        assert result.lanes[0].nal_count == 3
        if result.packets[2:] and not result.pass_through:
            verify_cabac(result.lanes[0].elements)
            assert _slice_elements(result)[-2][0] == el.END_OF_SLICE


def _picture(width=2, height=1):
    sps, sps_fields = write_sps(width_mbs=width, height_mbs=height, poc_type=2)
    pps, pps_fields = write_pps(pic_init_qp=30)
    return sps, pps, sps_fields, pps_fields


def test_data_after_last_macroblock():
    sps, pps, sps_fields, pps_fields = _picture()
    writer = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    for _ in range(2):
        writer.macroblock({"type": "i_16x16", "prediction": 2})
    writer.writer.u(3, 0b101)
    rbsp = writer.finish()
    good = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    for _ in range(2):
        good.macroblock({"type": "i_16x16", "prediction": 2})
    result = _run([sps, pps, rbsp])
    reference = _run([sps, pps, good.finish()])
    assert result.slice_data_error == 1
    assert _slice_elements(result) == _slice_elements(reference)


def test_skip_run_past_picture_end():
    sps, pps, sps_fields, pps_fields = _picture()
    idr = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    for _ in range(2):
        idr.macroblock({"type": "i_16x16", "prediction": 2})
    writer = SliceWriter(sps_fields, pps_fields, 0, frame_num=1)
    for _ in range(3):
        writer.macroblock({"type": "skip"})
    result = _run([sps, pps, idr.finish(), writer.finish()])
    assert result.slice_data_error == 1
    kinds = [kind for kind, value, aux in _slice_elements(result) if kind != el.RAW]
    assert kinds == [el.NAL_START, el.ALIGN_ONES, el.SLICE_START, el.END_OF_SLICE, el.NAL_END]
    verify_cabac(result.lanes[0].elements)


def test_invalid_values():
    sps, pps, sps_fields, pps_fields = _picture()
    for mb_type in (26, 40):
        writer = SliceWriter(sps_fields, pps_fields, 2, idr=True)
        writer.macroblock({"type": "i_16x16", "prediction": 2})
        writer.writer.ue(mb_type)
        writer.writer.u(16, 0xFFFF)
        result = _run([sps, pps, writer.finish()])
        assert result.slice_data_error == 1
        kinds = [kind for kind, value, aux in _slice_elements(result)]
        assert kinds.count(el.MB_TYPE_I) == 1 and kinds.count(el.END_OF_SLICE) == 2

    # slice_type 10 is not a slice type
    writer = BitWriter()
    writer.u(8, 0x65)
    writer.ue(0)
    writer.ue(10)
    writer.ue(0)
    writer.u(16, 0x1234)
    writer.trailing_bits()
    result = _run([sps, pps, writer.to_bytes()])
    assert result.slice_data_error == 1 and len(result.packets) == 2
