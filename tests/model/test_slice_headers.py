"""Long slice headers, and header errors found after the slice was accepted."""

import pytest

from model import elements as el
from model.bits import BitWriter, add_emulation_prevention, bits_to_bytes
from model.cavlc_writer import SliceWriter, write_pps, write_sps
from model.transcoder import SLICE_DATA_ERROR, START_CODE, transcode_packets
from streamtools import verify_cabac

WIDTH = 2
HEIGHT = 2
PIC_INIT_QP = 26


class Header:
    """Slice header fields written one by one, each kept with its bits."""

    def __init__(self, nal_byte):
        self.fields = []
        self.fault = None
        self.u("nal_header", 8, nal_byte)

    def _add(self, name, write):
        writer = BitWriter()
        write(writer)
        self.fields.append((name, writer.bits))

    def u(self, name, count, value):
        self._add(name, lambda writer: writer.u(count, value))

    def ue(self, name, value):
        self._add(name, lambda writer: writer.ue(value))

    def se(self, name, value):
        self._add(name, lambda writer: writer.se(value))

    def raw(self, name, bits):
        self.fields.append((name, list(bits)))

    def index(self, name):
        names = [field for field, _ in self.fields]
        return names.index(name) if name in names else None

    def mark_fault(self):
        self.fault = len(self.fields) - 1

    def bits(self):
        return [bit for _, bits in self.fields for bit in bits]


def parameter_sets():
    sps, sps_fields = write_sps(width_mbs=WIDTH, height_mbs=HEIGHT, log2_max_frame_num=16,
                                poc_type=0, log2_max_poc_lsb=16, max_num_ref_frames=16)
    pps, pps_fields = write_pps(num_ref_idx_default_minus1=15, weighted_pred_flag=1,
                                pic_init_qp=PIC_INIT_QP)
    idr = SliceWriter(sps_fields, pps_fields, 2, idr=True)
    for _ in range(WIDTH * HEIGHT):
        idr.macroblock({"type": "i_16x16", "prediction": 2})
    return [sps, pps, idr.finish()]


def long_p_header(modification_idc=1, operation=None, qp_delta=-26, deblocking_idc=0,
                  num_ref_idx_minus1=15, long_code=None):
    """A P slice header of about 2,600 bits under the parameter sets above.

    The keywords put one fault in: an out-of-range modification idc or
    memory_management_control_operation, qp_delta or deblocking idc, and
    long_code names a field written with 32 leading zeros.
    """
    header = Header(0x41)

    def code(name, value, signed=False):
        if name == long_code:
            header.raw(name, [0] * 32 + [1] + [0] * 32)
        elif signed:
            header.se(name, value)
        else:
            header.ue(name, value)

    code("first_mb_in_slice", 0)
    code("slice_type", 5)
    code("pic_parameter_set_id", 0)
    header.u("frame_num", 16, 0xFFFF)
    header.u("pic_order_cnt_lsb", 16, 0xFFFE)
    header.u("num_ref_idx_active_override_flag", 1, 1)
    code("num_ref_idx_l0_active_minus1", num_ref_idx_minus1)
    if num_ref_idx_minus1 > 31:
        header.mark_fault()

    header.u("ref_pic_list_modification_flag_l0", 1, 1)
    for entry in range(16):
        code("modification_of_pic_nums_idc", modification_idc if entry == 8 else 1)
        if entry == 8 and modification_idc > 3:
            header.mark_fault()
        code("abs_diff_pic_num_minus1", 65535)
    code("modification_of_pic_nums_idc", 3)

    code("luma_log2_weight_denom", 7)
    code("chroma_log2_weight_denom", 7)
    for reference in range(16):
        header.u("luma_weight_l0_flag", 1, 1)
        header.se("luma_weight_l0", -128)
        header.se("luma_offset_l0", -128 + reference)
        header.u("chroma_weight_l0_flag", 1, 1)
        for _ in range(2):
            header.se("chroma_weight_l0", -128)
            header.se("chroma_offset_l0", 127 - reference)

    header.u("adaptive_ref_pic_marking_mode_flag", 1, 1)
    code("memory_management_control_operation", 4)
    code("max_long_term_frame_idx_plus1", 16)
    for index in range(16):
        code("memory_management_control_operation", 3)
        code("difference_of_pic_nums_minus1", 15 - index)
        code("long_term_frame_idx", 15)
    if operation is not None:
        code("memory_management_control_operation", operation)
        if operation > 6:
            header.mark_fault()
    code("memory_management_control_operation", 0)

    header.se("slice_qp_delta", qp_delta)
    if not 0 <= PIC_INIT_QP + qp_delta <= 51:
        header.mark_fault()
    code("disable_deblocking_filter_idc", deblocking_idc)
    if deblocking_idc > 2:
        header.mark_fault()
    code("slice_alpha_c0_offset_div2", -6, signed=True)
    code("slice_beta_offset_div2", -6, signed=True)
    return header


def slice_rbsp(header):
    """The header, every macroblock skipped, and rbsp_trailing_bits."""
    writer = BitWriter()
    writer.bit_list(header.bits())
    writer.ue(WIDTH * HEIGHT)
    writer.trailing_bits()
    return writer.to_bytes()


def run(slice_nal):
    nals = parameter_sets() + [slice_nal]
    return transcode_packets([(0, 0, START_CODE + nal) for nal in nals], lanes=1)


def cut_packet(header, sent):
    """Output of a slice whose header stops after `sent` fields: those fields,
    cabac_init_idc before slice_qp_delta if the header got that far, a 1 bit
    and ones to the byte."""
    qp_index = header.index("slice_qp_delta")
    bits = []
    for index, (_, field_bits) in enumerate(header.fields[:sent]):
        if index == qp_index:
            bits.append(1)
        bits.extend(field_bits)
    if sent == qp_index:
        bits.append(1)
    bits.append(1)
    while len(bits) % 8:
        bits.append(1)
    return START_CODE + add_emulation_prevention(bits_to_bytes(bits))


def slice_elements(result):
    elements = result.lanes[0].elements
    start = max(index for index, element in enumerate(elements) if element.kind == el.NAL_START)
    return [(e.kind, e.value, e.aux) for e in elements[start:]]


def check_cut(result, header, sent):
    assert result.slice_data_error == 1
    assert result.error_flags == 1 << SLICE_DATA_ERROR
    assert len(result.packets) == 4, "the cut slice must leave as a packet"
    assert result.packets[-1][1] == cut_packet(header, sent)
    elements = slice_elements(result)
    assert elements[-3:] == [(el.RAW, 1, 1), (el.ALIGN_ONES, 0, 0), (el.NAL_END, 0, 0)]
    assert el.SLICE_START not in [kind for kind, _, _ in elements]


def test_long_header_transcoded_whole():
    header = long_p_header()
    length = len(header.bits())
    assert length > 2500, length
    result = run(slice_rbsp(header))
    assert result.slice_data_error == 0 and result.pass_through == 0
    assert result.error_flags == 0
    assert len(result.packets) == 4

    # every header bit comes out, with cabac_init_idc ahead of slice_qp_delta
    qp_start = sum(len(bits) for _, bits in header.fields[:header.index("slice_qp_delta")])
    expected = header.bits()
    expected.insert(qp_start, 1)
    output_bits = []
    for kind, value, aux in slice_elements(result):
        if kind == el.SLICE_START:
            break
        if kind == el.RAW:
            output_bits.extend((value >> shift) & 1 for shift in range(aux - 1, -1, -1))
    assert output_bits == expected
    assert verify_cabac(result.lanes[0].elements) > 0


def _cut(header, rbsp, before_qp):
    """The slice cut to whole bytes so that its last 1 bit falls before
    slice_qp_delta, or after it but inside the header."""
    qp_index = header.index("slice_qp_delta")
    ends = []
    position = 0
    for _, bits in header.fields:
        position += len(bits)
        ends.append(position)
    qp_start = ends[qp_index - 1]
    for length in range(len(rbsp) - 1, 1, -1):
        data = rbsp[:length]
        last_byte = data[-1]
        if not last_byte:
            continue
        limit = 8 * length - 1 - ((last_byte & -last_byte).bit_length() - 1)
        wanted = limit < qp_start if before_qp else ends[qp_index] <= limit < ends[-1]
        if wanted:
            sent = sum(1 for end in ends if end <= limit)
            return data, sent
    raise AssertionError("no cut position found")


@pytest.mark.parametrize("before_qp", [True, False])
def test_cut_inside_header(before_qp):
    header = long_p_header()
    data, sent = _cut(header, slice_rbsp(header), before_qp)
    assert (sent < header.index("slice_qp_delta")) == before_qp
    check_cut(run(data), header, sent)


FAULTS = {
    "mmco 7": dict(operation=7),
    "modification idc 4": dict(modification_idc=4),
    "SliceQPY 52": dict(qp_delta=52 - PIC_INIT_QP),
    "SliceQPY -1": dict(qp_delta=-1 - PIC_INIT_QP),
    "deblocking idc 3": dict(deblocking_idc=3),
    "num_ref_idx 32": dict(num_ref_idx_minus1=32),
}


@pytest.mark.parametrize("name", list(FAULTS))
def test_value_out_of_range(name):
    header = long_p_header(**FAULTS[name])
    check_cut(run(slice_rbsp(header)), header, header.fault + 1)


@pytest.mark.parametrize("field", ["abs_diff_pic_num_minus1", "slice_alpha_c0_offset_div2"])
def test_code_too_long(field):
    header = long_p_header(long_code=field)
    check_cut(run(slice_rbsp(header)), header, header.index(field))


def test_qp_delta_cut_gets_cabac_init_idc():
    header = long_p_header(qp_delta=-20)
    qp_index = header.index("slice_qp_delta")
    writer = BitWriter()
    writer.bit_list([bit for _, bits in header.fields[:qp_index] for bit in bits])
    # slice_qp_delta's leading zeros run into the stop bit
    writer.u(3, 0)
    writer.trailing_bits()
    check_cut(run(writer.to_bytes()), header, qp_index)


def test_i_slice_header_cut():
    header = Header(0x45)
    header.ue("first_mb_in_slice", 0)
    header.ue("slice_type", 7)
    header.ue("pic_parameter_set_id", 0)
    header.u("frame_num", 16, 0)
    header.ue("idr_pic_id", 1000)
    writer = BitWriter()
    writer.bit_list(header.bits())
    writer.u(5, 0)
    writer.trailing_bits()
    # pic_order_cnt_lsb runs into the stop bit
    check_cut(run(writer.to_bytes()), header, len(header.fields))
