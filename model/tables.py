"""CAVLC and CABAC tables of the standard, in plain lists for ROM generation.

Every table is a nested list of integers; the small functions below are the
only accessors the model uses, so a ROM generator can read the lists
directly.
"""

from .context_init import CONTEXT_COUNT, INIT_I, INIT_P, init_state, init_value

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-5. COEFF_TOKEN[table][TotalCoeff][TrailingOnes] = (length, code),
# (0, 0) where the combination has no code. Tables 0, 1 and 2 are
# 0 <= nC < 2, 2 <= nC < 4 and 4 <= nC < 8; table 3 (nC >= 8) is the 6-bit
# fixed-length code and table 4 is nC == -1 (chroma DC, 4:2:0).
_COEFF_TOKEN_LENGTH = [
    [[1, 0, 0, 0], [6, 2, 0, 0], [8, 6, 3, 0], [9, 8, 7, 5], [10, 9, 8, 6],
     [11, 10, 9, 7], [13, 11, 10, 8], [13, 13, 11, 9], [13, 13, 13, 10],
     [14, 14, 13, 11], [14, 14, 14, 13], [15, 15, 14, 14], [15, 15, 15, 14],
     [16, 15, 15, 15], [16, 16, 16, 15], [16, 16, 16, 16], [16, 16, 16, 16]],
    [[2, 0, 0, 0], [6, 2, 0, 0], [6, 5, 3, 0], [7, 6, 6, 4], [8, 6, 6, 4],
     [8, 7, 7, 5], [9, 8, 8, 6], [11, 9, 9, 6], [11, 11, 11, 7],
     [12, 11, 11, 9], [12, 12, 12, 11], [12, 12, 12, 11], [13, 13, 13, 12],
     [13, 13, 13, 13], [13, 14, 13, 13], [14, 14, 14, 13], [14, 14, 14, 14]],
    [[4, 0, 0, 0], [6, 4, 0, 0], [6, 5, 4, 0], [6, 5, 5, 4], [7, 5, 5, 4],
     [7, 5, 5, 4], [7, 6, 6, 4], [7, 6, 6, 4], [8, 7, 7, 5], [8, 8, 7, 6],
     [9, 8, 8, 7], [9, 9, 8, 8], [9, 9, 9, 8], [10, 9, 9, 9],
     [10, 10, 10, 10], [10, 10, 10, 10], [10, 10, 10, 10]],
]
_COEFF_TOKEN_CODE = [
    [[1, 0, 0, 0], [5, 1, 0, 0], [7, 4, 1, 0], [7, 6, 5, 3], [7, 6, 5, 3],
     [7, 6, 5, 4], [15, 6, 5, 4], [11, 14, 5, 4], [8, 10, 13, 4],
     [15, 14, 9, 4], [11, 10, 13, 12], [15, 14, 9, 12], [11, 10, 13, 8],
     [15, 1, 9, 12], [11, 14, 13, 8], [7, 10, 9, 12], [4, 6, 5, 8]],
    [[3, 0, 0, 0], [11, 2, 0, 0], [7, 7, 3, 0], [7, 10, 9, 5], [7, 6, 5, 4],
     [4, 6, 5, 6], [7, 6, 5, 8], [15, 6, 5, 4], [11, 14, 13, 4],
     [15, 10, 9, 4], [11, 14, 13, 12], [8, 10, 9, 8], [15, 14, 13, 12],
     [11, 10, 9, 12], [7, 11, 6, 8], [9, 8, 10, 1], [7, 6, 5, 4]],
    [[15, 0, 0, 0], [15, 14, 0, 0], [11, 15, 13, 0], [8, 12, 14, 12],
     [15, 10, 11, 11], [11, 8, 9, 10], [9, 14, 13, 9], [8, 10, 9, 8],
     [15, 14, 13, 13], [11, 14, 10, 12], [15, 10, 13, 12], [11, 14, 9, 12],
     [8, 10, 13, 8], [13, 7, 9, 12], [9, 12, 11, 10], [5, 8, 7, 6],
     [1, 4, 3, 2]],
]
_CHROMA_DC_COEFF_TOKEN_LENGTH = [
    [2, 0, 0, 0], [6, 1, 0, 0], [6, 6, 3, 0], [6, 7, 7, 6], [6, 8, 8, 7],
]
_CHROMA_DC_COEFF_TOKEN_CODE = [
    [1, 0, 0, 0], [7, 1, 0, 0], [4, 6, 1, 0], [3, 3, 2, 5], [2, 3, 2, 0],
]


def _build_coeff_token():
    tables = []
    for index in range(3):
        tables.append([[(_COEFF_TOKEN_LENGTH[index][total][ones],
                         _COEFF_TOKEN_CODE[index][total][ones])
                        for ones in range(4)] for total in range(17)])
    fixed = []
    for total in range(17):
        row = []
        for ones in range(4):
            if ones > min(total, 3):
                row.append((0, 0))
            elif total == 0:
                row.append((6, 3))
            else:
                row.append((6, ((total - 1) << 2) | ones))
        fixed.append(row)
    tables.append(fixed)
    tables.append([[(_CHROMA_DC_COEFF_TOKEN_LENGTH[total][ones],
                     _CHROMA_DC_COEFF_TOKEN_CODE[total][ones])
                    for ones in range(4)] for total in range(5)])
    return tables


COEFF_TOKEN = _build_coeff_token()

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Tables 9-7 and 9-8. TOTAL_ZEROS[tzVlcIndex - 1][total_zeros] =
# (length, code) for 4x4 blocks, tzVlcIndex = TotalCoeff 1..15.
_TOTAL_ZEROS_LENGTH = [
    [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9],
    [3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6],
    [4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6],
    [5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5],
    [4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5],
    [6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6],
    [6, 5, 3, 3, 3, 2, 3, 4, 3, 6],
    [6, 4, 5, 3, 2, 2, 3, 3, 6],
    [6, 6, 4, 2, 2, 3, 2, 5],
    [5, 5, 3, 2, 2, 2, 4],
    [4, 4, 3, 3, 1, 3],
    [4, 4, 2, 1, 3],
    [3, 3, 1, 2],
    [2, 2, 1],
    [1, 1],
]
_TOTAL_ZEROS_CODE = [
    [1, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 1],
    [7, 6, 5, 4, 3, 5, 4, 3, 2, 3, 2, 3, 2, 1, 0],
    [5, 7, 6, 5, 4, 3, 4, 3, 2, 3, 2, 1, 1, 0],
    [3, 7, 5, 4, 6, 5, 4, 3, 3, 2, 2, 1, 0],
    [5, 4, 3, 7, 6, 5, 4, 3, 2, 1, 1, 0],
    [1, 1, 7, 6, 5, 4, 3, 2, 1, 1, 0],
    [1, 1, 5, 4, 3, 3, 2, 1, 1, 0],
    [1, 1, 1, 3, 3, 2, 2, 1, 0],
    [1, 0, 1, 3, 2, 1, 1, 1],
    [1, 0, 1, 3, 2, 1, 1],
    [0, 1, 1, 2, 1, 3],
    [0, 1, 1, 1, 1],
    [0, 1, 1, 1],
    [0, 1, 1],
    [0, 1],
]
TOTAL_ZEROS = [list(zip(lengths, codes))
               for lengths, codes in zip(_TOTAL_ZEROS_LENGTH, _TOTAL_ZEROS_CODE)]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-9 (a), chroma DC 2x2. CHROMA_DC_TOTAL_ZEROS[tzVlcIndex - 1][total_zeros].
CHROMA_DC_TOTAL_ZEROS = [
    [(1, 1), (2, 1), (3, 1), (3, 0)],
    [(1, 1), (2, 1), (2, 0)],
    [(1, 1), (1, 0)],
]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-10. RUN_BEFORE[min(zerosLeft, 7) - 1][run_before] = (length, code).
RUN_BEFORE = [
    [(1, 1), (1, 0)],
    [(1, 1), (2, 1), (2, 0)],
    [(2, 3), (2, 2), (2, 1), (2, 0)],
    [(2, 3), (2, 2), (2, 1), (3, 1), (3, 0)],
    [(2, 3), (2, 2), (3, 3), (3, 2), (3, 1), (3, 0)],
    [(2, 3), (3, 0), (3, 1), (3, 3), (3, 2), (3, 5), (3, 4)],
    [(3, 7), (3, 6), (3, 5), (3, 4), (3, 3), (3, 2), (3, 1), (4, 1), (5, 1),
     (6, 1), (7, 1), (8, 1), (9, 1), (10, 1), (11, 1)],
]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-4, ChromaArrayType 1 or 2. CBP_INTRA[codeNum] and CBP_INTER[codeNum]
# give coded_block_pattern for Intra_4x4/Intra_8x8 and for inter macroblocks.
CBP_INTRA = [
    47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
    16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
    8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41,
]
CBP_INTER = [
    0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
    14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
    17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41,
]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-44. RANGE_TAB_LPS[pStateIdx][qCodIRangeIdx].
RANGE_TAB_LPS = [
    [128, 176, 208, 240], [128, 167, 197, 227], [128, 158, 187, 216],
    [123, 150, 178, 205], [116, 142, 169, 195], [111, 135, 160, 185],
    [105, 128, 152, 175], [100, 122, 144, 166], [95, 116, 137, 158],
    [90, 110, 130, 150], [85, 104, 123, 142], [81, 99, 117, 135],
    [77, 94, 111, 128], [73, 89, 105, 122], [69, 85, 100, 116],
    [66, 80, 95, 110], [62, 76, 90, 104], [59, 72, 86, 99],
    [56, 69, 81, 94], [53, 65, 77, 89], [51, 62, 73, 85], [48, 59, 69, 80],
    [46, 56, 66, 76], [43, 53, 63, 72], [41, 50, 59, 69], [39, 48, 56, 65],
    [37, 45, 54, 62], [35, 43, 51, 59], [33, 41, 48, 56], [32, 39, 46, 53],
    [30, 37, 43, 50], [29, 35, 41, 48], [27, 33, 39, 45], [26, 31, 37, 43],
    [24, 30, 35, 41], [23, 28, 33, 39], [22, 27, 32, 37], [21, 26, 30, 35],
    [20, 24, 29, 33], [19, 23, 27, 31], [18, 22, 26, 30], [17, 21, 25, 28],
    [16, 20, 23, 27], [15, 19, 22, 25], [14, 18, 21, 24], [14, 17, 20, 23],
    [13, 16, 19, 22], [12, 15, 18, 21], [12, 14, 17, 20], [11, 14, 16, 19],
    [11, 13, 15, 18], [10, 12, 15, 17], [10, 12, 14, 16], [9, 11, 13, 15],
    [9, 11, 12, 14], [8, 10, 12, 14], [8, 9, 11, 13], [7, 9, 11, 12],
    [7, 9, 10, 12], [7, 8, 10, 11], [6, 8, 9, 11], [6, 7, 9, 10],
    [6, 7, 8, 9], [2, 2, 2, 2],
]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-45. Next pStateIdx after an LPS and after an MPS.
TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]
TRANS_IDX_MPS = [min(state + 1, 62) for state in range(63)] + [63]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-34, frame coding, the syntax elements of I and P slices.
CTX_OFFSET = {
    "mb_type_i": 3,
    "mb_skip_flag_p": 11,
    "mb_type_p_prefix": 14,
    "mb_type_p_suffix": 17,
    "sub_mb_type_p": 21,
    "mvd_x": 40,
    "mvd_y": 47,
    "ref_idx": 54,
    "mb_qp_delta": 60,
    "intra_chroma_pred_mode": 64,
    "prev_intra_pred_mode_flag": 68,
    "rem_intra_pred_mode": 69,
    "coded_block_pattern_luma": 73,
    "coded_block_pattern_chroma": 77,
    "coded_block_flag": 85,
    "significant_coeff_flag": 105,
    "last_significant_coeff_flag": 166,
    "coeff_abs_level_minus1": 227,
    "end_of_slice_flag": 276,
    "transform_size_8x8_flag": 399,
    "significant_coeff_flag_8x8": 402,
    "last_significant_coeff_flag_8x8": 417,
    "coeff_abs_level_minus1_8x8": 426,
}

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-40. Offsets by ctxBlockCat 0..4; ctxBlockCat 5 has its own
# ctxIdxOffset above and a block offset of 0.
CTX_BLOCK_CAT_OFFSET = {
    "coded_block_flag": [0, 4, 8, 12, 16, 0],
    "significant_coeff_flag": [0, 15, 29, 44, 47, 0],
    "last_significant_coeff_flag": [0, 15, 29, 44, 47, 0],
    "coeff_abs_level_minus1": [0, 10, 20, 30, 39, 0],
}

# maxNumCoeff by ctxBlockCat (4:2:0)
MAX_NUM_COEFF = [16, 15, 16, 4, 15, 64]

# ITU-T H.264, Advanced video coding for generic audiovisual services,
# Table 9-43, frame coded macroblocks. ctxIdxInc of significant_coeff_flag
# and of last_significant_coeff_flag for ctxBlockCat 5 by levelListIdx 0..62.
SIGNIFICANT_8X8_INC = [
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
]
LAST_8X8_INC = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
]


def coeff_token_table_index(nc):
    """Table of COEFF_TOKEN for nC."""
    if nc == -1:
        return 4
    if nc < 2:
        return 0
    if nc < 4:
        return 1
    if nc < 8:
        return 2
    return 3


def coeff_token_code(nc, total_coeff, trailing_ones):
    return COEFF_TOKEN[coeff_token_table_index(nc)][total_coeff][trailing_ones]


def total_zeros_code(total_coeff, total_zeros, chroma_dc):
    table = CHROMA_DC_TOTAL_ZEROS if chroma_dc else TOTAL_ZEROS
    return table[total_coeff - 1][total_zeros]


def run_before_code(zeros_left, run_before):
    return RUN_BEFORE[min(zeros_left, 7) - 1][run_before]


def _decode_map(entries):
    """{(length, code): symbol} for a list of ((length, code), symbol)."""
    result = {}
    for (length, code), symbol in entries:
        if length:
            result[(length, code)] = symbol
    return result


COEFF_TOKEN_DECODE = [
    _decode_map(((table[total][ones], (total, ones))
                 for total in range(len(table)) for ones in range(4)))
    for table in COEFF_TOKEN
]
TOTAL_ZEROS_DECODE = [_decode_map(((code, zeros) for zeros, code in enumerate(row)))
                      for row in TOTAL_ZEROS]
CHROMA_DC_TOTAL_ZEROS_DECODE = [
    _decode_map(((code, zeros) for zeros, code in enumerate(row)))
    for row in CHROMA_DC_TOTAL_ZEROS
]
RUN_BEFORE_DECODE = [_decode_map(((code, run) for run, code in enumerate(row)))
                     for row in RUN_BEFORE]


def range_lps(state, range_value):
    return RANGE_TAB_LPS[state][(range_value >> 6) & 3]


__all__ = [
    "CONTEXT_COUNT", "INIT_I", "INIT_P", "init_state", "init_value",
    "COEFF_TOKEN", "TOTAL_ZEROS", "CHROMA_DC_TOTAL_ZEROS", "RUN_BEFORE",
    "CBP_INTRA", "CBP_INTER", "RANGE_TAB_LPS", "TRANS_IDX_LPS",
    "TRANS_IDX_MPS", "CTX_OFFSET", "CTX_BLOCK_CAT_OFFSET", "MAX_NUM_COEFF",
    "SIGNIFICANT_8X8_INC", "LAST_8X8_INC", "coeff_token_code",
    "coeff_token_table_index", "total_zeros_code", "run_before_code",
    "range_lps",
]
