"""Lane front: CAVLC slice_data parsing and CABAC context selection.

The parser reads one slice's macroblocks and emits the element stream in
CABAC syntax order, with every neighbour-dependent ctxIdxInc attached, and
writes each nonzero coefficient block to the coefficient store. Elements
leave as soon as their CAVLC syntax is parsed, except that an 8x8-transform
macroblock holds its elements from coded_block_pattern on until its luma
residual is parsed, since an empty 8x8 block changes the pattern. An error
ends the slice after the elements already sent.
"""

from . import tables
from .bits import DataEnd
from .elements import (BLOCK, CBP, CHROMA_PRED, END_OF_SLICE, INTRA_MODE,
                       MB_QP_DELTA, MB_SKIP, MB_TYPE_I, MB_TYPE_P, MVD_X,
                       MVD_Y, PCM_RESTART, REF_IDX, SUB_MB_TYPE, TRANSFORM_8X8,
                       Element, raw_elements)
from .params import SyntaxFault

SKIP = "skip"
INTER = "inter"
I_NXN = "i_nxn"
I_16X16 = "i_16x16"
I_PCM = "i_pcm"

# luma4x4BlkIdx to 4x4 block column and row
BLOCK_X = [0, 1, 0, 1, 2, 3, 2, 3, 0, 1, 0, 1, 2, 3, 2, 3]
BLOCK_Y = [0, 0, 1, 1, 0, 0, 1, 1, 2, 2, 3, 3, 2, 2, 3, 3]

# partitions as (column, row, width, height) in 4x4 blocks
MB_PARTITIONS = {
    0: [(0, 0, 4, 4)],
    1: [(0, 0, 4, 2), (0, 2, 4, 2)],
    2: [(0, 0, 2, 4), (2, 0, 2, 4)],
}
SUB_PARTITIONS = {
    0: [(0, 0, 2, 2)],
    1: [(0, 0, 2, 1), (0, 1, 2, 1)],
    2: [(0, 0, 1, 2), (1, 0, 1, 2)],
    3: [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)],
}

LEVEL_LIMIT = 1 << 15
MB_QP_DELTA_MIN = -26
MB_QP_DELTA_MAX = 25


class SliceDataError(Exception):
    """Slice data that cannot be parsed (invalid code or early end)."""


class Macroblock:
    """What later macroblocks need to know of one macroblock."""

    def __init__(self, kind):
        self.kind = kind
        self.intra = kind in (I_NXN, I_16X16, I_PCM)

        # CAVLC TotalCoeff per 4x4 block, luma [row][column], chroma [component][row][column]
        self.total_luma = [[0] * 4 for _ in range(4)]
        self.total_chroma = [[[0] * 2 for _ in range(2)] for _ in range(2)]

        # as coded in CABAC
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.transform_8x8 = 0
        self.mb_qp_delta = 0
        self.chroma_pred_mode = 0
        self.cbf_luma = [[0] * 4 for _ in range(4)]
        self.cbf_luma_dc = 0
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[[0] * 2 for _ in range(2)] for _ in range(2)]
        self.ref_idx = [[-1] * 4 for _ in range(4)]
        self.mvd = [[[0, 0] for _ in range(4)] for _ in range(4)]


class SliceFront:
    """Parses one slice's slice_data and emits its elements.

    `emit` takes an Element, `close_block` a list of (position, level) for
    every coefficient block written to the store and whether it is an 8x8
    block.
    """

    def __init__(self, reader, sps, pps, header, emit, close_block, stats=None):
        self.reader = reader
        self.stats = stats if stats is not None else {}
        self.width = sps["width_mbs"]
        self.size = sps["width_mbs"] * sps["height_mbs"]
        self.first = header["first_mb_in_slice"]
        self.p_slice = header["slice_type"] == 0
        self.num_ref_minus1 = header.get("num_ref_idx_l0_active_minus1", 0)
        self.transform_8x8_mode = pps["transform_8x8_mode_flag"]
        self.emit_element = emit
        self.close_block = close_block
        self.macroblocks = {}
        self.current = self.first
        self.left = None
        self.above = None
        self.error = False

    def _count(self, name):
        self.stats[name] = self.stats.get(name, 0) + 1

    def emit(self, kind, value=0, aux=0, coefficients=None):
        self.emit_element(Element(kind, value, aux, coefficients))

    # slice_data

    def run(self):
        """Parse slice_data. Returns True when it ended with an error."""
        try:
            self._slice_data()
        except (DataEnd, ValueError, SyntaxFault, SliceDataError):
            self.error = True
            self.emit(END_OF_SLICE, 1)
        return self.error

    def _slice_data(self):
        reader = self.reader
        while True:
            if self.p_slice:
                run = reader.ue()
                if run > self.size - self.current:
                    raise SliceDataError()
                more = True
                if run > 0:
                    more = reader.more_rbsp_data()
                for index in range(run):
                    self._start_macroblock()
                    self.emit(MB_SKIP, 1, self._skip_inc())
                    self._finish_macroblock(Macroblock(SKIP))
                    last_of_run = index == run - 1
                    end = last_of_run and (not more or self.current == self.size)
                    self.emit(END_OF_SLICE, 1 if end else 0)
                    if end:
                        if more:
                            self.error = True
                        return
                self._start_macroblock()
                self.emit(MB_SKIP, 0, self._skip_inc())
            else:
                self._start_macroblock()

            macroblock = self._macroblock_layer()
            self._finish_macroblock(macroblock)
            more = reader.more_rbsp_data()
            end = not more or self.current == self.size
            self.emit(END_OF_SLICE, 1 if end else 0)
            if end:
                if more:
                    self.error = True
                return

    def _start_macroblock(self):
        address = self.current
        self.left = None
        self.above = None
        if address % self.width != 0:
            self.left = self.macroblocks.get(address - 1)
        if address - self.width >= self.first:
            self.above = self.macroblocks.get(address - self.width)

    def _finish_macroblock(self, macroblock):
        self.macroblocks[self.current] = macroblock
        self.current += 1

    # macroblock_layer

    def _macroblock_layer(self):
        reader = self.reader
        mb_type = reader.ue()
        if self.p_slice:
            if mb_type > 30:
                raise SliceDataError()
            if mb_type < 5:
                if mb_type == 4:
                    self._count("p_8x8_ref0")
                self.emit(MB_TYPE_P, 3 if mb_type == 4 else mb_type)
                return self._inter_macroblock(mb_type)
            self.emit(MB_TYPE_P, mb_type)
            return self._intra_macroblock(mb_type - 5)
        if mb_type > 25:
            raise SliceDataError()
        self.emit(MB_TYPE_I, mb_type, self._mb_type_inc())
        return self._intra_macroblock(mb_type)

    def _intra_macroblock(self, intra_type):
        reader = self.reader
        if intra_type == 25:
            return self._pcm_macroblock()

        if intra_type == 0:
            mb = Macroblock(I_NXN)
            self.mb = mb
            if self.transform_8x8_mode:
                mb.transform_8x8 = reader.u(1)
                self.emit(TRANSFORM_8X8, mb.transform_8x8, self._transform_inc())
            # the modes leave four at a time, so a fault inside a group of
            # four sends none of that group
            for _ in range(1 if mb.transform_8x8 else 4):
                modes = []
                for _ in range(4):
                    flag = reader.u(1)
                    modes.append((flag << 3) | (0 if flag else reader.u(3)))
                for mode in modes:
                    self.emit(INTRA_MODE, mode)
            self._chroma_pred(mb)
            code = reader.ue()
            if code > 47:
                raise SliceDataError()
            cbp = tables.CBP_INTRA[code]
            self._coded_residual(mb, cbp & 15, cbp >> 4, transform_flag_present=False)
            return mb

        mb = Macroblock(I_16X16)
        self.mb = mb
        prediction_type = intra_type - 1
        mb.cbp_chroma = (prediction_type // 4) % 3
        mb.cbp_luma = 15 if prediction_type >= 12 else 0
        self._chroma_pred(mb)
        delta = self._read_qp_delta()
        mb.mb_qp_delta = delta
        self.emit(MB_QP_DELTA, delta, self._qp_delta_inc())
        self._intra_16x16_residual(mb)
        self._chroma_residual(mb, mb.cbp_chroma)
        return mb

    def _pcm_macroblock(self):
        reader = self.reader
        mb = Macroblock(I_PCM)
        self.mb = mb
        self._count("i_pcm")
        samples = []
        try:
            while not reader.byte_aligned():
                reader.u(1)
            for _ in range(384):
                samples.append(reader.u(8))
        finally:
            # complete sample bytes leave even when the data ends inside them
            bits = []
            for sample in samples:
                bits.extend((sample >> shift) & 1 for shift in range(7, -1, -1))
            for element in raw_elements(bits):
                self.emit_element(element)
            self.emit(PCM_RESTART)
        return mb

    def _chroma_pred(self, mb):
        mode = self.reader.ue()
        if mode > 3:
            raise SliceDataError()
        self.emit(CHROMA_PRED, mode, self._chroma_pred_inc())
        mb.chroma_pred_mode = mode

    def _read_qp_delta(self):
        delta = self.reader.se()
        if not MB_QP_DELTA_MIN <= delta <= MB_QP_DELTA_MAX:
            raise SliceDataError()
        return delta

    def _inter_macroblock(self, mb_type):
        reader = self.reader
        mb = Macroblock(INTER)
        self.mb = mb

        if mb_type >= 3:
            sub_types = []
            for _ in range(4):
                sub_type = reader.ue()
                if sub_type > 3:
                    raise SliceDataError()
                self.emit(SUB_MB_TYPE, sub_type)
                sub_types.append(sub_type)
            partitions = []
            for index in range(4):
                column = (index & 1) * 2
                row = (index >> 1) * 2
                partitions.append((column, row, 2, 2))
            self._reference_indices(mb, partitions, read=(mb_type == 3))
            for index, sub_type in enumerate(sub_types):
                column = (index & 1) * 2
                row = (index >> 1) * 2
                for sub_column, sub_row, width, height in SUB_PARTITIONS[sub_type]:
                    self._motion_vector(mb, (column + sub_column, row + sub_row, width, height))
            small_partitions = any(sub_type != 0 for sub_type in sub_types)
        else:
            partitions = MB_PARTITIONS[mb_type]
            self._reference_indices(mb, partitions, read=True)
            for partition in partitions:
                self._motion_vector(mb, partition)
            small_partitions = False

        code = reader.ue()
        if code > 47:
            raise SliceDataError()
        cbp = tables.CBP_INTER[code]
        luma = cbp & 15
        present = luma > 0 and self.transform_8x8_mode and not small_partitions
        self._coded_residual(mb, luma, cbp >> 4, transform_flag_present=present)
        return mb

    def _reference_indices(self, mb, partitions, read):
        """ref_idx_l0 of every partition; P_8x8ref0 reads none and codes zeros."""
        num_ref_minus1 = self.num_ref_minus1
        for column, row, width, height in partitions:
            value = 0
            if read and num_ref_minus1 > 0:
                value = self.reader.te(num_ref_minus1)
                if value > num_ref_minus1:
                    raise SliceDataError()
            if num_ref_minus1 > 0:
                self.emit(REF_IDX, value, self._ref_idx_inc(mb, column, row))
            for y in range(row, row + height):
                for x in range(column, column + width):
                    mb.ref_idx[y][x] = value

    def _motion_vector(self, mb, partition):
        column, row, width, height = partition
        x_value = self.reader.se()
        self.emit(MVD_X, x_value, self._mvd_inc(mb, column, row, 0))
        y_value = self.reader.se()
        self.emit(MVD_Y, y_value, self._mvd_inc(mb, column, row, 1))
        for y in range(row, row + height):
            for x in range(column, column + width):
                mb.mvd[y][x] = [x_value, y_value]

    # residual

    def _coded_residual(self, mb, luma, chroma, transform_flag_present):
        """coded_block_pattern onwards for I_NxN and inter macroblocks.

        Where an inter macroblock has a transform_size_8x8_flag, its CBP
        leaves together with the flag, so a slice that ends on the flag
        sends neither. With the 8x8 transform and luma coefficients, CBP,
        the flag, mb_qp_delta and the luma blocks all wait for the end of
        the luma residual.
        """
        reader = self.reader
        cbp_aux = self._cbp_aux()

        if transform_flag_present:
            mb.transform_8x8 = reader.u(1)
        hold = mb.transform_8x8 == 1 and luma > 0

        if not hold:
            mb.cbp_luma = luma
            mb.cbp_chroma = chroma
            self.emit(CBP, luma | (chroma << 4), cbp_aux)
            if transform_flag_present:
                self.emit(TRANSFORM_8X8, 0, self._transform_inc())
            if luma or chroma:
                delta = self._read_qp_delta()
                mb.mb_qp_delta = delta
                self.emit(MB_QP_DELTA, delta, self._qp_delta_inc())
            self._luma_4x4_residual(mb, luma)
            self._chroma_residual(mb, chroma)
            return

        delta = self._read_qp_delta()
        blocks = []
        for block8 in range(4):
            if luma >> block8 & 1:
                blocks.append(self._parse_8x8_block(mb, block8))
            else:
                blocks.append(None)

        # empty 8x8 blocks lose their coded_block_pattern bit
        coded_luma = 0
        for block8, coefficients in enumerate(blocks):
            if coefficients:
                coded_luma |= 1 << block8
        if coded_luma != luma:
            self._count("cbp_cleared")
        coded_chroma = chroma
        if coded_luma == 0 and chroma == 0 and delta != 0:
            self._count("chroma_forced")
            coded_chroma = 1
        if coded_luma == 0 and transform_flag_present:
            mb.transform_8x8 = 0

        mb.cbp_luma = coded_luma
        mb.cbp_chroma = coded_chroma
        self.emit(CBP, coded_luma | (coded_chroma << 4), cbp_aux)
        if transform_flag_present and coded_luma:
            self.emit(TRANSFORM_8X8, 1, self._transform_inc())
        if coded_luma or coded_chroma:
            mb.mb_qp_delta = delta
            self.emit(MB_QP_DELTA, delta, self._qp_delta_inc())
        for coefficients in blocks:
            if coefficients:
                self.emit(BLOCK, 5 | (len(coefficients) << 8), 0, coefficients)
        if coded_chroma and not chroma:
            for component in range(2):
                self.emit(BLOCK, 3, self._chroma_dc_inc(component) | 4, [])
        self._chroma_residual(mb, chroma)

    def _parse_8x8_block(self, mb, block8):
        """Four interleaved CAVLC 4x4 blocks merged into one 8x8 block."""
        merged = []
        for index in range(4):
            block = block8 * 4 + index
            x = BLOCK_X[block]
            y = BLOCK_Y[block]
            coefficients = self._residual_block(self._luma_nc(mb, x, y), 16)
            mb.total_luma[y][x] = len(coefficients)
            merged.extend((4 * position + index, level) for position, level in coefficients)
        merged.sort()
        if merged:
            self.close_block(merged, True)
        return merged

    def _luma_4x4_residual(self, mb, luma):
        for block in range(16):
            if not luma >> (block >> 2) & 1:
                continue
            x = BLOCK_X[block]
            y = BLOCK_Y[block]
            coefficients = self._residual_block(self._luma_nc(mb, x, y), 16)
            mb.total_luma[y][x] = len(coefficients)
            self._emit_block(2, coefficients, self._luma_cbf_inc(mb, x, y))
            mb.cbf_luma[y][x] = 1 if coefficients else 0

    def _intra_16x16_residual(self, mb):
        coefficients = self._residual_block(self._luma_nc(mb, 0, 0), 16)
        self._emit_block(0, coefficients, self._luma_dc_inc())
        mb.cbf_luma_dc = 1 if coefficients else 0
        if not mb.cbp_luma:
            return
        for block in range(16):
            x = BLOCK_X[block]
            y = BLOCK_Y[block]
            coefficients = self._residual_block(self._luma_nc(mb, x, y), 15)
            mb.total_luma[y][x] = len(coefficients)
            self._emit_block(1, coefficients, self._luma_cbf_inc(mb, x, y))
            mb.cbf_luma[y][x] = 1 if coefficients else 0

    def _chroma_residual(self, mb, chroma):
        if chroma == 0:
            return
        for component in range(2):
            coefficients = self._residual_block(-1, 4)
            self._emit_block(3, coefficients, self._chroma_dc_inc(component))
            mb.cbf_chroma_dc[component] = 1 if coefficients else 0
        if chroma != 2:
            return
        for component in range(2):
            for block in range(4):
                x = block & 1
                y = block >> 1
                coefficients = self._residual_block(self._chroma_nc(mb, component, x, y), 15)
                mb.total_chroma[component][y][x] = len(coefficients)
                self._emit_block(4, coefficients, self._chroma_ac_inc(mb, component, x, y))
                mb.cbf_chroma_ac[component][y][x] = 1 if coefficients else 0

    def _emit_block(self, category, coefficients, cbf_inc):
        if coefficients:
            self.close_block(coefficients, False)
        self.emit(BLOCK, category | (len(coefficients) << 8), cbf_inc | 4, coefficients)

    def _read_code(self, decode, longest):
        reader = self.reader
        code = 0
        for length in range(1, longest + 1):
            code = (code << 1) | reader.u(1)
            symbol = decode.get((length, code))
            if symbol is not None:
                return symbol
        raise SliceDataError()

    def _residual_block(self, nc, max_num_coeff):
        """residual_block_cavlc(); returns the nonzero (position, level) pairs."""
        reader = self.reader
        table = tables.coeff_token_table_index(nc)
        total, trailing_ones = self._read_code(tables.COEFF_TOKEN_DECODE[table], 16)
        if total > max_num_coeff:
            raise SliceDataError()
        if total == 0:
            return []

        # levels, highest frequency first
        levels = []
        suffix_length = 1 if total > 10 and trailing_ones < 3 else 0
        for index in range(total):
            if index < trailing_ones:
                levels.append(1 - 2 * reader.u(1))
                continue
            prefix = reader.leading_zeros(20)
            if prefix == 14 and suffix_length == 0:
                suffix_size = 4
            elif prefix >= 15:
                suffix_size = prefix - 3
            else:
                suffix_size = suffix_length
            level_code = (min(15, prefix) << suffix_length)
            if suffix_size:
                level_code += reader.u(suffix_size)
            if prefix >= 15 and suffix_length == 0:
                level_code += 15
            if prefix >= 16:
                level_code += (1 << (prefix - 3)) - 4096
            if index == trailing_ones and trailing_ones < 3:
                level_code += 2
            if level_code % 2 == 0:
                level = (level_code + 2) >> 1
            else:
                level = (-level_code - 1) >> 1
            if not -LEVEL_LIMIT <= level < LEVEL_LIMIT:
                raise SliceDataError()
            levels.append(level)
            if suffix_length == 0:
                suffix_length = 1
            if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
                suffix_length += 1

        # zero runs
        total_zeros = 0
        if total < max_num_coeff:
            if max_num_coeff == 4:
                decode = tables.CHROMA_DC_TOTAL_ZEROS_DECODE[total - 1]
                total_zeros = self._read_code(decode, 3)
            else:
                decode = tables.TOTAL_ZEROS_DECODE[total - 1]
                total_zeros = self._read_code(decode, 9)
            if total_zeros > max_num_coeff - total:
                raise SliceDataError()
        zeros_left = total_zeros
        runs = []
        for _ in range(total - 1):
            run = 0
            if zeros_left > 0:
                run = self._read_code(tables.RUN_BEFORE_DECODE[min(zeros_left, 7) - 1], 11)
                if run > zeros_left:
                    raise SliceDataError()
            runs.append(run)
            zeros_left -= run
        runs.append(zeros_left)

        coefficients = []
        position = -1
        for index in range(total - 1, -1, -1):
            position += runs[index] + 1
            coefficients.append((position, levels[index]))
        return coefficients

    # CAVLC nC

    def _neighbour(self, mb, x, y, direction, size):
        """(macroblock, x, y) of the block left of or above (x, y), or None."""
        if direction == 0:
            if x > 0:
                return mb, x - 1, y
            if self.left is None:
                return None
            return self.left, size - 1, y
        if y > 0:
            return mb, x, y - 1
        if self.above is None:
            return None
        return self.above, x, size - 1

    @staticmethod
    def _combine_nc(counts):
        available = [count for count in counts if count is not None]
        if len(available) == 2:
            return (available[0] + available[1] + 1) >> 1
        if available:
            return available[0]
        return 0

    def _luma_nc(self, mb, x, y):
        counts = []
        for direction in range(2):
            neighbour = self._neighbour(mb, x, y, direction, 4)
            if neighbour is None:
                counts.append(None)
                continue
            other, column, row = neighbour
            if other.kind == SKIP:
                counts.append(0)
            elif other.kind == I_PCM:
                counts.append(16)
            else:
                counts.append(other.total_luma[row][column])
        return self._combine_nc(counts)

    def _chroma_nc(self, mb, component, x, y):
        counts = []
        for direction in range(2):
            neighbour = self._neighbour(mb, x, y, direction, 2)
            if neighbour is None:
                counts.append(None)
                continue
            other, column, row = neighbour
            if other.kind == SKIP:
                counts.append(0)
            elif other.kind == I_PCM:
                counts.append(16)
            else:
                counts.append(other.total_chroma[component][row][column])
        return self._combine_nc(counts)

    # CABAC ctxIdxInc from neighbours

    def _skip_inc(self):
        return sum(1 for other in (self.left, self.above)
                   if other is not None and other.kind != SKIP)

    def _mb_type_inc(self):
        return sum(1 for other in (self.left, self.above)
                   if other is not None and other.kind != I_NXN)

    def _transform_inc(self):
        return sum(1 for other in (self.left, self.above)
                   if other is not None and other.transform_8x8)

    def _chroma_pred_inc(self):
        return sum(1 for other in (self.left, self.above)
                   if other is not None and other.kind in (I_NXN, I_16X16)
                   and other.chroma_pred_mode != 0)

    def _qp_delta_inc(self):
        previous = None
        if self.current - 1 >= self.first:
            previous = self.macroblocks.get(self.current - 1)
        if previous is None or previous.kind in (SKIP, I_PCM):
            return 0
        if previous.kind != I_16X16 and previous.cbp_luma == 0 and previous.cbp_chroma == 0:
            return 0
        return 1 if previous.mb_qp_delta != 0 else 0

    def _cbp_aux(self):
        def luma_condition(other, block8):
            if other is None or other.kind == I_PCM:
                return 0
            if other.kind != SKIP and other.cbp_luma >> block8 & 1:
                return 0
            return 1

        def chroma_condition(other, bin_index):
            if other is None or other.kind == SKIP:
                return 0
            if other.kind == I_PCM:
                return 1
            if bin_index == 0:
                return 1 if other.cbp_chroma != 0 else 0
            return 1 if other.cbp_chroma == 2 else 0

        left = self.left
        above = self.above
        return (luma_condition(left, 1)
                | luma_condition(left, 3) << 1
                | luma_condition(above, 2) << 2
                | luma_condition(above, 3) << 3
                | chroma_condition(left, 0) << 4
                | chroma_condition(above, 0) << 5
                | chroma_condition(left, 1) << 6
                | chroma_condition(above, 1) << 7)

    def _ref_idx_inc(self, mb, x, y):
        increment = 0
        for direction, weight in ((0, 1), (1, 2)):
            neighbour = self._neighbour(mb, x, y, direction, 4)
            if neighbour is None:
                continue
            other, column, row = neighbour
            if other.kind == SKIP or other.intra:
                continue
            if other.ref_idx[row][column] > 0:
                increment += weight
        return increment

    def _mvd_inc(self, mb, x, y, component):
        total = 0
        for direction in range(2):
            neighbour = self._neighbour(mb, x, y, direction, 4)
            if neighbour is None:
                continue
            other, column, row = neighbour
            if other.kind == SKIP or other.intra:
                continue
            total += abs(other.mvd[row][column][component])
        if total < 3:
            return 0
        return 1 if total <= 32 else 2

    def _cbf_condition(self, mb, other, present, flag):
        if other is None:
            return 1 if mb.intra else 0
        if other.kind == I_PCM:
            return 1
        if not present:
            return 0
        return flag

    def _luma_cbf_inc(self, mb, x, y):
        increment = 0
        for direction, weight in ((0, 1), (1, 2)):
            neighbour = self._neighbour(mb, x, y, direction, 4)
            other = None
            present = False
            flag = 0
            if neighbour is not None:
                other, column, row = neighbour
                block8 = (row >> 1) * 2 + (column >> 1)
                if other.kind not in (SKIP, I_PCM) and other.cbp_luma >> block8 & 1:
                    present = True
                    flag = 1 if other.transform_8x8 else other.cbf_luma[row][column]
            increment += weight * self._cbf_condition(mb, other, present, flag)
        return increment

    def _luma_dc_inc(self):
        mb = self.mb
        increment = 0
        for other, weight in ((self.left, 1), (self.above, 2)):
            present = other is not None and other.kind == I_16X16
            flag = other.cbf_luma_dc if present else 0
            increment += weight * self._cbf_condition(mb, other, present, flag)
        return increment

    def _chroma_dc_inc(self, component):
        mb = self.mb
        increment = 0
        for other, weight in ((self.left, 1), (self.above, 2)):
            present = (other is not None and other.kind not in (SKIP, I_PCM)
                       and other.cbp_chroma != 0)
            flag = other.cbf_chroma_dc[component] if present else 0
            increment += weight * self._cbf_condition(mb, other, present, flag)
        return increment

    def _chroma_ac_inc(self, mb, component, x, y):
        increment = 0
        for direction, weight in ((0, 1), (1, 2)):
            neighbour = self._neighbour(mb, x, y, direction, 2)
            other = None
            present = False
            flag = 0
            if neighbour is not None:
                other, column, row = neighbour
                if other.kind not in (SKIP, I_PCM) and other.cbp_chroma == 2:
                    present = True
                    flag = other.cbf_chroma_ac[component][row][column]
            increment += weight * self._cbf_condition(mb, other, present, flag)
        return increment
