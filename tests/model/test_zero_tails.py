"""NAL units that end in zero bytes: the stop bit is the last 1 bit before them."""

import pytest

from model import elements as el
from model.bits import BitReader, BitWriter, DataEnd, add_emulation_prevention
from model.cavlc_writer import SliceWriter, nal_header, write_pps, write_sps
from model.params import parse_pps, patch_pps
from model.transcoder import START_CODE, packets_to_beats, transcode_beats, transcode_packets

CUT_SLICE = bytes.fromhex("61b4000003")


def _packet(rbsp):
    return START_CODE + add_emulation_prevention(rbsp)


def _run(rbsps):
    return transcode_packets([(0, 0, _packet(rbsp)) for rbsp in rbsps], lanes=1)


def _last_elements(result):
    elements = result.lanes[0].elements
    start = max(index for index, element in enumerate(elements) if element.kind == el.NAL_START)
    return [(e.kind, e.value, e.aux) for e in elements[start:]]


def test_reader_reaches_back_over_zero_bytes():
    reader = BitReader(bytes.fromhex("61b40000"))
    assert reader.limit == 13
    assert [reader.u(8), reader.ue(), reader.ue()] == [0x61, 0, 2]
    with pytest.raises(DataEnd):
        reader.ue()
    assert BitReader(bytes([0x65, 0x80]) + bytes(40)).limit == 8


@pytest.mark.parametrize("log2_max_frame_num", [4, 5, 8, 12, 16])
def test_slice_cut_at_channel_switch(log2_max_frame_num):
    sps, _ = write_sps(log2_max_frame_num=log2_max_frame_num, poc_type=2)
    pps, _ = write_pps(pps_id=1)
    beats = packets_to_beats([(1, 41, _packet(sps)), (1, 41, _packet(pps))])
    beats.append((b"\x00\x00\x01" + CUT_SLICE, False, 41, 1))
    beats.append((bytes(range(0xA0, 0xA8)), True, 42, 1))
    result = transcode_beats(beats, lanes=2)
    assert result.packets[-1] == (41, START_CODE + CUT_SLICE)
    assert (result.pass_through, result.channel_switch, result.slice_data_error) == (1, 1, 0)

    # the same NAL unit ended by its own TLAST
    beats = beats[:-2] + [(b"\x00\x00\x01" + CUT_SLICE, True, 41, 1)]
    result = transcode_beats(beats, lanes=2)
    assert result.packets[-1] == (41, START_CODE + CUT_SLICE)
    assert (result.pass_through, result.channel_switch, result.slice_data_error) == (1, 0, 0)


@pytest.mark.parametrize("cut", [0, 5, 200, 383])
def test_pcm_cut_before_stop_byte(cut):
    sps, sps_fields = write_sps(width_mbs=2, height_mbs=1, poc_type=2)
    pps, pps_fields = write_pps()
    samples = [(17 * index) % 255 + 1 for index in range(384)]
    samples[cut] = 0x40
    writer = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    writer.macroblock({"type": "i_pcm", "samples": samples})
    writer.macroblock({"type": "i_16x16", "prediction": 2})
    rbsp = writer.finish()
    end = rbsp.index(bytes(samples[:16])) + cut + 1

    reference = _last_elements(_run([sps, pps, rbsp[:end]]))
    for zeros in (2, 20, 80):
        result = _run([sps, pps, rbsp[:end] + bytes(zeros)])
        assert result.slice_data_error == 1
        elements = _last_elements(result)
        assert elements == reference
        pcm = [kind for kind, value, aux in elements].index(el.MB_TYPE_I) + 1
        restart = [kind for kind, value, aux in elements].index(el.PCM_RESTART)
        assert sum(aux for kind, value, aux in elements[pcm:restart]) == 8 * cut


def _pps_without_transform_flag():
    writer = BitWriter()
    nal_header(writer, 3, 8)
    writer.ue(0)
    writer.ue(0)
    writer.u(2, 0)
    writer.ue(0)
    writer.ue(0)
    writer.ue(0)
    writer.u(3, 0)
    writer.se(0)
    writer.se(0)
    writer.se(0)

    # deblocking filter control present, then the stop bit
    writer.u(3, 0b100)
    writer.trailing_bits()
    return writer.to_bytes()


def test_parameter_sets_ending_in_zero_bytes():
    sps, sps_fields = write_sps(width_mbs=2, height_mbs=1, poc_type=2)
    pps = _pps_without_transform_flag()
    writer = SliceWriter(sps_fields, write_pps(transform_8x8_mode_flag=0)[1], 2, idr=True)
    writer.macroblock({"type": "i_nxn", "cbp": 0})
    writer.macroblock({"type": "i_16x16", "prediction": 2})
    slice_rbsp = writer.finish()

    # transform_8x8_mode_flag is absent, so the stop bit is not read as one
    assert parse_pps(pps + bytes(2))["transform_8x8_mode_flag"] == 0
    result = _run([sps + bytes(2), pps + bytes(2), slice_rbsp])
    assert (result.slice_data_error, result.pass_through, result.flagged) == (0, 0, 0)
    assert result.packets[0][1] == _packet(sps + bytes(2))
    assert result.packets[1][1] == _packet(patch_pps(pps, parse_pps(pps)) + bytes(2))
    patched = _run([sps, pps, slice_rbsp])
    assert result.packets[2] == patched.packets[2]

    # an SPS cut inside a field reads as cut, with or without zero bytes after it
    for length in range(2, len(sps)):
        plain = _run([sps[:length], pps, slice_rbsp])
        padded = _run([sps[:length] + bytes(3), pps, slice_rbsp])
        assert (padded.flagged, padded.pass_through) == (plain.flagged, plain.pass_through)
        assert padded.packets[1:] == plain.packets[1:]


@pytest.mark.parametrize("header,out_of_scope,pass_through", [
    (0x65, 0, 1), (0x61, 0, 1), (0x67, 1, 0), (0x68, 1, 0), (0x06, 0, 0),
])
def test_only_zero_bytes_after_header(header, out_of_scope, pass_through):
    # The header's own last 1 bit is then the stop bit, so not even the
    # 8-bit header can be read, and the NAL unit is copied unchanged.
    sps, _ = write_sps()
    pps, _ = write_pps()
    rbsp = bytes([header]) + bytes(4)
    result = _run([sps, pps, rbsp])
    assert result.packets[-1] == (0, _packet(rbsp))
    assert (result.flagged, result.pass_through, result.slice_data_error) == (out_of_scope, pass_through, 0)
