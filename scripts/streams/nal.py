"""NAL units in byte-stream form."""

from model_link import escape, unescape, split

SLICE = 1
IDR = 5
SEI = 6
SPS = 7
PPS = 8
AUD = 9


def join(units):
    return b"".join(b"\x00\x00\x00\x01" + unit for unit in units)


def unit(nal_type, rbsp, ref_idc=3):
    """A whole NAL unit from its type and RBSP."""
    return bytes([(ref_idc << 5) | nal_type]) + escape(rbsp)


def kind(nal_unit):
    return nal_unit[0] & 0x1F


def ref_idc(nal_unit):
    return (nal_unit[0] >> 5) & 3
