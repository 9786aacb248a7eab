# Directed units of the bench's errors run, with the model's output for them
import pathlib
import sys
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
import copy
import model_link, nal, packets as link
import cavlc_writer as writer
from model import transcoder

def sps_poc1_rbsp(width, height):
    bits = model_link.BitWriter()
    bits.u(8, 100); bits.u(8, 0); bits.u(8, 30)
    bits.ue(0)                       # sps_id
    bits.ue(1); bits.ue(0); bits.ue(0); bits.u(1, 0); bits.u(1, 0)
    bits.ue(0)                       # log2_max_frame_num_minus4
    bits.ue(1)                       # pic_order_cnt_type 1
    bits.u(1, 1)                     # delta_pic_order_always_zero_flag
    # offset_for_non_ref_pic: 28 leading zeros (codeNum 2^28 - 1, se +2^27)
    bits.se(1 << 27)
    # offset_for_top_to_bottom_field: 31 leading zeros, the longest code
    bits.se((1 << 31) - 1)
    bits.ue(1)                       # num_ref_frames_in_pic_order_cnt_cycle
    bits.se(-3)                      # offset_for_ref_frame[0]
    bits.ue(1)                       # max_num_ref_frames
    bits.u(1, 0)
    bits.ue(width - 1); bits.ue(height - 1)
    bits.u(1, 1); bits.u(1, 1); bits.u(1, 0); bits.u(1, 0)
    bits.trailing_bits()
    return bits.to_bytes()

width, height = 1, 1
sps = writer.Sps(width, height, max_num_ref_frames=1)
pps = writer.Pps(0, transform_8x8_mode=0, extension=False)
sps_unit = nal.unit(nal.SPS, sps_poc1_rbsp(width, height))
pps_unit = writer.pps_unit(pps)

# the slice writer takes the POC lsb length from the SPS; poc type 1 has none
sps_for_slice = copy.copy(sps)
sps_for_slice.log2_max_poc_lsb_minus4 = -4
picture = writer.Picture(sps)
header = writer.SliceHeader(writer.I_SLICE, idr=True, qp_delta=0)
slice_writer = writer.SliceWriter(sps_for_slice, pps, picture, header)
ac = [[0] * 15 for _ in range(16)]
ac[0] = [2, -1] + [1] * 13 + [-1]        # sixteen levels in a block of fifteen
slice_writer.macroblock({"kind": writer.INTRA_16X16, "mode": 2, "chroma_mode": 0,
                         "cbp": (15, 0), "qp_delta": 0,
                         "luma_dc": [5, -2, 1, 0, 0, 1] + [0] * 10, "luma": ac})
slice_unit = slice_writer.unit()

units = [sps_unit, pps_unit, slice_unit]
lanes = 2
pk = []
for channel, lane in ((40, 0), (41, 1)):
    for unit in units:
        pk.append(link.Packet(lane, channel, link.framed(unit)))
beats = []
for p in pk:
    beats += p.beats()
result = model_link.transcode(beats, lanes)
print("counts", [hex(c) for c in result.counts])
print("lane bins", result.lane_bins, "nals", result.lane_nals, "mbs", result.lane_mbs)
for i, u in enumerate(units):
    print("in", i, len(u), u.hex())
for channel, data in result.outputs:
    print("out", channel, len(data), data.hex())
