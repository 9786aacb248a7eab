"""Block-level model: input packets or beats in, output packets and counters out."""

from .bits import add_emulation_prevention, remove_emulation_prevention, start_code_split
from .lane import ChannelState, Lane

MAX_LANES = 4
CHANNELS = 64
START_CODE = b"\x00\x00\x00\x01"
WORD_MASK = 0xFFFFFFFF

# ID register and the CONTROL bits that each revision acts on
ID_NAME = 0x455458
COUNTER_CLEAR = 0
ERROR_COUNTER_CLEAR = 1
CONTROL_BITS = {0x11: 1 << COUNTER_CLEAR,
                0x12: 1 << COUNTER_CLEAR | 1 << ERROR_COUNTER_CLEAR}

# ERROR_FLAGS bits
BAD_LANE = 0
CHANNEL_SWITCH = 1
BAD_START_CODE = 2
SLICE_DROPPED = 3
SLICE_DATA_ERROR = 4
OUT_OF_SCOPE = 5


class TranscodeResult:
    """Output packets and register values after a run."""

    def __init__(self, lanes):
        self.lanes = [Lane() for _ in range(lanes)]
        self.packets = []
        self.bad_lane = 0
        self.channel_switch = 0
        self.bad_start_code = 0
        self.slice_dropped = 0
        self.slice_data_error = 0
        self.pass_through = 0
        self.error_flags = 0
        self.flagged = 0

    def clear_error_counters(self):
        self.bad_lane = 0
        self.channel_switch = 0
        self.bad_start_code = 0
        self.slice_dropped = 0
        self.slice_data_error = 0
        self.pass_through = 0

    def clear_lane_counters(self):
        # LANE_BUSY is not modelled
        for lane in self.lanes:
            lane.back.bin_count = 0
            lane.back.mb_count = 0
            lane.nal_count = 0

    def write_control(self, value, revision):
        """Apply a write of `value` to CONTROL on a part of `revision`.

        Bits that the revision does not act on are ignored, and no write
        touches ERROR_FLAGS or the flagged channels.
        """
        value &= _control_bits(revision)
        if value >> COUNTER_CLEAR & 1:
            self.clear_error_counters()
            self.clear_lane_counters()
        elif value >> ERROR_COUNTER_CLEAR & 1:
            self.clear_error_counters()

    def per_channel(self):
        """{channel: [packet bytes, ...]} in each channel's order."""
        result = {}
        for channel, data in self.packets:
            result.setdefault(channel, []).append(data)
        return result

    def lane_counts(self, lane):
        """(LANE_BINS, LANE_NALS, LANE_MBS) of one lane, zeros past LANES."""
        if lane >= len(self.lanes):
            return (0, 0, 0)
        model = self.lanes[lane]
        return (model.back.bin_count & WORD_MASK, model.nal_count & WORD_MASK,
                model.back.mb_count & WORD_MASK)

    def counts_words(self):
        """The 21 words of counts.hex in their listed order."""
        words = []
        for lane in range(MAX_LANES):
            words.extend(self.lane_counts(lane))
        words.extend(value & WORD_MASK for value in (
            self.bad_lane, self.channel_switch, self.bad_start_code,
            self.slice_dropped, self.slice_data_error, self.pass_through))
        words.append(self.error_flags)
        words.append(self.flagged & WORD_MASK)
        words.append(self.flagged >> 32 & WORD_MASK)
        return words

    def expected_words(self):
        """The 12-bit words of expected.hex."""
        words = []
        for channel, data in self.packets:
            words.append(0x100 | channel)
            words.extend(data)
            words.append(0x200)
        words.append(0x300)
        return words


def _control_bits(revision):
    if revision not in CONTROL_BITS:
        raise ValueError(f"unknown revision {revision:#04x}")
    return CONTROL_BITS[revision]


def id_word(revision):
    """The value that ID reads on a part of `revision`."""
    _control_bits(revision)
    return ID_NAME << 8 | revision


def transcode_packets(packets, lanes=3):
    """Run input packets through the block.

    `packets` is a list of (tdest, tid, packet bytes) in the order the
    packets' first beats are accepted; packet bytes are as on the link,
    start code first. Returns a TranscodeResult.
    """
    result = TranscodeResult(lanes)
    channels = {}
    tickets = {}
    for tdest, tid, data in packets:
        if tdest >= lanes:
            result.bad_lane += max(1, (len(data) + 7) // 8)
            result.error_flags |= 1 << BAD_LANE
            continue
        ticket = tickets.get(tid, 0)
        tickets[tid] = (ticket + 1) & 0xFF
        ok, nal = start_code_split(data)
        if not ok:
            result.bad_start_code += 1
            result.error_flags |= 1 << BAD_START_CODE
            continue

        state = channels.setdefault(tid, ChannelState())
        rbsp = remove_emulation_prevention(nal)
        output, events = result.lanes[tdest].process(state, rbsp, tid, ticket)
        if output is not None:
            result.packets.append((tid, START_CODE + add_emulation_prevention(output)))

        result.slice_dropped += events.slice_dropped
        result.slice_data_error += events.slice_data_error
        result.pass_through += events.pass_through
        if events.slice_dropped:
            result.error_flags |= 1 << SLICE_DROPPED
        if events.slice_data_error:
            result.error_flags |= 1 << SLICE_DATA_ERROR
        if events.out_of_scope:
            result.error_flags |= 1 << OUT_OF_SCOPE
            result.flagged |= 1 << tid
    return result


def transcode_beats(beats, lanes=3):
    """Run link beats through the block.

    `beats` is a list of (data bytes, tlast, tid, tdest) with only the valid
    bytes in `data`. Beats for a lane of LANES or more are discarded, and so
    is the data of a beat whose tid differs from its packet's first beat
    (its TLAST still ends the packet). A packet with no TLAST is never
    finished and has no effect.
    """
    open_packets = {}
    finished = []
    bad_lane = 0
    channel_switch = 0
    for order, (data, last, tid, tdest) in enumerate(beats):
        if tdest >= lanes:
            bad_lane += 1
            continue
        packet = open_packets.get(tdest)
        if packet is None:
            packet = [order, tid, bytearray()]
            open_packets[tdest] = packet
        if tid != packet[1]:
            channel_switch += 1
        else:
            packet[2].extend(data)
        if last:
            finished.append(packet)
            del open_packets[tdest]

    finished.sort(key=lambda packet: packet[0])
    lane_of = {}
    for order, (data, last, tid, tdest) in enumerate(beats):
        lane_of[order] = tdest
    result = transcode_packets([(lane_of[order], tid, bytes(data))
                                for order, tid, data in finished], lanes)
    result.bad_lane += bad_lane
    result.channel_switch += channel_switch
    if bad_lane:
        result.error_flags |= 1 << BAD_LANE
    if channel_switch:
        result.error_flags |= 1 << CHANNEL_SWITCH
    return result


def packets_to_beats(packets):
    """Split (tdest, tid, bytes) packets into (data, tlast, tid, tdest) beats, one packet after another."""
    beats = []
    for tdest, tid, data in packets:
        for index in range(0, len(data), 8):
            chunk = bytes(data[index:index + 8])
            beats.append((chunk, index + 8 >= len(data), tid, tdest))
    return beats


def transcode_stream(stream):
    """Single-channel byte stream in, output byte stream and result out (lane 0, channel 0)."""
    from .bits import split_byte_stream
    packets = [(0, 0, START_CODE + nal) for nal in split_byte_stream(stream)]
    result = transcode_packets(packets, lanes=1)
    return b"".join(data for channel, data in result.packets), result
