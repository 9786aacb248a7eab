"""Element kinds of the stream from the lane front to the binarizer."""

RAW = 0
ALIGN_ONES = 1
SLICE_START = 2
MB_SKIP = 3
MB_TYPE_I = 4
MB_TYPE_P = 5
SUB_MB_TYPE = 6
TRANSFORM_8X8 = 7
CBP = 8
MB_QP_DELTA = 9
INTRA_MODE = 10
CHROMA_PRED = 11
REF_IDX = 12
MVD_X = 13
MVD_Y = 14
BLOCK = 15
END_OF_SLICE = 16
PCM_RESTART = 17
NAL_START = 18
NAL_END = 19

NAMES = [
    "RAW", "ALIGN_ONES", "SLICE_START", "MB_SKIP", "MB_TYPE_I", "MB_TYPE_P",
    "SUB_MB_TYPE", "TRANSFORM_8X8", "CBP", "MB_QP_DELTA", "INTRA_MODE",
    "CHROMA_PRED", "REF_IDX", "MVD_X", "MVD_Y", "BLOCK", "END_OF_SLICE",
    "PCM_RESTART", "NAL_START", "NAL_END",
]


class Element:
    """One element: kind, value and aux as on the interface.

    A BLOCK also carries its nonzero coefficients as (position, level)
    pairs, which in the hardware travel through the coefficient store.
    """

    __slots__ = ("kind", "value", "aux", "coefficients")

    def __init__(self, kind, value=0, aux=0, coefficients=None):
        self.kind = kind
        self.value = value
        self.aux = aux
        self.coefficients = coefficients

    def __repr__(self):
        return f"{NAMES[self.kind]}({self.value}, {self.aux})"


def raw_elements(bits):
    """RAW elements for a bit list, in chunks of at most 32 bits."""
    result = []
    for index in range(0, len(bits), 32):
        chunk = bits[index:index + 32]
        value = 0
        for bit in chunk:
            value = (value << 1) | bit
        result.append(Element(RAW, value, len(chunk)))
    return result
