"""Slice header parsing with the bit span of every field kept for the copy."""

from .bits import DataEnd
from .params import SyntaxFault, _check

SLICE_P = 0
SLICE_B = 1
SLICE_I = 2
SLICE_SP = 3
SLICE_SI = 4


class HeaderReader:
    """Reads fields and records each one's bits as a separate field."""

    def __init__(self, reader):
        self.reader = reader
        self.fields = []

    def _record(self, name, start):
        bits = []
        for position in range(start, self.reader.position):
            byte = self.reader.data[position >> 3]
            bits.append((byte >> (7 - (position & 7))) & 1)
        self.fields.append((name, bits))

    def u(self, name, count):
        start = self.reader.position
        value = self.reader.u(count)
        self._record(name, start)
        return value

    def ue(self, name):
        start = self.reader.position
        value = self.reader.ue()
        self._record(name, start)
        return value

    def se(self, name):
        start = self.reader.position
        value = self.reader.se()
        self._record(name, start)
        return value


def parse_slice_start(reader):
    """first_mb_in_slice, slice_type and pic_parameter_set_id."""
    header = HeaderReader(reader)
    values = {}
    values["nal_header"] = header.u("nal_header", 8)
    values["first_mb_in_slice"] = header.ue("first_mb_in_slice")
    slice_type = header.ue("slice_type")
    values["slice_type_raw"] = slice_type
    values["slice_type"] = slice_type % 5
    values["pps_id"] = header.ue("pic_parameter_set_id")
    return header, values


def parse_slice_rest(header, values, sps, pps):
    """The rest of an I or P slice header.

    Fills `values` and `header.fields`. A field that cannot be read raises
    DataEnd or ValueError before it is recorded; a value out of range raises
    SyntaxFault after its field is recorded.
    """
    nal_unit_type = values["nal_header"] & 0x1F
    nal_ref_idc = (values["nal_header"] >> 5) & 3
    idr = nal_unit_type == 5
    p_slice = values["slice_type"] == SLICE_P

    header.u("frame_num", sps["log2_max_frame_num"])
    if idr:
        header.ue("idr_pic_id")
    if sps["poc_type"] == 0:
        header.u("pic_order_cnt_lsb", sps["log2_max_poc_lsb"])
        if pps["bottom_field_pic_order_in_frame_present_flag"]:
            header.se("delta_pic_order_cnt_bottom")
    if sps["poc_type"] == 1 and not sps["delta_pic_order_always_zero_flag"]:
        header.se("delta_pic_order_cnt_0")
        if pps["bottom_field_pic_order_in_frame_present_flag"]:
            header.se("delta_pic_order_cnt_1")
    if pps["redundant_pic_cnt_present_flag"]:
        header.ue("redundant_pic_cnt")

    num_ref_idx_l0_active_minus1 = pps["num_ref_idx_l0_default_active_minus1"]
    if p_slice:
        if header.u("num_ref_idx_active_override_flag", 1):
            num_ref_idx_l0_active_minus1 = header.ue("num_ref_idx_l0_active_minus1")
            _check(num_ref_idx_l0_active_minus1 <= 31)
    values["num_ref_idx_l0_active_minus1"] = num_ref_idx_l0_active_minus1

    # ref_pic_list_modification
    if p_slice:
        if header.u("ref_pic_list_modification_flag_l0", 1):
            while True:
                idc = header.ue("modification_of_pic_nums_idc")
                _check(idc <= 3)
                if idc == 3:
                    break
                if idc in (0, 1):
                    header.ue("abs_diff_pic_num_minus1")
                else:
                    header.ue("long_term_pic_num")

    # pred_weight_table
    if p_slice and pps["weighted_pred_flag"]:
        header.ue("luma_log2_weight_denom")
        header.ue("chroma_log2_weight_denom")
        for _ in range(num_ref_idx_l0_active_minus1 + 1):
            if header.u("luma_weight_l0_flag", 1):
                header.se("luma_weight_l0")
                header.se("luma_offset_l0")
            if header.u("chroma_weight_l0_flag", 1):
                for _ in range(2):
                    header.se("chroma_weight_l0")
                    header.se("chroma_offset_l0")

    # dec_ref_pic_marking
    if nal_ref_idc != 0:
        if idr:
            header.u("no_output_of_prior_pics_flag", 1)
            header.u("long_term_reference_flag", 1)
        elif header.u("adaptive_ref_pic_marking_mode_flag", 1):
            while True:
                operation = header.ue("memory_management_control_operation")
                _check(operation <= 6)
                if operation == 0:
                    break
                if operation in (1, 3):
                    header.ue("difference_of_pic_nums_minus1")
                if operation == 2:
                    header.ue("long_term_pic_num")
                if operation in (3, 6):
                    header.ue("long_term_frame_idx")
                if operation == 4:
                    header.ue("max_long_term_frame_idx_plus1")

    values["qp_field_index"] = len(header.fields)
    slice_qp = pps["pic_init_qp"] + header.se("slice_qp_delta")
    _check(0 <= slice_qp <= 51)
    values["slice_qp"] = slice_qp

    if pps["deblocking_filter_control_present_flag"]:
        idc = header.ue("disable_deblocking_filter_idc")
        _check(idc <= 2)
        if idc != 1:
            header.se("slice_alpha_c0_offset_div2")
            header.se("slice_beta_offset_div2")
    return values


__all__ = ["parse_slice_start", "parse_slice_rest", "DataEnd", "SyntaxFault",
           "SLICE_P", "SLICE_B", "SLICE_I", "SLICE_SP", "SLICE_SI"]
