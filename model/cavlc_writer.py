"""CAVLC stream writer for test streams: parameter sets, slice headers, macroblocks.

It writes what it is told, with nC and the skip runs worked out here, so a
test can build exactly the macroblocks it needs. Choosing legal content
(intra modes that have their neighbours, reference indices that exist) is
the caller's job.
"""

from . import tables
from .bits import BitWriter

# luma4x4BlkIdx to 4x4 block column and row
BLOCK_X = [0, 1, 0, 1, 2, 3, 2, 3, 0, 1, 0, 1, 2, 3, 2, 3]
BLOCK_Y = [0, 0, 1, 1, 0, 0, 1, 1, 2, 2, 3, 3, 2, 2, 3, 3]


def nal_header(writer, nal_ref_idc, nal_unit_type):
    writer.u(1, 0)
    writer.u(2, nal_ref_idc)
    writer.u(5, nal_unit_type)


def write_sps(sps_id=0, width_mbs=4, height_mbs=3, profile_idc=100,
              level_idc=30, chroma_format_idc=1, bit_depth=8,
              log2_max_frame_num=4, poc_type=0, log2_max_poc_lsb=6,
              max_num_ref_frames=4, frame_mbs_only=1, scaling_lists=None):
    """SPS RBSP and the fields the slice writer needs.

    `scaling_lists` maps a list index (0..7) to a list of delta_scale values.
    """
    writer = BitWriter()
    nal_header(writer, 3, 7)
    writer.u(8, profile_idc)
    writer.u(8, 0)
    writer.u(8, level_idc)
    writer.ue(sps_id)
    if profile_idc in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135):
        writer.ue(chroma_format_idc)
        if chroma_format_idc == 3:
            writer.u(1, 0)
        writer.ue(bit_depth - 8)
        writer.ue(bit_depth - 8)
        writer.u(1, 0)
        writer.u(1, 1 if scaling_lists else 0)
        if scaling_lists:
            for index in range(8):
                deltas = scaling_lists.get(index)
                writer.u(1, 1 if deltas is not None else 0)
                for delta in deltas or []:
                    writer.se(delta)
    writer.ue(log2_max_frame_num - 4)
    writer.ue(poc_type)
    if poc_type == 0:
        writer.ue(log2_max_poc_lsb - 4)
    writer.ue(max_num_ref_frames)
    writer.u(1, 0)
    writer.ue(width_mbs - 1)
    writer.ue(height_mbs - 1)
    writer.u(1, frame_mbs_only)
    if not frame_mbs_only:
        writer.u(1, 0)
    writer.u(1, 1)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.trailing_bits()
    fields = {"sps_id": sps_id, "width_mbs": width_mbs, "height_mbs": height_mbs,
              "log2_max_frame_num": log2_max_frame_num, "poc_type": poc_type,
              "log2_max_poc_lsb": log2_max_poc_lsb}
    return writer.to_bytes(), fields


def write_pps(pps_id=0, sps_id=0, entropy_coding_mode_flag=0,
              num_ref_idx_default_minus1=0, weighted_pred_flag=0, pic_init_qp=26,
              deblocking_filter_control_present_flag=1,
              constrained_intra_pred_flag=0, redundant_pic_cnt_present_flag=0,
              transform_8x8_mode_flag=1, num_slice_groups_minus1=0):
    """PPS RBSP and the fields the slice writer needs."""
    writer = BitWriter()
    nal_header(writer, 3, 8)
    writer.ue(pps_id)
    writer.ue(sps_id)
    writer.u(1, entropy_coding_mode_flag)
    writer.u(1, 0)
    writer.ue(num_slice_groups_minus1)
    if num_slice_groups_minus1:
        writer.ue(0)
        for _ in range(num_slice_groups_minus1 + 1):
            writer.ue(0)
    writer.ue(num_ref_idx_default_minus1)
    writer.ue(0)
    writer.u(1, weighted_pred_flag)
    writer.u(2, 0)
    writer.se(pic_init_qp - 26)
    writer.se(0)
    writer.se(0)
    writer.u(1, deblocking_filter_control_present_flag)
    writer.u(1, constrained_intra_pred_flag)
    writer.u(1, redundant_pic_cnt_present_flag)
    writer.u(1, transform_8x8_mode_flag)
    writer.u(1, 0)
    writer.se(0)
    writer.trailing_bits()
    fields = {"pps_id": pps_id, "num_ref_idx_default_minus1": num_ref_idx_default_minus1,
              "weighted_pred_flag": weighted_pred_flag, "pic_init_qp": pic_init_qp,
              "deblocking_filter_control_present_flag": deblocking_filter_control_present_flag,
              "redundant_pic_cnt_present_flag": redundant_pic_cnt_present_flag,
              "transform_8x8_mode_flag": transform_8x8_mode_flag}
    return writer.to_bytes(), fields


def _level_code_bits(writer, level_code, suffix_length):
    """level_prefix and level_suffix for one levelCode."""
    if suffix_length == 0 and level_code < 14:
        prefix, suffix_size, suffix = level_code, 0, 0
    elif suffix_length == 0 and level_code < 30:
        prefix, suffix_size, suffix = 14, 4, level_code - 14
    elif suffix_length > 0 and level_code < (15 << suffix_length):
        prefix = level_code >> suffix_length
        suffix_size = suffix_length
        suffix = level_code & ((1 << suffix_length) - 1)
    else:
        remainder = level_code - (15 << suffix_length) - (15 if suffix_length == 0 else 0)
        if remainder < 4096:
            prefix, suffix_size, suffix = 15, 12, remainder
        else:
            prefix = 16
            while remainder - ((1 << (prefix - 3)) - 4096) >= (1 << (prefix - 3)):
                prefix += 1
            suffix_size = prefix - 3
            suffix = remainder - ((1 << (prefix - 3)) - 4096)
    writer.u(prefix, 0)
    writer.bit(1)
    if suffix_size:
        writer.u(suffix_size, suffix)


def residual_block(writer, levels, nc, max_num_coeff):
    """residual_block_cavlc() for `levels` (max_num_coeff values in scan order).

    Returns TotalCoeff.
    """
    positions = [index for index, level in enumerate(levels) if level]
    total = len(positions)
    trailing_ones = 0
    for position in reversed(positions):
        if abs(levels[position]) != 1 or trailing_ones == 3:
            break
        trailing_ones += 1
    length, code = tables.coeff_token_code(nc, total, trailing_ones)
    writer.u(length, code)
    if total == 0:
        return 0

    # levels, highest frequency first
    ordered = [levels[position] for position in reversed(positions)]
    for level in ordered[:trailing_ones]:
        writer.bit(1 if level < 0 else 0)
    suffix_length = 1 if total > 10 and trailing_ones < 3 else 0
    for index in range(trailing_ones, total):
        level = ordered[index]
        level_code = 2 * level - 2 if level > 0 else -2 * level - 1
        if index == trailing_ones and trailing_ones < 3:
            level_code -= 2
        _level_code_bits(writer, level_code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    # total_zeros and run_before
    total_zeros = positions[-1] + 1 - total
    if total < max_num_coeff:
        length, code = tables.total_zeros_code(total, total_zeros, max_num_coeff == 4)
        writer.u(length, code)
    zeros_left = total_zeros
    descending = list(reversed(positions))
    for index in range(total - 1):
        if zeros_left == 0:
            break
        run = descending[index] - descending[index + 1] - 1
        length, code = tables.run_before_code(zeros_left, run)
        writer.u(length, code)
        zeros_left -= run
    return total


class _Record:
    def __init__(self, kind):
        self.kind = kind
        self.total_luma = [[0] * 4 for _ in range(4)]
        self.total_chroma = [[[0] * 2 for _ in range(2)] for _ in range(2)]


class SliceWriter:
    """Writes one I or P slice.

    Macroblock descriptions are dicts with a "type" of "skip", "i_pcm",
    "i_16x16", "i_nxn" or "inter"; see macroblock() for their fields.
    """

    def __init__(self, sps, pps, slice_type, first_mb=0, idr=False,
                 nal_ref_idc=2, frame_num=0, idr_pic_id=0, poc_lsb=0,
                 num_ref_idx_active_minus1=None, slice_qp_delta=0,
                 disable_deblocking_filter_idc=0):
        self.sps = sps
        self.pps = pps
        self.p_slice = slice_type == 0
        self.current = first_mb
        self.first = first_mb
        self.width = sps["width_mbs"]
        self.records = {}
        self.pending_skips = 0
        self.num_ref_minus1 = pps["num_ref_idx_default_minus1"]

        writer = BitWriter()
        self.writer = writer
        nal_header(writer, nal_ref_idc, 5 if idr else 1)
        writer.ue(first_mb)
        writer.ue(slice_type)
        writer.ue(pps["pps_id"])
        writer.u(sps["log2_max_frame_num"], frame_num)
        if idr:
            writer.ue(idr_pic_id)
        if sps["poc_type"] == 0:
            writer.u(sps["log2_max_poc_lsb"], poc_lsb)
        if pps["redundant_pic_cnt_present_flag"]:
            writer.ue(0)
        if self.p_slice:
            override = num_ref_idx_active_minus1 is not None
            writer.u(1, 1 if override else 0)
            if override:
                writer.ue(num_ref_idx_active_minus1)
                self.num_ref_minus1 = num_ref_idx_active_minus1
            writer.u(1, 0)
            if pps["weighted_pred_flag"]:
                writer.ue(5)
                writer.ue(5)
                for _ in range(self.num_ref_minus1 + 1):
                    writer.u(1, 0)
                    writer.u(1, 0)
        if nal_ref_idc:
            if idr:
                writer.u(1, 0)
                writer.u(1, 0)
            else:
                writer.u(1, 0)
        writer.se(slice_qp_delta)
        if pps["deblocking_filter_control_present_flag"]:
            writer.ue(disable_deblocking_filter_idc)
            if disable_deblocking_filter_idc != 1:
                writer.se(0)
                writer.se(0)

    # neighbours for nC

    def _neighbour(self, record, x, y, direction, size):
        if direction == 0:
            if x > 0:
                return record, x - 1, y
            if self.current % self.width == 0:
                return None
            other = self.records.get(self.current - 1)
            return (other, size - 1, y) if other else None
        if y > 0:
            return record, x, y - 1
        other = self.records.get(self.current - self.width)
        if other is None or self.current - self.width < self.first:
            return None
        return other, x, size - 1

    def _nc(self, record, x, y, component=None):
        size = 4 if component is None else 2
        counts = []
        for direction in range(2):
            neighbour = self._neighbour(record, x, y, direction, size)
            if neighbour is None:
                continue
            other, column, row = neighbour
            if other.kind == "skip":
                counts.append(0)
            elif other.kind == "i_pcm":
                counts.append(16)
            elif component is None:
                counts.append(other.total_luma[row][column])
            else:
                counts.append(other.total_chroma[component][row][column])
        if len(counts) == 2:
            return (counts[0] + counts[1] + 1) >> 1
        return counts[0] if counts else 0

    # macroblocks

    def macroblock(self, mb):
        """Write one macroblock.

        Fields by type (levels are lists in the block's scan order):
        i_pcm: samples (384 values). i_16x16: prediction 0..3, chroma_pred,
        qp_delta, cbp_luma 0 or 15, cbp_chroma, dc (16), ac (16 lists of 15).
        i_nxn: transform_8x8, modes [(flag, rem)], chroma_pred, cbp, qp_delta,
        luma (16 lists of 16, or 4 lists of 64 in 8x8 scan order).
        inter: mb_type 0..4, sub_types, refs, mvds [(x, y)], cbp,
        transform_8x8, qp_delta, luma. Chroma for all coded types:
        chroma_dc (2 lists of 4), chroma_ac (2 x 4 lists of 15).
        """
        writer = self.writer
        kind = mb["type"]
        if kind == "skip":
            if not self.p_slice:
                raise ValueError("skip in an I slice")
            self.records[self.current] = _Record("skip")
            self.current += 1
            self.pending_skips += 1
            return

        if self.p_slice:
            writer.ue(self.pending_skips)
            self.pending_skips = 0
        record = _Record(kind)
        self.records[self.current] = record
        intra_offset = 5 if self.p_slice else 0

        if kind == "i_pcm":
            writer.ue(intra_offset + 25)
            writer.align(0)
            for sample in mb["samples"]:
                writer.u(8, sample)
        elif kind == "i_16x16":
            cbp_luma = mb.get("cbp_luma", 0)
            cbp_chroma = mb.get("cbp_chroma", 0)
            mb_type = 1 + mb.get("prediction", 2) + 4 * cbp_chroma + (12 if cbp_luma else 0)
            writer.ue(intra_offset + mb_type)
            writer.ue(mb.get("chroma_pred", 0))
            writer.se(mb.get("qp_delta", 0))
            residual_block(writer, mb.get("dc", [0] * 16), self._nc(record, 0, 0), 16)
            if cbp_luma:
                for block in range(16):
                    x, y = BLOCK_X[block], BLOCK_Y[block]
                    record.total_luma[y][x] = residual_block(
                        writer, mb["ac"][block], self._nc(record, x, y), 15)
            self._chroma(record, mb, cbp_chroma)
        elif kind == "i_nxn":
            writer.ue(intra_offset)
            transform_8x8 = mb.get("transform_8x8", 0)
            if self.pps["transform_8x8_mode_flag"]:
                writer.u(1, transform_8x8)
            for flag, remainder in mb.get("modes", [(1, 0)] * (4 if transform_8x8 else 16)):
                writer.u(1, flag)
                if not flag:
                    writer.u(3, remainder)
            writer.ue(mb.get("chroma_pred", 0))
            cbp = mb.get("cbp", 0)
            writer.ue(tables.CBP_INTRA.index(cbp))
            self._coded_residual(record, mb, cbp, transform_8x8)
        else:
            self._inter(record, mb)
        self.current += 1

    def _inter(self, record, mb):
        writer = self.writer
        mb_type = mb.get("mb_type", 0)
        writer.ue(mb_type)
        num_ref_minus1 = self.num_ref_minus1
        small = False
        if mb_type >= 3:
            sub_types = mb.get("sub_types", [0, 0, 0, 0])
            for sub_type in sub_types:
                writer.ue(sub_type)
            small = any(sub_types)
            if mb_type == 3 and num_ref_minus1 > 0:
                for reference in mb.get("refs", [0] * 4):
                    writer.te(num_ref_minus1, reference)
            count = sum({0: 1, 1: 2, 2: 2, 3: 4}[sub_type] for sub_type in sub_types)
        else:
            count = 1 if mb_type == 0 else 2
            if num_ref_minus1 > 0:
                for reference in mb.get("refs", [0] * count):
                    writer.te(num_ref_minus1, reference)
        for x_value, y_value in mb.get("mvds", [(0, 0)] * count):
            writer.se(x_value)
            writer.se(y_value)
        cbp = mb.get("cbp", 0)
        writer.ue(tables.CBP_INTER.index(cbp))
        transform_8x8 = 0
        if cbp & 15 and self.pps["transform_8x8_mode_flag"] and not small:
            transform_8x8 = mb.get("transform_8x8", 0)
            writer.u(1, transform_8x8)
        self._coded_residual(record, mb, cbp, transform_8x8)

    def _coded_residual(self, record, mb, cbp, transform_8x8):
        writer = self.writer
        luma = cbp & 15
        chroma = cbp >> 4
        if luma or chroma:
            writer.se(mb.get("qp_delta", 0))
        blocks = mb.get("luma")
        for block8 in range(4):
            if not luma >> block8 & 1:
                continue
            for index in range(4):
                block = block8 * 4 + index
                x, y = BLOCK_X[block], BLOCK_Y[block]
                if transform_8x8:
                    levels = blocks[block8][index::4]
                else:
                    levels = blocks[block]
                record.total_luma[y][x] = residual_block(
                    writer, levels, self._nc(record, x, y), 16)
        self._chroma(record, mb, chroma)

    def _chroma(self, record, mb, chroma):
        writer = self.writer
        if chroma == 0:
            return
        for component in range(2):
            residual_block(writer, mb.get("chroma_dc", [[0] * 4] * 2)[component], -1, 4)
        if chroma != 2:
            return
        ac = mb.get("chroma_ac", [[[0] * 15] * 4] * 2)
        for component in range(2):
            for block in range(4):
                x, y = block & 1, block >> 1
                record.total_chroma[component][y][x] = residual_block(
                    writer, ac[component][block], self._nc(record, x, y, component), 15)

    def finish(self):
        """The slice RBSP."""
        if self.p_slice and self.pending_skips:
            self.writer.ue(self.pending_skips)
        self.writer.trailing_bits()
        return self.writer.to_bytes()


def access_units_to_stream(rbsps):
    """Annex B byte stream of RBSPs (emulation prevention added)."""
    from .bits import add_emulation_prevention
    return b"".join(b"\x00\x00\x00\x01" + add_emulation_prevention(rbsp) for rbsp in rbsps)
