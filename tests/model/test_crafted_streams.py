"""Written CAVLC streams with I_PCM, empty 8x8 blocks, P_8x8ref0 and slices."""

import pytest

from model import elements as el
from model.bits import split_byte_stream
from model.cavlc_writer import SliceWriter, access_units_to_stream, write_pps, write_sps
from model.transcoder import START_CODE, transcode_packets, transcode_stream
from crafted import random_stream
from streamtools import decode, verify_cabac

SHAPES = [(1, 2, 1), (2, 3, 2), (3, 4, 3), (4, 2, 1), (5, 3, 2), (4, 4, 3)]


@pytest.mark.parametrize("seed", range(12))
def test_random_macroblocks(seed, scratch):
    width, height, slices = SHAPES[seed % len(SHAPES)]
    original = random_stream(seed, width, height, slices)
    cleared = random_stream(seed, width, height, slices, clear_empty=True)
    output, result = transcode_stream(original)
    output_cleared, _ = transcode_stream(cleared)

    assert result.slice_data_error == 0
    assert output == output_cleared
    assert decode(scratch, "cleared", cleared) == decode(scratch, "cabac", output)
    assert verify_cabac(result.lanes[0].elements) == result.lanes[0].back.bin_count


def test_rules_are_exercised():
    totals = {}
    for seed in range(12):
        width, height, slices = SHAPES[seed % len(SHAPES)]
        result = transcode_stream(random_stream(seed, width, height, slices))[1]
        for name, count in result.lanes[0].stats.items():
            totals[name] = totals.get(name, 0) + count
    for name in ("i_pcm", "cbp_cleared", "chroma_forced", "p_8x8_ref0"):
        assert totals.get(name, 0) > 5, totals


def _single_slice(macroblocks, slice_type=2, width=2, height=1, num_ref_minus1=None):
    sps, sps_fields = write_sps(width_mbs=width, height_mbs=height, poc_type=2)
    pps, pps_fields = write_pps(transform_8x8_mode_flag=1, pic_init_qp=30)
    nals = [sps, pps]
    idr = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    for _ in range(width * height):
        idr.macroblock({"type": "i_16x16", "prediction": 2})
    nals.append(idr.finish())
    frame_num = 1
    for _ in range(num_ref_minus1 or 0):
        skipped = SliceWriter(sps_fields, pps_fields, 0, frame_num=frame_num)
        for _ in range(width * height):
            skipped.macroblock({"type": "skip"})
        nals.append(skipped.finish())
        frame_num += 1
    if slice_type == 0:
        writer = SliceWriter(sps_fields, pps_fields, 0, frame_num=frame_num,
                             num_ref_idx_active_minus1=num_ref_minus1)
    else:
        writer = SliceWriter(sps_fields, pps_fields, 2, idr=True, idr_pic_id=1)
    for mb in macroblocks:
        writer.macroblock(mb)
    nals.append(writer.finish())
    return access_units_to_stream(nals)


def _last_slice_elements(stream):
    result = transcode_packets([(0, 0, START_CODE + nal) for nal in split_byte_stream(stream)], 1)
    elements = result.lanes[0].elements
    start = max(index for index, element in enumerate(elements) if element.kind == el.SLICE_START)
    return [(e.kind, e.value) for e in elements[start:] if e.kind != el.RAW], result


def test_empty_8x8_forces_chroma():
    empty = [[0] * 64 for _ in range(4)]
    stream = _single_slice([
        {"type": "i_nxn", "transform_8x8": 1, "cbp": 15, "qp_delta": 3, "luma": empty},
        {"type": "i_nxn", "transform_8x8": 1, "cbp": 15, "qp_delta": 0, "luma": empty},
    ])
    kinds, result = _last_slice_elements(stream)
    assert (el.CBP, 16) in kinds
    assert kinds.count((el.BLOCK, 3)) == 2
    assert (el.MB_QP_DELTA, 3) in kinds
    assert kinds.count((el.CBP, 0)) == 1
    assert verify_cabac(result.lanes[0].elements) > 0


def test_empty_8x8_inter_drops_transform_flag(scratch):
    empty = [[0] * 64 for _ in range(4)]
    one = [[0] * 64 for _ in range(4)]
    one[2][5] = 7
    stream = _single_slice([
        {"type": "inter", "mb_type": 0, "mvds": [(4, -2)], "cbp": 15, "transform_8x8": 1,
         "qp_delta": 0, "luma": empty},
        {"type": "inter", "mb_type": 4, "sub_types": [0, 0, 0, 0], "mvds": [(1, 1)] * 4,
         "cbp": 15, "transform_8x8": 1, "qp_delta": -1, "luma": one},
    ], slice_type=0)
    kinds, result = _last_slice_elements(stream)
    transform_flags = [value for kind, value in kinds if kind == el.TRANSFORM_8X8]
    assert transform_flags == [1]
    assert [value for kind, value in kinds if kind == el.CBP] == [0, 4]
    assert [value for kind, value in kinds if kind == el.MB_TYPE_P] == [0, 3]
    assert not any(kind == el.REF_IDX for kind, value in kinds)
    output, _ = transcode_stream(stream)
    decode(scratch, "cabac", output)


def test_p_8x8_ref0_with_references(scratch):
    stream = _single_slice([
        {"type": "inter", "mb_type": 4, "sub_types": [0, 1, 2, 3], "mvds": [(1, 0)] * 9, "cbp": 0},
        {"type": "inter", "mb_type": 3, "sub_types": [0, 0, 0, 0], "refs": [0, 0, 0, 0],
         "mvds": [(0, 1)] * 4, "cbp": 0},
    ], slice_type=0, num_ref_minus1=0)
    kinds, _ = _last_slice_elements(stream)
    assert not any(kind == el.REF_IDX for kind, value in kinds)
    assert [value for kind, value in kinds if kind == el.MB_TYPE_P] == [3, 3]

    # with two references active the conversion codes four zero reference indices
    stream = _single_slice([
        {"type": "inter", "mb_type": 4, "sub_types": [0, 0, 0, 0], "mvds": [(1, 0)] * 4, "cbp": 0},
    ], slice_type=0, num_ref_minus1=1, width=1)
    kinds, _ = _last_slice_elements(stream)
    assert [value for kind, value in kinds if kind == el.REF_IDX] == [0, 0, 0, 0]
    output, _ = transcode_stream(stream)
    decode(scratch, "cabac", output)


def test_pcm_positions(scratch):
    samples = [(index * 37) % 256 for index in range(384)]
    pcm = {"type": "i_pcm", "samples": samples}
    stream = _single_slice([pcm, {"type": "i_16x16", "prediction": 2, "cbp_luma": 15,
                                  "dc": [3] + [0] * 15, "ac": [[1] + [0] * 14] * 16},
                            {"type": "i_16x16", "prediction": 2}, pcm], width=2, height=2)
    output, result = transcode_stream(stream)
    assert result.lanes[0].stats["i_pcm"] == 2
    assert verify_cabac(result.lanes[0].elements) > 0
    assert decode(scratch, "cavlc", stream) == decode(scratch, "cabac", output)

    pcm_p = _single_slice([{"type": "skip"}, pcm, pcm, {"type": "skip"}], slice_type=0,
                          width=2, height=2)
    output = transcode_stream(pcm_p)[0]
    kinds, _ = _last_slice_elements(pcm_p)
    assert kinds.count((el.MB_TYPE_P, 30)) == 2
    assert decode(scratch, "cavlc_p", pcm_p) == decode(scratch, "cabac_p", output)
