"""Lane back: binarizer and arithmetic coder.

The binarizer turns each element into bins with their context index,
adding the increments that depend only on the element itself (bin index,
coefficient position, level counts) to the neighbour increment carried in
`aux`. The coder is the standard's encoding engine with PutBit and
outstanding bits. Both write into one bit list, which also takes the RAW
header bits and the I_PCM samples.
"""

from . import elements as el
from . import tables
from .bits import bits_to_bytes

REGULAR = 0
BYPASS = 1
TERMINATE = 2

OFFSET = tables.CTX_OFFSET
END_OF_SLICE_CTX = OFFSET["end_of_slice_flag"]


class ArithmeticEncoder:
    """Encoding engine of the standard with the context states it codes."""

    def __init__(self, bits, trace):
        self.bits = bits
        self.trace = trace
        self.states = [(0, 0)] * tables.CONTEXT_COUNT
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.active = False

    def init_contexts(self, slice_qp, p_slice):
        self.states = [tables.init_state(index, p_slice, slice_qp)
                       for index in range(tables.CONTEXT_COUNT)]

    def init_engine(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.active = True

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx_idx, bin_value):
        self.trace.append((REGULAR, bin_value, ctx_idx))
        state, mps = self.states[ctx_idx]
        lps_range = tables.range_lps(state, self.range)
        self.range -= lps_range
        if bin_value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                mps = 1 - mps
            state = tables.TRANS_IDX_LPS[state]
        else:
            state = tables.TRANS_IDX_MPS[state]
        self.states[ctx_idx] = (state, mps)
        self._renormalize()

    def bypass(self, bin_value):
        self.trace.append((BYPASS, bin_value, 0))
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, bin_value):
        """Terminate bin; a 1 flushes, and the flush's last bit is a 1."""
        self.trace.append((TERMINATE, bin_value, END_OF_SLICE_CTX))
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.range = 2
            self._renormalize()
            self._put_bit((self.low >> 9) & 1)
            self.bits.append((self.low >> 8) & 1)
            self.bits.append(1)
            self.active = False
        else:
            self._renormalize()


class LaneBack:
    """Consumes the element stream and produces each NAL's RBSP bytes."""

    def __init__(self):
        self.bits = []
        self.bins = []
        self.coder = ArithmeticEncoder(self.bits, self.bins)
        self.p_slice = False
        self.bin_count = 0
        self.mb_count = 0
        self.nal_open = False
        self.send = True
        self.channel = 0
        self.ticket = 0
        self.finished = []

    # element dispatch

    def element(self, element):
        kind = element.kind
        value = element.value
        aux = element.aux
        before = len(self.bins)

        if kind == el.NAL_START:
            self.bits.clear()
            self.channel = value & 0x3F
            self.ticket = (value >> 8) & 0xFF
            self.send = bool(value >> 16 & 1)
            self.nal_open = True
        elif kind == el.NAL_END:
            if len(self.bits) % 8:
                raise RuntimeError("NAL does not end on a byte boundary")
            payload = bits_to_bytes(self.bits) if self.send else None
            self.finished.append((self.channel, self.ticket, payload))
            self.nal_open = False
        elif kind == el.RAW:
            count = aux & 0x3F
            self.bits.extend((value >> shift) & 1 for shift in range(count - 1, -1, -1))
        elif kind == el.ALIGN_ONES:
            while len(self.bits) % 8:
                self.bits.append(1)
        elif kind == el.SLICE_START:
            self.p_slice = bool(aux & 1)
            self.coder.init_contexts(value & 0x3F, self.p_slice)
            self.coder.init_engine()
        elif kind == el.PCM_RESTART:
            self.coder.init_engine()
        elif kind == el.MB_SKIP:
            self.coder.decision(OFFSET["mb_skip_flag_p"] + (aux & 3), value & 1)
            if value & 1:
                self.mb_count += 1
        elif kind == el.MB_TYPE_I:
            self._mb_type_i(value & 0x1F, aux & 3)
            self.mb_count += 1
        elif kind == el.MB_TYPE_P:
            self._mb_type_p(value & 0x1F)
            self.mb_count += 1
        elif kind == el.SUB_MB_TYPE:
            self._sub_mb_type(value & 3)
        elif kind == el.TRANSFORM_8X8:
            self.coder.decision(OFFSET["transform_size_8x8_flag"] + (aux & 3), value & 1)
        elif kind == el.CBP:
            self._coded_block_pattern(value & 0x3F, aux)
        elif kind == el.MB_QP_DELTA:
            self._mb_qp_delta(value, aux & 1)
        elif kind == el.INTRA_MODE:
            self._intra_mode(value & 0xF)
        elif kind == el.CHROMA_PRED:
            self._chroma_pred(value & 3, aux & 3)
        elif kind == el.REF_IDX:
            self._ref_idx(value, aux & 3)
        elif kind in (el.MVD_X, el.MVD_Y):
            offset = OFFSET["mvd_x"] if kind == el.MVD_X else OFFSET["mvd_y"]
            self._mvd(offset, value, aux & 3)
        elif kind == el.BLOCK:
            self._block(value & 7, (value >> 8) & 0x7F, aux, element.coefficients)
        elif kind == el.END_OF_SLICE:
            self.coder.terminate(value & 1)
            if value & 1:
                while len(self.bits) % 8:
                    self.bits.append(0)
        else:
            raise ValueError(f"unknown element kind {kind}")

        self.bin_count += len(self.bins) - before

    # binarizations

    def _pcm_flush(self):
        self.coder.terminate(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def _intra_16x16_bins(self, mb_type, offset, p_suffix):
        """Bins after the terminate bin of an I_16x16 mb_type."""
        coder = self.coder
        prediction_type = mb_type - 1
        prediction = prediction_type % 4
        chroma = (prediction_type // 4) % 3
        luma = 1 if prediction_type >= 12 else 0
        if p_suffix:
            coder.decision(offset + 1, luma)
            coder.decision(offset + 2, 1 if chroma else 0)
            if chroma:
                coder.decision(offset + 2, 1 if chroma == 2 else 0)
            coder.decision(offset + 3, prediction >> 1)
            coder.decision(offset + 3, prediction & 1)
            return
        coder.decision(offset + 3, luma)
        coder.decision(offset + 4, 1 if chroma else 0)
        if chroma:
            coder.decision(offset + 5, 1 if chroma == 2 else 0)
            coder.decision(offset + 6, prediction >> 1)
            coder.decision(offset + 7, prediction & 1)
        else:
            coder.decision(offset + 6, prediction >> 1)
            coder.decision(offset + 7, prediction & 1)

    def _mb_type_i(self, mb_type, increment):
        coder = self.coder
        offset = OFFSET["mb_type_i"]
        if mb_type == 0:
            coder.decision(offset + increment, 0)
            return
        coder.decision(offset + increment, 1)
        if mb_type == 25:
            self._pcm_flush()
            return
        coder.terminate(0)
        self._intra_16x16_bins(mb_type, offset, p_suffix=False)

    def _mb_type_p(self, mb_type):
        coder = self.coder
        prefix = OFFSET["mb_type_p_prefix"]
        if mb_type < 5:
            first, second = {0: (0, 0), 1: (1, 1), 2: (1, 0), 3: (0, 1)}[mb_type]
            coder.decision(prefix, 0)
            coder.decision(prefix + 1, first)
            coder.decision(prefix + (3 if first else 2), second)
            return
        coder.decision(prefix, 1)
        suffix = OFFSET["mb_type_p_suffix"]
        intra_type = mb_type - 5
        if intra_type == 0:
            coder.decision(suffix, 0)
            return
        coder.decision(suffix, 1)
        if intra_type == 25:
            self._pcm_flush()
            return
        coder.terminate(0)
        self._intra_16x16_bins(intra_type, suffix, p_suffix=True)

    def _sub_mb_type(self, sub_type):
        coder = self.coder
        offset = OFFSET["sub_mb_type_p"]
        if sub_type == 0:
            coder.decision(offset, 1)
            return
        coder.decision(offset, 0)
        if sub_type == 1:
            coder.decision(offset + 1, 0)
            return
        coder.decision(offset + 1, 1)
        coder.decision(offset + 2, 1 if sub_type == 2 else 0)

    def _coded_block_pattern(self, cbp, aux):
        coder = self.coder
        luma_offset = OFFSET["coded_block_pattern_luma"]
        luma = cbp & 15
        chroma = cbp >> 4

        # condTermFlagN is 1 where the neighbouring 8x8 block has no coefficients
        left_external = {0: aux & 1, 2: aux >> 1 & 1}
        above_external = {0: aux >> 2 & 1, 1: aux >> 3 & 1}
        for block8 in range(4):
            if block8 & 1:
                left = 0 if luma >> (block8 - 1) & 1 else 1
            else:
                left = left_external[block8]
            if block8 & 2:
                above = 0 if luma >> (block8 - 2) & 1 else 1
            else:
                above = above_external[block8]
            coder.decision(luma_offset + left + 2 * above, luma >> block8 & 1)

        chroma_offset = OFFSET["coded_block_pattern_chroma"]
        increment = (aux >> 4 & 1) + 2 * (aux >> 5 & 1)
        coder.decision(chroma_offset + increment, 1 if chroma else 0)
        if chroma:
            increment = (aux >> 6 & 1) + 2 * (aux >> 7 & 1)
            coder.decision(chroma_offset + 4 + increment, 1 if chroma == 2 else 0)

    def _mb_qp_delta(self, delta, increment):
        coder = self.coder
        offset = OFFSET["mb_qp_delta"]
        mapped = 2 * delta - 1 if delta > 0 else -2 * delta
        for index in range(mapped + 1):
            if index == 0:
                ctx_idx = offset + increment
            elif index == 1:
                ctx_idx = offset + 2
            else:
                ctx_idx = offset + 3
            coder.decision(ctx_idx, 1 if index < mapped else 0)

    def _intra_mode(self, value):
        coder = self.coder
        flag = value >> 3 & 1
        coder.decision(OFFSET["prev_intra_pred_mode_flag"], flag)
        if not flag:
            for shift in range(3):
                coder.decision(OFFSET["rem_intra_pred_mode"], value >> shift & 1)

    def _chroma_pred(self, mode, increment):
        coder = self.coder
        offset = OFFSET["intra_chroma_pred_mode"]
        for index in range(min(mode + 1, 3)):
            ctx_idx = offset + (increment if index == 0 else 3)
            coder.decision(ctx_idx, 1 if index < mode else 0)

    def _ref_idx(self, value, increment):
        coder = self.coder
        offset = OFFSET["ref_idx"]
        for index in range(value + 1):
            if index == 0:
                ctx_idx = offset + increment
            elif index == 1:
                ctx_idx = offset + 4
            else:
                ctx_idx = offset + 5
            coder.decision(ctx_idx, 1 if index < value else 0)

    def _exp_golomb_bypass(self, value, order):
        coder = self.coder
        while value >= (1 << order):
            coder.bypass(1)
            value -= 1 << order
            order += 1
        coder.bypass(0)
        while order > 0:
            order -= 1
            coder.bypass(value >> order & 1)

    def _mvd(self, offset, value, increment):
        coder = self.coder
        magnitude = abs(value)
        prefix = min(magnitude, 9)
        for index in range(min(prefix + 1, 9)):
            if index == 0:
                ctx_idx = offset + increment
            else:
                ctx_idx = offset + min(index + 2, 6)
            coder.decision(ctx_idx, 1 if index < prefix else 0)
        if magnitude >= 9:
            self._exp_golomb_bypass(magnitude - 9, 3)
        if magnitude:
            coder.bypass(1 if value < 0 else 0)

    def _block(self, category, count, aux, coefficients):
        coder = self.coder
        coefficients = coefficients or []
        if len(coefficients) != count:
            raise RuntimeError("coefficient store out of step with BLOCK")
        if aux >> 2 & 1:
            ctx_idx = (OFFSET["coded_block_flag"]
                       + tables.CTX_BLOCK_CAT_OFFSET["coded_block_flag"][category]
                       + (aux & 3))
            coder.decision(ctx_idx, 1 if count else 0)
        if not count:
            return

        if category == 5:
            significant_base = OFFSET["significant_coeff_flag_8x8"]
            last_base = OFFSET["last_significant_coeff_flag_8x8"]
            level_base = OFFSET["coeff_abs_level_minus1_8x8"]
        else:
            significant_base = (OFFSET["significant_coeff_flag"]
                                + tables.CTX_BLOCK_CAT_OFFSET["significant_coeff_flag"][category])
            last_base = (OFFSET["last_significant_coeff_flag"]
                         + tables.CTX_BLOCK_CAT_OFFSET["last_significant_coeff_flag"][category])
            level_base = (OFFSET["coeff_abs_level_minus1"]
                          + tables.CTX_BLOCK_CAT_OFFSET["coeff_abs_level_minus1"][category])

        # significance map
        levels = dict(coefficients)
        last = max(levels)
        max_num_coeff = tables.MAX_NUM_COEFF[category]
        for index in range(min(last + 1, max_num_coeff - 1)):
            if category == 5:
                significant_inc = tables.SIGNIFICANT_8X8_INC[index]
                last_inc = tables.LAST_8X8_INC[index]
            elif category == 3:
                significant_inc = last_inc = min(index, 2)
            else:
                significant_inc = last_inc = index
            significant = 1 if index in levels else 0
            coder.decision(significant_base + significant_inc, significant)
            if significant:
                coder.decision(last_base + last_inc, 1 if index == last else 0)

        # levels, highest frequency first
        equal_one = 0
        greater_one = 0
        greater_limit = 3 if category == 3 else 4
        for position in sorted(levels, reverse=True):
            level = levels[position]
            value = abs(level) - 1
            prefix = min(value, 14)
            for index in range(min(prefix + 1, 14)):
                if index == 0:
                    increment = 0 if greater_one else min(4, 1 + equal_one)
                else:
                    increment = 5 + min(greater_limit, greater_one)
                coder.decision(level_base + increment, 1 if index < prefix else 0)
            if value >= 14:
                self._exp_golomb_bypass(value - 14, 0)
            coder.bypass(1 if level < 0 else 0)
            if value == 0:
                equal_one += 1
            else:
                greater_one += 1
