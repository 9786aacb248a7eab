"""One transcode lane: NAL dispatch, parameter sets and the slice path."""

from .back import LaneBack
from .bits import BitReader, DataEnd, bytes_to_bits
from .elements import (ALIGN_ONES, NAL_END, NAL_START, SLICE_START, Element,
                       raw_elements)
from .front import SliceFront
from .params import SyntaxFault, parse_pps, parse_sps, patch_pps, pps_in_scope
from .slice_header import SLICE_I, SLICE_P, parse_slice_rest, parse_slice_start

NAL_SLICE = 1
NAL_IDR = 5
NAL_SPS = 7
NAL_PPS = 8
PPS_SLOTS = 6


class ChannelState:
    """Parameter sets held for one channel."""

    def __init__(self):
        self.sps = None
        self.pps = [None] * PPS_SLOTS


class NalEvents:
    """What one NAL unit did to the error counters and flags."""

    def __init__(self):
        self.slice_dropped = 0
        self.slice_data_error = 0
        self.pass_through = 0
        self.out_of_scope = 0


class Lane:
    """Front and back of one lane, with the trace of everything it did."""

    def __init__(self):
        self.back = LaneBack()
        self.elements = []
        self.blocks = []
        self.block_8x8 = []
        self.nal_count = 0
        self.stats = {}

    @property
    def bins(self):
        return self.back.bins

    def _emit(self, element):
        self.elements.append(element)
        self.back.element(element)

    def _close_block(self, coefficients, transform_8x8):
        self.blocks.append(list(coefficients))
        self.block_8x8.append(bool(transform_8x8))

    def process(self, state, rbsp, channel, ticket):
        """Handle one NAL unit's RBSP.

        Returns (output RBSP or None when dropped, NalEvents).
        """
        events = NalEvents()
        self.nal_count += 1
        if not rbsp:
            self._drop(channel, ticket)
            return None, events

        nal_type = rbsp[0] & 0x1F
        if nal_type == NAL_SPS:
            sps = parse_sps(rbsp)
            state.sps = sps
            if not sps["in_scope"]:
                events.out_of_scope = 1
            return self._copy(rbsp, channel, ticket), events

        if nal_type == NAL_PPS:
            pps = parse_pps(rbsp)
            pps_id = pps["pps_id"]
            if pps_in_scope(pps, state.sps):
                pps["patched"] = True
                state.pps[pps_id] = pps
                return self._copy(patch_pps(rbsp, pps), channel, ticket), events
            pps["patched"] = False
            if pps_id is not None and pps_id < PPS_SLOTS:
                state.pps[pps_id] = pps
            if pps_id is None or pps_id < PPS_SLOTS:
                events.out_of_scope = 1
            return self._copy(rbsp, channel, ticket), events

        if nal_type in (NAL_SLICE, NAL_IDR):
            return self._slice(state, rbsp, channel, ticket, events)

        return self._copy(rbsp, channel, ticket), events

    def _drop(self, channel, ticket):
        self._emit(Element(NAL_START, channel | (ticket << 8)))
        self._emit(Element(NAL_END))

    def _copy(self, rbsp, channel, ticket):
        self._emit(Element(NAL_START, channel | (ticket << 8) | (1 << 16)))
        bits = bytes_to_bits(rbsp)
        self._emit(raw_elements(bits[:8])[0])
        for element in raw_elements(bits[8:]):
            self._emit(element)
        self._emit(Element(NAL_END))
        return self._last_output()

    def _last_output(self):
        return self.back.finished[-1][2]

    def _slice(self, state, rbsp, channel, ticket, events):
        reader = BitReader(rbsp)
        try:
            header, values = parse_slice_start(reader)
        except (DataEnd, ValueError, SyntaxFault):
            events.pass_through = 1
            return self._copy(rbsp, channel, ticket), events

        sps = state.sps
        pps = state.pps[values["pps_id"]] if values["pps_id"] < PPS_SLOTS else None
        if (pps is None or not pps["patched"] or sps is None or not sps["in_scope"]
                or sps["sps_id"] != pps["sps_id"]):
            events.pass_through = 1
            return self._copy(rbsp, channel, ticket), events

        if values["slice_type_raw"] <= 9 and values["slice_type"] not in (SLICE_I, SLICE_P):
            events.slice_dropped = 1
            self._drop(channel, ticket)
            return None, events

        if (values["slice_type_raw"] > 9
                or values["first_mb_in_slice"] >= sps["width_mbs"] * sps["height_mbs"]):
            events.slice_data_error = 1
            self._drop(channel, ticket)
            return None, events

        # The rest of the header is read once, with output. A field that
        # cannot be read is not sent, an out-of-range one is, and either ends
        # the packet after a 1 bit and ones to the byte.
        header_error = False
        try:
            parse_slice_rest(header, values, sps, pps)
        except (DataEnd, ValueError, SyntaxFault):
            header_error = True

        # header copy, with cabac_init_idc = 0 ahead of slice_qp_delta in P slices
        p_slice = values["slice_type"] == SLICE_P
        cabac_init_index = values.get("qp_field_index") if p_slice else None
        self._emit(Element(NAL_START, channel | (ticket << 8) | (1 << 16)))
        for index, (_, bits) in enumerate(header.fields):
            if index == cabac_init_index:
                self._emit(raw_elements([1])[0])
            for element in raw_elements(bits):
                self._emit(element)
        if cabac_init_index == len(header.fields):
            self._emit(raw_elements([1])[0])

        if header_error:
            self._emit(raw_elements([1])[0])
            self._emit(Element(ALIGN_ONES))
            self._emit(Element(NAL_END))
            events.slice_data_error = 1
            return self._last_output(), events

        self._emit(Element(ALIGN_ONES))
        self._emit(Element(SLICE_START, values["slice_qp"], 1 if p_slice else 0))

        front = SliceFront(reader, sps, pps, values, self._emit, self._close_block, self.stats)
        if front.run():
            events.slice_data_error = 1
        self._emit(Element(NAL_END))
        return self._last_output(), events
