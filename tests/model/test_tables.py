"""Properties of the standard's tables as typed into the model."""

import pytest

from model import tables


def prefix_free(codes):
    words = [format(code, f"0{length}b") for length, code in codes if length]
    for first in words:
        for second in words:
            if first != second and second.startswith(first):
                return False
    return True


def kraft(codes):
    return sum(2.0 ** -length for length, code in codes if length)


def test_context_init_shape():
    assert len(tables.INIT_I) == len(tables.INIT_P) == tables.CONTEXT_COUNT == 460
    assert [index for index, value in enumerate(tables.INIT_I) if value is None] == \
        list(range(11, 60)) + [276]
    assert [index for index, value in enumerate(tables.INIT_P) if value is None] == [276]
    for value in tables.INIT_I + tables.INIT_P:
        if value is not None:
            m, n = value
            assert -128 <= m <= 127 and -128 <= n <= 127


def test_context_init_shared_ranges():
    # ctxIdx 0..10 and 60..69 have one column for every slice type
    assert tables.INIT_I[0:11] == tables.INIT_P[0:11]
    assert tables.INIT_I[60:70] == tables.INIT_P[60:70]
    assert tables.INIT_I[60] == (0, 41)
    assert tables.INIT_P[399:402] == [(12, 40), (11, 51), (14, 59)]


@pytest.mark.parametrize("qp", [0, 12, 26, 40, 51])
def test_context_init_states(qp):
    for p_slice in (False, True):
        for index in range(460):
            state, mps = tables.init_state(index, p_slice, qp)
            assert 0 <= state <= 63 and mps in (0, 1)
            if index != 276:
                assert state <= 62
    assert tables.init_state(276, False, 30) == (63, 0)
    # m = 20, n = -15 at QP 26: preCtxState 17
    assert tables.init_state(0, False, 26) == (46, 0)


def test_range_table():
    rows = tables.RANGE_TAB_LPS
    assert len(rows) == 64 and all(len(row) == 4 for row in rows)
    assert rows[0] == [128, 176, 208, 240] and rows[63] == [2, 2, 2, 2]
    for row in rows:
        assert row == sorted(row)
    for column in range(4):
        values = [row[column] for row in rows[:63]]
        assert values == sorted(values, reverse=True)
        # each state shrinks the LPS range by roughly the factor 0.949
        for upper, lower in zip(values, values[1:]):
            assert 0.85 < lower / upper <= 1.0


def test_state_transitions():
    assert len(tables.TRANS_IDX_LPS) == len(tables.TRANS_IDX_MPS) == 64
    assert tables.TRANS_IDX_LPS[0] == 0 and tables.TRANS_IDX_LPS[63] == 63
    assert tables.TRANS_IDX_MPS[62] == 62 and tables.TRANS_IDX_MPS[63] == 63
    for state in range(63):
        assert tables.TRANS_IDX_LPS[state] <= state
        assert tables.TRANS_IDX_MPS[state] == min(state + 1, 62)


def test_coeff_token():
    counts = [62, 62, 62, 62, 14]
    for table, count in zip(tables.COEFF_TOKEN, counts):
        codes = [entry for row in table for entry in row]
        assert sum(1 for length, code in codes if length) == count
        assert prefix_free(codes)
        assert kraft(codes) <= 1.0
        for total, row in enumerate(table):
            for ones, (length, code) in enumerate(row):
                assert bool(length) == (ones <= min(total, 3))
    assert tables.coeff_token_code(0, 0, 0) == (1, 1)
    assert tables.coeff_token_code(1, 1, 1) == (2, 1)
    assert tables.coeff_token_code(3, 0, 0) == (2, 3)
    assert tables.coeff_token_code(9, 0, 0) == (6, 3)
    assert tables.coeff_token_code(8, 16, 3) == (6, 0x3F)
    assert tables.coeff_token_code(-1, 0, 0) == (2, 1)
    assert max(length for table in tables.COEFF_TOKEN for row in table
               for length, code in row) == 16


def test_total_zeros_and_runs():
    assert len(tables.TOTAL_ZEROS) == 15
    for index, row in enumerate(tables.TOTAL_ZEROS):
        assert len(row) == 16 - index
        assert prefix_free(row)
        assert kraft(row) == pytest.approx(1.0 if index else 1.0 - 2 ** -9)
    for index, row in enumerate(tables.CHROMA_DC_TOTAL_ZEROS):
        assert len(row) == 4 - index
        assert prefix_free(row) and kraft(row) == 1.0
    for index, row in enumerate(tables.RUN_BEFORE):
        assert len(row) == (index + 2 if index < 6 else 15)
        assert prefix_free(row)
        assert kraft(row) == pytest.approx(1.0 if index < 6 else 1.0 - 2 ** -11)


def test_coded_block_pattern_maps():
    assert sorted(tables.CBP_INTRA) == list(range(48))
    assert sorted(tables.CBP_INTER) == list(range(48))
    assert tables.CBP_INTRA[0] == 47 and tables.CBP_INTER[0] == 0
    assert tables.CBP_INTRA[3] == 0 and tables.CBP_INTER[1] == 16


def test_context_offsets():
    offsets = tables.CTX_OFFSET
    category = tables.CTX_BLOCK_CAT_OFFSET
    assert offsets["coded_block_flag"] + category["coded_block_flag"][4] + 3 < \
        offsets["significant_coeff_flag"]
    # cat 4 uses 14 significance and last contexts, cat 3 three
    assert offsets["significant_coeff_flag"] + category["significant_coeff_flag"][4] + 13 < \
        offsets["last_significant_coeff_flag"]
    assert offsets["last_significant_coeff_flag"] + category["last_significant_coeff_flag"][4] + 13 < \
        offsets["coeff_abs_level_minus1"]
    assert offsets["coeff_abs_level_minus1"] + category["coeff_abs_level_minus1"][4] + 9 == 275
    assert max(tables.SIGNIFICANT_8X8_INC) == 14 and max(tables.LAST_8X8_INC) == 8
    assert offsets["significant_coeff_flag_8x8"] + 14 < offsets["last_significant_coeff_flag_8x8"]
    assert offsets["last_significant_coeff_flag_8x8"] + 8 < offsets["coeff_abs_level_minus1_8x8"]
    assert offsets["coeff_abs_level_minus1_8x8"] + 9 == 435


def test_8x8_significance_tables():
    assert len(tables.SIGNIFICANT_8X8_INC) == 63 and len(tables.LAST_8X8_INC) == 63
    assert tables.LAST_8X8_INC == sorted(tables.LAST_8X8_INC)
    assert set(tables.SIGNIFICANT_8X8_INC) == set(range(15))
