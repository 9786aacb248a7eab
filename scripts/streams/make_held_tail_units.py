# Units of the bench's held-tail step in the errors run, with the model's output for them
import pathlib
import sys
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import model_link, packets as link
import cavlc_writer as writer

# The first luma AC block of an I_16x16 macroblock claims sixteen
# coefficients in a block of fifteen. Its levels are large, so the sixteen
# level codes run far past the coeff_token, and a lane that ends the slice
# there needs only the NAL unit's first words.
width, height = 1, 1
sps = writer.Sps(width, height, max_num_ref_frames=1)
pps = writer.Pps(0, transform_8x8_mode=0, extension=False)
sps_unit = writer.sps_unit(sps)
pps_unit = writer.pps_unit(pps)

header = writer.SliceHeader(writer.I_SLICE, idr=True, qp_delta=0)
slice_writer = writer.SliceWriter(sps, pps, writer.Picture(sps), header)
ac = [[0] * 15 for _ in range(16)]
ac[0] = [3000 if index % 2 else -3000 for index in range(16)]
starts = []
block_writer = writer.write_residual_block


def traced_block(bits, levels, nc, max_coeff, stats=None):
    starts.append(len(bits))
    return block_writer(bits, levels, nc, max_coeff, stats)


writer.write_residual_block = traced_block
slice_writer.macroblock({"kind": writer.INTRA_16X16, "mode": 2, "chroma_mode": 0,
                         "cbp": (15, 0), "qp_delta": 0,
                         "luma_dc": [5, -2, 1, 0, 0, 1] + [0] * 10, "luma": ac})
writer.write_residual_block = block_writer
slice_unit = slice_writer.unit()

# bit positions in the NAL unit, after its one-byte header
token_bit = 8 + starts[1]
levels_end_bit = 8 + starts[2]

# The bench runs this twice, holding lane 0 and then lane 1. The held lane's
# channel sends an SPS, a PPS and 24 slices, the other lane's an SPS and
# 400 PPS.
lanes = 2
for held_lane in (0, 1):
    other_lane = 1 - held_lane
    packets = [link.Packet(held_lane, 42 + held_lane, link.framed(unit))
               for unit in [sps_unit, pps_unit] + [slice_unit] * 24]
    packets += [link.Packet(other_lane, 42 + other_lane, link.framed(unit))
                for unit in [sps_unit] + [pps_unit] * 400]
    beats = []
    for packet in packets:
        beats += packet.beats()
    result = model_link.transcode(beats, lanes)
    print("held lane", held_lane, "counts", [hex(count) for count in result.counts])
    print("held lane", held_lane, "lane bins", result.lane_bins, "nals", result.lane_nals,
          "mbs", result.lane_mbs)
    outputs = {}
    for channel, data in result.outputs:
        outputs.setdefault((channel, data.hex()), 0)
        outputs[(channel, data.hex())] += 1
    for (channel, data), count in outputs.items():
        print("held lane", held_lane, "out", channel, count, "x", data)

print("AC coeff_token at NAL bit", token_bit, "levels end at NAL bit", levels_end_bit,
      "of", 8 * len(slice_unit))
for name, unit in (("sps", sps_unit), ("pps", pps_unit), ("slice", slice_unit)):
    print("in", name, len(unit), unit.hex())
