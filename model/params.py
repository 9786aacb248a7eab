"""SPS and PPS parsing, scope checks and the PPS patch."""

from .bits import BitReader, DataEnd

# High-profile family: the SPS carries chroma_format_idc and bit depths, and
# the profile allows CABAC. Other profiles are out of scope.
HIGH_PROFILES = (100, 110, 122, 244)
MAX_WIDTH_MBS = 256


class SyntaxFault(Exception):
    """A value outside the range the syntax allows."""


def _check(condition):
    if not condition:
        raise SyntaxFault()


def _skip_scaling_list(reader, size):
    last_scale = 8
    next_scale = 8
    for _ in range(size):
        if next_scale != 0:
            delta = reader.se()
            _check(-128 <= delta <= 127)
            next_scale = (last_scale + delta + 256) % 256
        last_scale = last_scale if next_scale == 0 else next_scale


def parse_sps(rbsp):
    """Parse an SPS RBSP (NAL header byte included).

    Returns a dict with the fields the slice parser needs and `in_scope`.
    A truncated or malformed SPS comes back with `in_scope` False.
    """
    sps = {"in_scope": False, "sps_id": None}
    reader = BitReader(rbsp)
    try:
        reader.u(8)
        profile_idc = reader.u(8)
        reader.u(8)
        reader.u(8)
        sps["profile_idc"] = profile_idc
        sps_id = reader.ue()
        _check(sps_id <= 31)
        sps["sps_id"] = sps_id

        chroma_format_idc = 1
        bit_depth_luma = 8
        bit_depth_chroma = 8
        bypass = 0
        if profile_idc in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135):
            chroma_format_idc = reader.ue()
            _check(chroma_format_idc <= 3)
            if chroma_format_idc == 3:
                reader.u(1)
            bit_depth_luma = reader.ue() + 8
            bit_depth_chroma = reader.ue() + 8
            bypass = reader.u(1)
            if reader.u(1):
                for index in range(8 if chroma_format_idc != 3 else 12):
                    if reader.u(1):
                        _skip_scaling_list(reader, 16 if index < 6 else 64)

        log2_max_frame_num = reader.ue() + 4
        _check(log2_max_frame_num <= 16)
        poc_type = reader.ue()
        _check(poc_type <= 2)
        sps["log2_max_frame_num"] = log2_max_frame_num
        sps["poc_type"] = poc_type
        sps["log2_max_poc_lsb"] = 0
        sps["delta_pic_order_always_zero_flag"] = 0
        if poc_type == 0:
            sps["log2_max_poc_lsb"] = reader.ue() + 4
            _check(sps["log2_max_poc_lsb"] <= 16)
        elif poc_type == 1:
            sps["delta_pic_order_always_zero_flag"] = reader.u(1)
            reader.se()
            reader.se()
            cycle = reader.ue()
            _check(cycle <= 255)
            for _ in range(cycle):
                reader.se()
        reader.ue()
        reader.u(1)
        width_mbs = reader.ue() + 1
        height_map_units = reader.ue() + 1
        frame_mbs_only = reader.u(1)
        sps["width_mbs"] = width_mbs
        sps["height_mbs"] = height_map_units * (2 - frame_mbs_only)
        sps["frame_mbs_only_flag"] = frame_mbs_only
    except (DataEnd, ValueError, SyntaxFault):
        return sps

    sps["in_scope"] = (profile_idc in HIGH_PROFILES
                       and chroma_format_idc == 1
                       and bit_depth_luma == 8
                       and bit_depth_chroma == 8
                       and bypass == 0
                       and frame_mbs_only == 1
                       and width_mbs <= MAX_WIDTH_MBS)
    return sps


def parse_pps(rbsp):
    """Parse a PPS RBSP up to transform_8x8_mode_flag.

    Returns a dict, with `parsed` False when the PPS is truncated or
    malformed, and `entropy_bit` the bit position of
    entropy_coding_mode_flag in the RBSP.
    """
    pps = {"parsed": False, "pps_id": None}
    reader = BitReader(rbsp)
    try:
        reader.u(8)
        pps["pps_id"] = reader.ue()
        _check(pps["pps_id"] <= 255)
        pps["sps_id"] = reader.ue()
        _check(pps["sps_id"] <= 31)
        pps["entropy_bit"] = reader.position
        pps["entropy_coding_mode_flag"] = reader.u(1)
        pps["bottom_field_pic_order_in_frame_present_flag"] = reader.u(1)
        pps["num_slice_groups_minus1"] = reader.ue()
        if pps["num_slice_groups_minus1"] != 0:
            # slice groups are out of scope; nothing further is needed
            pps["parsed"] = True
            return pps
        pps["num_ref_idx_l0_default_active_minus1"] = reader.ue()
        _check(pps["num_ref_idx_l0_default_active_minus1"] <= 31)
        reader.ue()
        pps["weighted_pred_flag"] = reader.u(1)
        pps["weighted_bipred_idc"] = reader.u(2)
        pps["pic_init_qp"] = 26 + reader.se()
        _check(0 <= pps["pic_init_qp"] <= 51)
        reader.se()
        reader.se()
        pps["deblocking_filter_control_present_flag"] = reader.u(1)
        pps["constrained_intra_pred_flag"] = reader.u(1)
        pps["redundant_pic_cnt_present_flag"] = reader.u(1)
        pps["transform_8x8_mode_flag"] = 0
        if reader.more_rbsp_data():
            pps["transform_8x8_mode_flag"] = reader.u(1)
    except (DataEnd, ValueError, SyntaxFault):
        return pps
    pps["parsed"] = True
    return pps


def pps_in_scope(pps, sps):
    """True when the PPS can be patched for CABAC under the held SPS."""
    return (pps["parsed"]
            and pps["entropy_coding_mode_flag"] == 0
            and pps["num_slice_groups_minus1"] == 0
            and pps["pps_id"] <= 5
            and sps is not None
            and sps["in_scope"]
            and sps["sps_id"] == pps["sps_id"])


def patch_pps(rbsp, pps):
    """The PPS RBSP with entropy_coding_mode_flag set to 1."""
    data = bytearray(rbsp)
    position = pps["entropy_bit"]
    data[position >> 3] |= 0x80 >> (position & 7)
    return bytes(data)
