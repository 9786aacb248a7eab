"""CAVLC syntax writer for streams that an encoder will not produce."""

from collections import Counter
from dataclasses import dataclass, field

import model_link
import nal

# Slice types (ITU-T H.264, Table 7-6)
P_SLICE = 0
B_SLICE = 1
I_SLICE = 2

# Macroblock kinds
INTER = "inter"
INTRA_NXN = "I_NxN"
INTRA_16X16 = "I_16x16"
INTRA_PCM = "I_PCM"

# Luma 4x4 block index to (x, y) in 4x4 units inside the macroblock
BLOCK_XY = [(2 * (b // 4 % 2) + b % 2, 2 * (b // 8) + b // 2 % 2) for b in range(16)]


@dataclass
class Sps:
    width_mbs: int
    height_mbs: int
    sps_id: int = 0
    profile_idc: int = 100
    level_idc: int = 30
    chroma_format_idc: int = 1
    bit_depth_luma_minus8: int = 0
    bit_depth_chroma_minus8: int = 0
    transform_bypass: int = 0
    log2_max_frame_num_minus4: int = 0
    log2_max_poc_lsb_minus4: int = 2
    max_num_ref_frames: int = 4
    frame_mbs_only: int = 1
    direct_8x8_inference: int = 1


@dataclass
class Pps:
    pps_id: int = 0
    sps_id: int = 0
    entropy_coding_mode: int = 0
    # run lengths of slice groups in map type 0; empty for one slice group
    slice_group_runs: tuple = ()
    num_ref_idx_default: int = 1
    weighted_pred: int = 0
    pic_init_qp: int = 26
    chroma_qp_index_offset: int = 0
    deblocking_control: int = 1
    constrained_intra_pred: int = 0
    transform_8x8_mode: int = 1
    second_chroma_qp_index_offset: int = 0
    extension: bool = True


@dataclass
class SliceHeader:
    slice_type: int
    first_mb: int = 0
    pps_id: int = 0
    frame_num: int = 0
    idr: bool = False
    idr_pic_id: int = 0
    poc_lsb: int = 0
    ref_idc: int = 3
    num_ref_idx_active: int = 0
    # (modification_of_pic_nums_idc, value) pairs for list 0
    modifications: list = field(default_factory=list)
    # list of (luma (weight, offset) or None, chroma [(w, o), (w, o)] or None)
    weights: list = None
    luma_log2_denom: int = 5
    chroma_log2_denom: int = 4
    # (operation, *arguments) memory management operations, None for sliding window
    mmco: list = None
    long_term_reference: int = 0
    qp_delta: int = 0
    deblocking: tuple = (0, 0, 0)
    # slice_type 5..9, stating that every slice of the picture has this type
    uniform_type: bool = True
    # a header field written with 32 leading zeros, which no decoder reads
    long_code: str = None


def sps_rbsp(sps):
    bits = model_link.BitWriter()
    bits.u(8, sps.profile_idc)
    bits.u(8, 0)
    bits.u(8, sps.level_idc)
    bits.ue(sps.sps_id)
    if sps.profile_idc in (100, 110, 122, 244, 44, 83, 86, 118, 128):
        bits.ue(sps.chroma_format_idc)
        bits.ue(sps.bit_depth_luma_minus8)
        bits.ue(sps.bit_depth_chroma_minus8)
        bits.u(1, sps.transform_bypass)
        bits.u(1, 0)
    bits.ue(sps.log2_max_frame_num_minus4)
    bits.ue(0)
    bits.ue(sps.log2_max_poc_lsb_minus4)
    bits.ue(sps.max_num_ref_frames)
    bits.u(1, 0)
    bits.ue(sps.width_mbs - 1)
    bits.ue(sps.height_mbs // (2 - sps.frame_mbs_only) - 1)
    bits.u(1, sps.frame_mbs_only)
    if not sps.frame_mbs_only:
        bits.u(1, 0)
    bits.u(1, sps.direct_8x8_inference)
    bits.u(1, 0)
    bits.u(1, 0)
    bits.trailing_bits()
    return bits.to_bytes()


def pps_rbsp(pps):
    bits = model_link.BitWriter()
    bits.ue(pps.pps_id)
    bits.ue(pps.sps_id)
    bits.u(1, pps.entropy_coding_mode)
    bits.u(1, 0)
    if pps.slice_group_runs:
        bits.ue(len(pps.slice_group_runs) - 1)
        bits.ue(0)
        for run in pps.slice_group_runs:
            bits.ue(run - 1)
    else:
        bits.ue(0)
    bits.ue(pps.num_ref_idx_default - 1)
    bits.ue(0)
    bits.u(1, pps.weighted_pred)
    bits.u(2, 0)
    bits.se(pps.pic_init_qp - 26)
    bits.se(0)
    bits.se(pps.chroma_qp_index_offset)
    bits.u(1, pps.deblocking_control)
    bits.u(1, pps.constrained_intra_pred)
    bits.u(1, 0)
    if pps.extension:
        bits.u(1, pps.transform_8x8_mode)
        bits.u(1, 0)
        bits.se(pps.second_chroma_qp_index_offset)
    bits.trailing_bits()
    return bits.to_bytes()


def sps_unit(sps):
    return nal.unit(nal.SPS, sps_rbsp(sps))


def pps_unit(pps):
    return nal.unit(nal.PPS, pps_rbsp(pps))


def sei_unit(payload):
    """user_data_unregistered SEI carrying the given bytes after a UUID."""
    body = bytes(range(0x40, 0x50)) + payload
    rbsp = bytearray([5])
    size = len(body)
    while size >= 255:
        rbsp.append(255)
        size -= 255
    rbsp.append(size)
    rbsp += body + b"\x80"
    return nal.unit(nal.SEI, bytes(rbsp), ref_idc=0)


class Picture:
    """Neighbour state of one picture while its slices are written."""

    def __init__(self, sps):
        self.width = sps.width_mbs
        self.height = sps.height_mbs
        self.slice_of = [-1] * (self.width * self.height)
        self.luma_total = [[0] * (4 * self.width) for _ in range(4 * self.height)]
        self.chroma_total = [[[0] * (2 * self.width) for _ in range(2 * self.height)]
                             for _ in range(2)]
        self.intra_mode = [[2] * (4 * self.width) for _ in range(4 * self.height)]
        self.slices = 0

    def available(self, address, current):
        inside = 0 <= address < len(self.slice_of)
        return inside and self.slice_of[address] == self.slice_of[current]


class SliceWriter:
    """Writes one slice: header, macroblocks, trailing bits.

    Macroblocks are given as dictionaries (see macroblock()). The writer
    keeps the total_coeff and intra mode grids so that nC and the predicted
    intra modes follow the neighbours exactly.
    """

    def __init__(self, sps, pps, picture, header):
        self.sps = sps
        self.pps = pps
        self.picture = picture
        self.header = header
        self.bits = model_link.BitWriter()
        self.address = header.first_mb
        self.pending_skips = 0
        self.qp = pps.pic_init_qp + header.qp_delta
        self.slice_index = picture.slices
        picture.slices += 1
        self.num_ref = header.num_ref_idx_active or pps.num_ref_idx_default
        # bit offsets where each macroblock starts, for cutting test slices
        self.mb_starts = []
        self.stats = Counter()
        self._write_header()

    # slice header
    def _code(self, name, value, signed=False):
        if name == self.header.long_code:
            self.bits.u(32, 0)
            self.bits.u(33, 1 << 32)
        elif signed:
            self.bits.se(value)
        else:
            self.bits.ue(value)

    def _write_header(self):
        bits = self.bits
        header = self.header
        sps = self.sps
        bits.ue(header.first_mb)
        bits.ue(header.slice_type + 5 if header.uniform_type else header.slice_type)
        bits.ue(header.pps_id)
        bits.u(sps.log2_max_frame_num_minus4 + 4, header.frame_num)
        if not sps.frame_mbs_only:
            bits.u(1, 0)
        if header.idr:
            self._code("idr_pic_id", header.idr_pic_id)
        bits.u(sps.log2_max_poc_lsb_minus4 + 4, header.poc_lsb)

        if header.slice_type == P_SLICE:
            bits.u(1, 1 if header.num_ref_idx_active else 0)
            if header.num_ref_idx_active:
                bits.ue(header.num_ref_idx_active - 1)
            self._write_modifications()
        if self.pps.weighted_pred and header.slice_type == P_SLICE:
            self._write_weights()

        if header.ref_idc:
            if header.idr:
                bits.u(1, 0)
                bits.u(1, header.long_term_reference)
            elif header.mmco is None:
                bits.u(1, 0)
            else:
                bits.u(1, 1)
                for operation in header.mmco:
                    bits.ue(operation[0])
                    for argument in operation[1:]:
                        bits.ue(argument)
                bits.ue(0)

        qp_start = len(bits)
        self._code("slice_qp_delta", header.qp_delta, signed=True)
        self.qp_span = (qp_start, len(bits))
        if self.pps.deblocking_control:
            idc, alpha, beta = header.deblocking
            bits.ue(idc)
            if idc != 1:
                self._code("slice_alpha_c0_offset_div2", alpha, signed=True)
                self._code("slice_beta_offset_div2", beta, signed=True)
        self.header_bits = len(bits)

    def _write_modifications(self):
        bits = self.bits
        if not self.header.modifications:
            bits.u(1, 0)
            return
        bits.u(1, 1)
        for idc, value in self.header.modifications:
            bits.ue(idc)
            self._code("abs_diff_pic_num_minus1", value)
        bits.ue(3)

    def _write_weights(self):
        bits = self.bits
        header = self.header
        bits.ue(header.luma_log2_denom)
        bits.ue(header.chroma_log2_denom)
        for luma, chroma in header.weights:
            bits.u(1, luma is not None)
            if luma is not None:
                bits.se(luma[0])
                bits.se(luma[1])
            bits.u(1, chroma is not None)
            if chroma is not None:
                for weight, offset in chroma:
                    bits.se(weight)
                    bits.se(offset)

    # neighbour helpers
    def _mb_xy(self):
        return self.address % self.picture.width, self.address // self.picture.width

    def _mb_available(self, dx, dy):
        x, y = self._mb_xy()
        x += dx
        y += dy
        if x < 0 or y < 0 or x >= self.picture.width:
            return False
        return self.picture.available(y * self.picture.width + x, self.address)

    def available_sides(self):
        """(left, top, top_left) macroblock availability."""
        return (self._mb_available(-1, 0), self._mb_available(0, -1),
                self._mb_available(-1, -1))

    def _nc(self, grid, x, y, per_mb):
        """nC from the grid of total_coeff, block (x, y) in picture units."""
        mb_x, mb_y = self._mb_xy()
        local_x = x - per_mb * mb_x
        local_y = y - per_mb * mb_y
        have_left = local_x > 0 or self._mb_available(-1, 0)
        have_top = local_y > 0 or self._mb_available(0, -1)
        left = grid[y][x - 1] if have_left else None
        top = grid[y - 1][x] if have_top else None
        if left is not None and top is not None:
            return (left + top + 1) >> 1
        if left is not None:
            return left
        if top is not None:
            return top
        return 0

    def luma_nc(self, block):
        mb_x, mb_y = self._mb_xy()
        x, y = BLOCK_XY[block]
        return self._nc(self.picture.luma_total, 4 * mb_x + x, 4 * mb_y + y, 4)

    def chroma_nc(self, component, block):
        mb_x, mb_y = self._mb_xy()
        return self._nc(self.picture.chroma_total[component],
                        2 * mb_x + block % 2, 2 * mb_y + block // 2, 2)

    def predicted_mode(self, x, y):
        """Predicted Intra4x4/8x8 mode for the block whose top-left 4x4 unit
        is (x, y) inside the macroblock."""
        mb_x, mb_y = self._mb_xy()
        have_left = x > 0 or self._mb_available(-1, 0)
        have_top = y > 0 or self._mb_available(0, -1)
        if not (have_left and have_top):
            return 2
        grid = self.picture.intra_mode
        left = grid[4 * mb_y + y][4 * mb_x + x - 1]
        top = grid[4 * mb_y + y - 1][4 * mb_x + x]
        return min(left, top)

    def sample_sides(self, x, y):
        """(left, top, top_left) sample availability of a 4x4 or 8x8 intra
        block whose top-left 4x4 unit is (x, y)."""
        left = x > 0 or self._mb_available(-1, 0)
        top = y > 0 or self._mb_available(0, -1)
        if x > 0 and y > 0:
            top_left = True
        elif x > 0:
            top_left = self._mb_available(0, -1)
        elif y > 0:
            top_left = self._mb_available(-1, 0)
        else:
            top_left = self._mb_available(-1, -1)
        return left, top, top_left

    # macroblock layer
    def skip(self, count=1):
        if self.header.slice_type == I_SLICE:
            raise ValueError("skip in an I slice")
        for _ in range(count):
            self._begin_mb()
            self._store([0] * 16, [[0] * 4, [0] * 4], None)
            self.stats["P_Skip"] += 1
            self.pending_skips += 1
            self.address += 1

    def _begin_mb(self):
        self.picture.slice_of[self.address] = self.slice_index

    def _store(self, luma_totals, chroma_totals, modes):
        picture = self.picture
        mb_x, mb_y = self._mb_xy()
        for block in range(16):
            x, y = BLOCK_XY[block]
            picture.luma_total[4 * mb_y + y][4 * mb_x + x] = luma_totals[block]
            mode = modes[block] if modes else 2
            picture.intra_mode[4 * mb_y + y][4 * mb_x + x] = mode
        for component in range(2):
            for block in range(4):
                picture.chroma_total[component][2 * mb_y + block // 2][2 * mb_x + block % 2] = \
                    chroma_totals[component][block]

    def macroblock(self, mb):
        """Write one coded macroblock.

        mb keys: kind (INTER, INTRA_NXN, INTRA_16X16, INTRA_PCM). INTER:
        shape ('16x16', '16x8', '8x16', '8x8', '8x8ref0'), refs, mvds,
        sub_types. INTRA_NXN: transform_8x8, modes (16 or 4 values).
        INTRA_16X16: mode. Intra: chroma_mode. Coded: cbp (luma, chroma),
        transform_8x8 (inter), qp_delta, luma (16 lists of 16 levels in
        4x4 scan order, or 4 lists of 64 in 8x8 scan order, or for
        INTRA_16X16 16 AC lists of 15 and luma_dc, a list of 16), chroma_dc
        (2 lists of 4), chroma_ac (2 x 4 lists of 15). PCM: samples (384
        bytes).
        bad_mb_type writes that mb_type number instead, and bad_cbp that
        coded_block_pattern code number after an I_NxN prediction; the
        macroblock ends there.
        """
        bits = self.bits
        self._begin_mb()
        self.mb_starts.append(len(bits))
        if self.header.slice_type != I_SLICE:
            bits.ue(self.pending_skips)
            self.pending_skips = 0
        kind = mb["kind"]
        intra_offset = 5 if self.header.slice_type == P_SLICE else 0

        if "bad_mb_type" in mb:
            self.stats["invalid mb_type"] += 1
            bits.ue(mb["bad_mb_type"])
            self.address += 1
            return

        self._count(mb)
        if kind == INTRA_PCM:
            bits.ue(intra_offset + 25)
            bits.align(0)
            for sample in mb["samples"]:
                bits.u(8, sample)
            self._store([16] * 16, [[16] * 4, [16] * 4], None)
            self.address += 1
            return

        luma_cbp, chroma_cbp = mb.get("cbp", (0, 0))
        if kind == INTRA_16X16:
            ac_coded = 1 if luma_cbp else 0
            bits.ue(intra_offset + 1 + mb["mode"] + 4 * chroma_cbp + 12 * ac_coded)
            bits.ue(mb["chroma_mode"])
            modes = None
        elif kind == INTRA_NXN:
            bits.ue(intra_offset)
            if self.pps.transform_8x8_mode:
                bits.u(1, mb["transform_8x8"])
            modes = self._write_intra_modes(mb)
            bits.ue(mb["chroma_mode"])
            if "bad_cbp" in mb:
                self.stats["invalid coded_block_pattern"] += 1
                bits.ue(mb["bad_cbp"])
                self.address += 1
                return
            bits.ue(model_link.cbp_code_num(luma_cbp | chroma_cbp << 4, intra=True))
        else:
            self._write_inter_prediction(mb)
            modes = None
            bits.ue(model_link.cbp_code_num(luma_cbp | chroma_cbp << 4, intra=False))
            if (luma_cbp and self.pps.transform_8x8_mode
                    and self._no_sub_partitions(mb)):
                bits.u(1, mb["transform_8x8"])

        luma_totals = [0] * 16
        chroma_totals = [[0] * 4, [0] * 4]
        if luma_cbp or chroma_cbp or kind == INTRA_16X16:
            bits.se(mb["qp_delta"])
            self.qp = (self.qp + mb["qp_delta"] + 52) % 52
            self._write_residual(mb, luma_totals, chroma_totals)
        self._store(luma_totals, chroma_totals, modes)
        self.address += 1

    def _count(self, mb):
        kind = mb["kind"]
        if kind == INTER:
            self.stats["P_" + mb["shape"]] += 1
        else:
            self.stats[kind] += 1
        if mb.get("transform_8x8"):
            self.stats["8x8 transform"] += 1
            luma_cbp = mb["cbp"][0]
            for block8 in range(4):
                if luma_cbp & (1 << block8) and not any(mb["luma"][block8]):
                    self.stats["coded 8x8 without coefficients"] += 1

    def _no_sub_partitions(self, mb):
        if mb["shape"] in ("8x8", "8x8ref0"):
            return all(sub == 0 for sub in mb["sub_types"])
        return True

    def _write_intra_modes(self, mb):
        bits = self.bits
        modes = [2] * 16
        if mb["transform_8x8"]:
            for block8 in range(4):
                x, y = BLOCK_XY[4 * block8]
                wanted = mb["modes"][block8]
                self._write_mode(wanted, self.predicted_mode(x, y))
                for sub in range(4):
                    modes[4 * block8 + sub] = wanted
                    self._set_mode(4 * block8 + sub, wanted)
        else:
            for block in range(16):
                x, y = BLOCK_XY[block]
                wanted = mb["modes"][block]
                self._write_mode(wanted, self.predicted_mode(x, y))
                modes[block] = wanted
                self._set_mode(block, wanted)
        return modes

    def _set_mode(self, block, mode):
        mb_x, mb_y = self._mb_xy()
        x, y = BLOCK_XY[block]
        self.picture.intra_mode[4 * mb_y + y][4 * mb_x + x] = mode

    def _write_mode(self, wanted, predicted):
        if wanted == predicted:
            self.bits.u(1, 1)
        else:
            self.bits.u(1, 0)
            self.bits.u(3, wanted if wanted < predicted else wanted - 1)

    def _write_ref(self, value):
        self.bits.te(self.num_ref - 1, value)

    def _write_inter_prediction(self, mb):
        bits = self.bits
        shape = mb["shape"]
        number = {"16x16": 0, "16x8": 1, "8x16": 2, "8x8": 3, "8x8ref0": 4}[shape]
        bits.ue(number)
        if shape in ("8x8", "8x8ref0"):
            for sub in mb["sub_types"]:
                bits.ue(sub)
            if self.num_ref > 1 and shape == "8x8":
                for ref in mb["refs"]:
                    self._write_ref(ref)
            for mvd in mb["mvds"]:
                bits.se(mvd[0])
                bits.se(mvd[1])
            return
        if self.num_ref > 1:
            for ref in mb["refs"]:
                self._write_ref(ref)
        for mvd in mb["mvds"]:
            bits.se(mvd[0])
            bits.se(mvd[1])

    def _write_residual(self, mb, luma_totals, chroma_totals):
        luma_cbp, chroma_cbp = mb.get("cbp", (0, 0))
        kind = mb["kind"]
        if kind == INTRA_16X16:
            self._block(mb["luma_dc"], self.luma_nc(0), 16)
            for block in range(16):
                if luma_cbp:
                    luma_totals[block] = self._block(mb["luma"][block],
                                                     self.luma_nc(block), 15)
                    self._mark_luma(block, luma_totals[block])
        elif mb.get("transform_8x8"):
            for block8 in range(4):
                if not luma_cbp & (1 << block8):
                    continue
                levels = mb["luma"][block8]
                for sub in range(4):
                    block = 4 * block8 + sub
                    part = [levels[4 * k + sub] for k in range(16)]
                    luma_totals[block] = self._block(part, self.luma_nc(block), 16)
                    self._mark_luma(block, luma_totals[block])
        else:
            for block in range(16):
                if luma_cbp & (1 << (block // 4)):
                    luma_totals[block] = self._block(mb["luma"][block],
                                                     self.luma_nc(block), 16)
                    self._mark_luma(block, luma_totals[block])

        if chroma_cbp:
            for component in range(2):
                self._block(mb["chroma_dc"][component], -1, 4)
        if chroma_cbp == 2:
            for component in range(2):
                for block in range(4):
                    total = self._block(mb["chroma_ac"][component][block],
                                        self.chroma_nc(component, block), 15)
                    chroma_totals[component][block] = total
                    mb_x, mb_y = self._mb_xy()
                    self.picture.chroma_total[component][2 * mb_y + block // 2][2 * mb_x + block % 2] = total

    def _mark_luma(self, block, total):
        # later blocks of the same macroblock take their nC from this one
        mb_x, mb_y = self._mb_xy()
        x, y = BLOCK_XY[block]
        self.picture.luma_total[4 * mb_y + y][4 * mb_x + x] = total

    def _block(self, levels, nc, max_coeff):
        return write_residual_block(self.bits, levels, nc, max_coeff, self.stats)

    def finish(self):
        if self.pending_skips:
            self.bits.ue(self.pending_skips)
            self.pending_skips = 0
        self.bits.trailing_bits()
        return self.bits.to_bytes()

    def unit(self):
        kind = nal.IDR if self.header.idr else nal.SLICE
        return nal.unit(kind, self.finish(), self.header.ref_idc)


def write_level(bits, code, suffix_length, stats=None):
    if suffix_length == 0 and code < 14:
        bits.u(code + 1, 1)
        return
    if suffix_length == 0 and code < 30:
        bits.u(15, 1)
        bits.u(4, code - 14)
        return
    if suffix_length > 0 and code < (15 << suffix_length):
        bits.u((code >> suffix_length) + 1, 1)
        bits.u(suffix_length, code & ((1 << suffix_length) - 1))
        return

    # escape: prefix 15 with a 12-bit suffix, then longer prefixes
    rest = code - (30 if suffix_length == 0 else 15 << suffix_length)
    prefix = 15
    while rest >= (1 << (prefix - 2)) - 4096:
        prefix += 1
    if prefix > 15:
        rest -= (1 << (prefix - 3)) - 4096
    bits.u(prefix + 1, 1)
    bits.u(prefix - 3, rest)
    if stats is not None:
        stats[f"level_prefix {prefix}"] += 1


def write_residual_block(bits, levels, nc, max_coeff, stats=None):
    """CAVLC residual_block; returns TotalCoeff."""
    nonzero = [(position, level) for position, level in enumerate(levels) if level]
    total = len(nonzero)
    trailing = 0
    for _, level in reversed(nonzero):
        if abs(level) != 1 or trailing == 3:
            break
        trailing += 1
    length, code = model_link.coeff_token(nc, total, trailing)
    bits.u(length, code)
    if total == 0:
        return 0

    ordered = list(reversed(nonzero))
    for _, level in ordered[:trailing]:
        bits.u(1, 1 if level < 0 else 0)
    suffix_length = 1 if total > 10 and trailing < 3 else 0
    for index in range(trailing, total):
        level = ordered[index][1]
        code = 2 * level - 2 if level > 0 else -2 * level - 1
        if index == trailing and trailing < 3:
            code -= 2
        write_level(bits, code, suffix_length, stats)
        if stats is not None and abs(level) > stats["largest level"]:
            stats["largest level"] = abs(level)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    zeros = ordered[0][0] + 1 - total
    if total < max_coeff:
        length, code = model_link.total_zeros(total, zeros, max_coeff == 4)
        bits.u(length, code)
    for index in range(total - 1):
        if zeros == 0:
            break
        run = ordered[index][0] - ordered[index + 1][0] - 1
        length, code = model_link.run_before(zeros, run)
        bits.u(length, code)
        zeros -= run
    return total
