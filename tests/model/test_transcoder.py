"""Packets, lanes, channels, parameter-set scope and the counters."""

from model.bits import BitWriter, split_byte_stream
from model.cavlc_writer import SliceWriter, write_pps, write_sps
from model.transcoder import (START_CODE, packets_to_beats, transcode_beats,
                              transcode_packets, transcode_stream)
from crafted import random_stream
from streamtools import synthetic_yuv, x264_encode

HIGH = ["--no-cabac", "--profile", "high", "--bframes", "0", "--8x8dct", "--ref", "2"]

# counts.hex word indices
BAD_LANE, CHANNEL_SWITCH, BAD_START_CODE, DROPPED, DATA_ERROR, PASS_THROUGH = range(12, 18)
ERROR_FLAGS, FLAGGED_LO, FLAGGED_HI = 18, 19, 20


def _packets(stream, channel, lanes):
    return [(index % lanes, channel, START_CODE + nal)
            for index, nal in enumerate(split_byte_stream(stream))]


def test_channels_on_several_lanes():
    streams = {0: random_stream(1, 2, 2, frames=3), 5: random_stream(2, 3, 2, frames=3),
               63: random_stream(3, 1, 3, frames=2)}
    singles = {channel: transcode_stream(stream) for channel, stream in streams.items()}

    # interleave the channels' packets, each channel spread over three lanes
    queues = {channel: _packets(stream, channel, 3) for channel, stream in streams.items()}
    packets = []
    while any(queues.values()):
        for channel in sorted(queues):
            if queues[channel]:
                packets.append(queues[channel].pop(0))
    result = transcode_packets(packets, lanes=3)

    per_channel = result.per_channel()
    for channel, (output, single) in singles.items():
        assert b"".join(per_channel[channel]) == output
    words = result.counts_words()
    assert len(words) == 21
    assert sum(words[0:12:3]) == sum(single.counts_words()[0] for output, single in singles.values())
    assert sum(words[1:12:3]) == len(packets)
    assert sum(words[2:12:3]) == sum(single.counts_words()[2] for output, single in singles.values())
    assert words[9:12] == [0, 0, 0]
    assert words[12:] == [0] * 9


def test_expected_words():
    result = transcode_packets([(1, 9, START_CODE + bytes([0x09, 0x10]))], lanes=2)
    assert result.expected_words() == [0x109, 0, 0, 0, 1, 0x09, 0x10, 0x200, 0x300]
    assert result.counts_words()[3:6] == [0, 1, 0]


def test_cabac_input_passes_through(scratch):
    stream = x264_encode(scratch, "cabac", synthetic_yuv(64, 32, 3), 64, 32,
                         ["--profile", "high", "--bframes", "0"])
    nals = split_byte_stream(stream)
    result = transcode_packets([(0, 7, START_CODE + nal) for nal in nals], lanes=1)
    assert [data for channel, data in result.packets] == [START_CODE + nal for nal in nals]
    words = result.counts_words()
    slices = sum(1 for nal in nals if nal[0] & 0x1F in (1, 5))
    assert words[PASS_THROUGH] == slices
    assert words[ERROR_FLAGS] == 1 << 5 and words[FLAGGED_LO] == 1 << 7


def test_baseline_profile_passes_through(scratch):
    stream = x264_encode(scratch, "baseline", synthetic_yuv(64, 32, 3), 64, 32,
                         ["--no-cabac", "--profile", "baseline"])
    nals = split_byte_stream(stream)
    result = transcode_packets([(0, 40, START_CODE + nal) for nal in nals], lanes=1)
    assert [data for channel, data in result.packets] == [START_CODE + nal for nal in nals]
    assert result.counts_words()[FLAGGED_HI] == 1 << 8


def test_b_slices_dropped(scratch):
    stream = x264_encode(scratch, "bframes", synthetic_yuv(64, 32, 6), 64, 32,
                         ["--no-cabac", "--profile", "high", "--bframes", "2", "--b-adapt", "0"])
    nals = split_byte_stream(stream)
    b_slices = 0
    for nal in nals:
        if nal[0] & 0x1F in (1, 5):
            from model.bits import BitReader
            reader = BitReader(nal)
            reader.u(8)
            reader.ue()
            b_slices += reader.ue() % 5 == 1
    assert b_slices > 0
    result = transcode_packets([(0, 0, START_CODE + nal) for nal in nals], lanes=1)
    assert result.slice_dropped == b_slices
    assert len(result.packets) == len(nals) - b_slices
    assert result.counts_words()[ERROR_FLAGS] == 1 << 3
    assert result.counts_words()[1] == len(nals)


def _parameter_sets(**pps_options):
    sps, sps_fields = write_sps(width_mbs=2, height_mbs=1, poc_type=2)
    pps, pps_fields = write_pps(**pps_options)
    return sps, sps_fields, pps, pps_fields


def _intra_slice(sps_fields, pps_fields, idr_pic_id=0):
    writer = SliceWriter(sps_fields, pps_fields, 2, idr=True, idr_pic_id=idr_pic_id)
    for _ in range(2):
        writer.macroblock({"type": "i_16x16", "prediction": 2})
    return writer.finish()


def test_pps_decisions():
    sps, sps_fields, pps0, pps0_fields = _parameter_sets(pps_id=0)
    pps1, pps1_fields = write_pps(pps_id=1, transform_8x8_mode_flag=0, pic_init_qp=20)
    pps7, pps7_fields = write_pps(pps_id=7)
    cabac, _ = write_pps(pps_id=2, entropy_coding_mode_flag=1)
    slice0 = _intra_slice(sps_fields, pps0_fields)
    slice1 = _intra_slice(sps_fields, pps1_fields, 1)
    slice7 = _intra_slice(sps_fields, pps7_fields, 2)
    slice3 = _intra_slice(sps_fields, dict(pps0_fields, pps_id=3), 3)

    nals = [slice0, sps, pps0, pps1, pps7, slice0, slice1, slice7, slice3]
    result = transcode_packets([(0, 2, START_CODE + nal) for nal in nals], lanes=1)
    outputs = [data for channel, data in result.packets]
    assert outputs[0] == START_CODE + slice0
    assert outputs[1] == START_CODE + sps
    assert outputs[2] != START_CODE + pps0 and len(outputs[2]) == len(pps0) + 4
    assert outputs[4] == START_CODE + pps7
    assert outputs[5] != START_CODE + slice0 and outputs[6] != START_CODE + slice1
    assert outputs[7] == START_CODE + slice7 and outputs[8] == START_CODE + slice3
    assert result.pass_through == 3
    assert result.counts_words()[ERROR_FLAGS] == 0

    # a CABAC PPS is out of scope and takes its slot out of service
    result = transcode_packets([(0, 2, START_CODE + nal) for nal in [sps, pps0, cabac]], lanes=1)
    assert result.counts_words()[ERROR_FLAGS] == 1 << 5 and result.flagged == 1 << 2


def test_sps_change_stops_transcoding():
    sps, sps_fields, pps, pps_fields = _parameter_sets()
    wide, _ = write_sps(width_mbs=257, height_mbs=1, poc_type=2)
    other, _ = write_sps(sps_id=1, width_mbs=2, height_mbs=1, poc_type=2)
    slice_nal = _intra_slice(sps_fields, pps_fields)
    nals = [sps, pps, slice_nal, wide, slice_nal, other, slice_nal, sps, slice_nal]
    result = transcode_packets([(0, 0, START_CODE + nal) for nal in nals], lanes=1)
    outputs = [data for channel, data in result.packets]
    assert outputs[2] != START_CODE + slice_nal
    assert outputs[4] == START_CODE + slice_nal and outputs[6] == START_CODE + slice_nal
    assert outputs[8] == outputs[2]
    assert result.pass_through == 2 and result.flagged == 1


def test_sp_and_si_slices_dropped():
    sps, sps_fields, pps, pps_fields = _parameter_sets()
    for slice_type in (3, 4, 8, 9, 1, 6):
        writer = BitWriter()
        writer.u(8, 0x41)
        writer.ue(0)
        writer.ue(slice_type)
        writer.ue(0)
        writer.u(12, 0xABC)
        writer.trailing_bits()
        result = transcode_packets([(0, 0, START_CODE + nal) for nal in
                                    (sps, pps, writer.to_bytes())], lanes=1)
        assert result.slice_dropped == 1 and len(result.packets) == 2


def test_link_errors():
    sps, sps_fields, pps, pps_fields = _parameter_sets()
    good = [(0, 1, START_CODE + sps), (0, 1, START_CODE + pps)]
    bad = [(3, 1, START_CODE + sps + bytes(20)),
           (1, 1, b"\x00\x00\x02\x01" + sps),
           (1, 1, b"\x00\x00\x00"),
           (2, 1, b"\x00\x00\x01")]
    result = transcode_packets(bad + good, lanes=3)
    words = result.counts_words()
    # the packet of a bare start code on lane 2 has no NAL unit byte: it is
    # a bad start code and no NAL unit of lane 2 (LANE_NALS is word 7)
    assert words[BAD_LANE] == (len(bad[0][2]) + 7) // 8 and words[BAD_START_CODE] == 3
    assert words[ERROR_FLAGS] == 1 << 0 | 1 << 2
    assert len(result.packets) == 2
    assert words[7] == 0

    beats = packets_to_beats(good)
    switched = beats[:1] + [(beats[1][0], False, 4, 0)] + beats[1:]
    result = transcode_beats(switched + [(b"\x00" * 8, True, 1, 3)], lanes=3)
    words = result.counts_words()
    assert words[CHANNEL_SWITCH] == 1 and words[BAD_LANE] == 1
    assert words[ERROR_FLAGS] == 1 << 0 | 1 << 1
    assert result.packets == transcode_packets(good, lanes=3).packets
