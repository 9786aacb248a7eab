"""Random CAVLC streams built macroblock by macroblock with the model's writer.

Intra prediction is DC everywhere (prediction flags set, Intra_16x16 and
chroma mode DC), so every macroblock is legal wherever it sits. With
`clear_empty` the writer itself clears the coded_block_pattern bit of an
empty 8x8-transform block (and sets chroma to 1 where mb_qp_delta would
be lost), as the transcoder does. Both versions are the same pictures by
the standard, but the decoder we test with trusts those bits in its loop
filter for CAVLC, so its pictures of the first version differ at some
edges; tests therefore compare against the decode of the cleared version.
"""

import random

from model.cavlc_writer import SliceWriter, access_units_to_stream, write_pps, write_sps

SUB_PARTITION_COUNT = {0: 1, 1: 2, 2: 2, 3: 4}


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def levels(self, count, density, large=False):
        result = []
        for _ in range(count):
            level = 0
            if self.random.random() < density:
                magnitude = self.random.randint(1, 4)
                if large and self.random.random() < 0.2:
                    magnitude = self.random.randint(1, 3000)
                level = magnitude * self.random.choice([-1, 1])
            result.append(level)
        return result

    def chroma(self, mb):
        mb["chroma_dc"] = [self.levels(4, 0.5), self.levels(4, 0.5)]
        mb["chroma_ac"] = [[self.levels(15, 0.2) for _ in range(4)] for _ in range(2)]

    def luma(self, transform_8x8):
        if transform_8x8:
            return [self.levels(64, self.random.choice([0, 0, 0.1]), True) for _ in range(4)]
        return [self.levels(16, 0.3) for _ in range(16)]

    def intra(self):
        choice = self.random.choice(["i_pcm", "i_16x16", "i_4x4", "i_8x8", "i_8x8"])
        if choice == "i_pcm":
            return {"type": "i_pcm", "samples": [self.random.randint(0, 255) for _ in range(384)]}
        if choice == "i_16x16":
            mb = {"type": "i_16x16", "prediction": 2, "cbp_luma": self.random.choice([0, 15]),
                  "cbp_chroma": self.random.randint(0, 2), "qp_delta": self.random.randint(-3, 3),
                  "dc": self.levels(16, 0.4, True), "ac": [self.levels(15, 0.2) for _ in range(16)]}
            self.chroma(mb)
            return mb
        transform_8x8 = int(choice == "i_8x8")
        mb = {"type": "i_nxn", "transform_8x8": transform_8x8, "cbp": self.random.randint(0, 47),
              "qp_delta": self.random.choice([0, 0, 2, -1]), "luma": self.luma(transform_8x8)}
        self.chroma(mb)
        return mb

    def inter(self, num_ref_minus1):
        mb_type = self.random.choice([0, 1, 2, 3, 4])
        mb = {"type": "inter", "mb_type": mb_type}
        if mb_type >= 3:
            mb["sub_types"] = [self.random.choice([0, 0, 1, 2, 3]) for _ in range(4)]
            count = sum(SUB_PARTITION_COUNT[sub_type] for sub_type in mb["sub_types"])
            mb["refs"] = [self.random.randint(0, num_ref_minus1) for _ in range(4)]
        else:
            count = 1 if mb_type == 0 else 2
            mb["refs"] = [self.random.randint(0, num_ref_minus1) for _ in range(count)]
        mb["mvds"] = [(self.random.randint(-20, 20), self.random.randint(-12, 12)) for _ in range(count)]
        mb["cbp"] = self.random.randint(0, 47)
        mb["transform_8x8"] = self.random.randint(0, 1)
        mb["qp_delta"] = self.random.choice([0, 0, 1, -2])
        small = mb_type >= 3 and any(mb["sub_types"])
        mb["luma"] = self.luma(mb["transform_8x8"] and not small and mb["cbp"] & 15)
        self.chroma(mb)
        return mb


def clear_empty_blocks(mb):
    """The transcoder's coded_block_pattern rule applied on the CAVLC side."""
    if mb["type"] not in ("inter", "i_nxn") or not mb["cbp"] & 15:
        return
    small = mb["type"] == "inter" and mb.get("mb_type", 0) >= 3 and any(mb["sub_types"])
    if not mb.get("transform_8x8") or small:
        return
    cbp = mb["cbp"]
    for block8 in range(4):
        if cbp >> block8 & 1 and not any(mb["luma"][block8]):
            cbp &= ~(1 << block8)
    if cbp & 15 == 0 and cbp >> 4 == 0 and mb.get("qp_delta"):
        cbp |= 16
        mb["chroma_dc"] = [[0] * 4, [0] * 4]
    if cbp & 15 == 0 and mb["type"] == "inter":
        mb["transform_8x8"] = 0
    mb["cbp"] = cbp


def random_stream(seed, width, height, slices=1, frames=6, clear_empty=False,
                  deblocking_idc=0):
    """Byte stream of an IDR picture and P pictures of random macroblocks."""
    generator = Generator(seed)
    sps, sps_fields = write_sps(width_mbs=width, height_mbs=height, poc_type=2,
                                max_num_ref_frames=3)
    pps, pps_fields = write_pps(transform_8x8_mode_flag=1, pic_init_qp=28)
    nals = [sps, pps]
    size = width * height
    for frame in range(frames):
        idr = frame == 0
        num_ref_minus1 = min(frame, 3) - 1
        cuts = {generator.random.randint(1, size - 1) for _ in range(slices - 1)} if size > 1 else set()
        bounds = sorted({0, size} | cuts)
        for first, end in zip(bounds, bounds[1:]):
            writer = SliceWriter(sps_fields, pps_fields, 2 if idr else 0, first_mb=first, idr=idr,
                                 frame_num=frame % 16,
                                 num_ref_idx_active_minus1=None if idr else num_ref_minus1,
                                 disable_deblocking_filter_idc=deblocking_idc)
            for _ in range(first, end):
                draw = generator.random.random()
                if idr or draw < 0.3:
                    mb = generator.intra()
                elif draw < 0.5:
                    mb = {"type": "skip"}
                else:
                    mb = generator.inter(num_ref_minus1)
                if clear_empty:
                    clear_empty_blocks(mb)
                writer.macroblock(mb)
            nals.append(writer.finish())
    return access_units_to_stream(nals)
