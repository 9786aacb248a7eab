"""Link packets, beats and the bench's hex files."""

import random


class Packet:
    """One packet as the DMA sends it.

    lane may be LANES or more (discarded by the block). switch_beats lists
    beat positions inside the packet where a beat of another channel is put
    in, which the block discards. With switch_last the packet is ended by
    such a beat carrying TLAST, so its data must fill whole beats.
    """

    def __init__(self, lane, channel, data, switch_beats=(), switch_channel=63,
                 switch_last=False):
        self.lane = lane
        self.channel = channel
        self.data = bytes(data)
        self.switch_beats = tuple(switch_beats)
        self.switch_channel = switch_channel
        self.switch_last = switch_last
        if switch_last and len(self.data) % 8:
            raise ValueError("a packet ended by a channel switch needs whole beats")

    def beats(self):
        count = (len(self.data) + 7) // 8
        out = []
        for index in range(count):
            if index in self.switch_beats:
                out.append(self._switch_beat(False))
            chunk = self.data[8 * index:8 * index + 8]
            keep = (1 << len(chunk)) - 1
            last = index == count - 1 and not self.switch_last
            out.append(Beat(chunk, keep, last, self.channel, self.lane))
        if self.switch_last:
            out.append(self._switch_beat(True))
        return out

    def _switch_beat(self, last):
        return Beat(bytes(range(0xA0, 0xA8)), 0xFF, last, self.switch_channel, self.lane)


class Beat:
    def __init__(self, data, keep, last, channel, lane):
        self.data = data
        self.keep = keep
        self.last = last
        self.channel = channel
        self.lane = lane

    def word(self):
        value = int.from_bytes(self.data.ljust(8, b"\x00"), "little")
        value |= self.keep << 64
        value |= int(self.last) << 72
        value |= self.channel << 80
        value |= (self.lane & 3) << 88
        return value


def framed(nal_unit, start_code=4, leading_zeros=0):
    """A NAL unit behind its start code and optional zero bytes."""
    prefix = b"\x00" * leading_zeros
    prefix += b"\x00\x00\x00\x01" if start_code == 4 else b"\x00\x00\x01"
    return prefix + nal_unit


def interleave(packets, seed, burst=(1, 16)):
    """Order the beats of all packets for the input file.

    Lanes take turns in random bursts. Packets on one lane stay whole and in
    list order, and a channel opens its next packet only after the last one
    has closed, so each channel's order is the list order.
    """
    rng = random.Random(seed)
    queues = {}
    for order, packet in enumerate(packets):
        queues.setdefault(packet.lane, []).append([order, packet, packet.beats(), 0])
    finished = set()
    lanes = sorted(queues)
    out = []

    def ready(entry):
        order, packet, beats, sent = entry
        if sent:
            return True
        earlier = [o for o, p in enumerate(packets)
                   if o < order and p.channel == packet.channel]
        return all(o in finished for o in earlier)

    while any(queues.values()):
        candidates = [lane for lane in lanes if queues[lane] and ready(queues[lane][0])]
        lane = rng.choice(candidates)
        entry = queues[lane][0]
        for _ in range(rng.randint(*burst)):
            order, packet, beats, sent = entry
            out.append(beats[sent])
            entry[3] = sent + 1
            if entry[3] == len(beats):
                finished.add(order)
                queues[lane].pop(0)
                break
    return out


def write_input(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(f"{beat.word():024x}\n")


def write_expected(path, outputs):
    """outputs: (channel, bytes) in the order the model finished them."""
    with open(path, "w") as handle:
        for channel, data in outputs:
            handle.write(f"{0x100 | channel:03x}\n")
            for byte in data:
                handle.write(f"{byte:03x}\n")
            handle.write("200\n")
        handle.write("300\n")


def write_counts(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def read_input(path):
    beats = []
    for word in read_hex(path):
        keep = (word >> 64) & 0xFF
        count = bin(keep).count("1")
        data = (word & ((1 << 64) - 1)).to_bytes(8, "little")[:count]
        beats.append(Beat(data, keep, bool((word >> 72) & 1),
                          (word >> 80) & 0x3F, (word >> 88) & 3))
    return beats


def read_expected(path):
    packets = []
    current = None
    for word in read_hex(path):
        if word == 0x300:
            break
        if word & 0xF00 == 0x100:
            current = [word & 0x3F, bytearray()]
        elif word == 0x200:
            packets.append((current[0], bytes(current[1])))
            current = None
        else:
            current[1].append(word & 0xFF)
    return packets


def link_packets(beats, lanes):
    """Packets as the block's dispatcher sees them.

    Applies the link rules: beats for a lane of LANES or more are dropped,
    and a beat whose channel differs from its packet's first beat is dropped,
    though its TLAST still ends the packet.
    Returns the packets in the order their first beats arrive, with the
    counts of both kinds of dropped beats.
    """
    open_packets = {}
    finished = []
    opened = 0
    bad_lane = 0
    switched = 0
    for beat in beats:
        if beat.lane >= lanes:
            bad_lane += 1
            continue
        entry = open_packets.get(beat.lane)
        if entry is None:
            entry = [opened, beat.lane, beat.channel, bytearray()]
            opened += 1
            open_packets[beat.lane] = entry
        elif beat.channel != entry[2]:
            switched += 1
            if beat.last:
                finished.append(open_packets.pop(beat.lane))
            continue
        entry[3] += beat.data
        if beat.last:
            finished.append(open_packets.pop(beat.lane))
    finished.sort(key=lambda entry: entry[0])
    packets = [(lane, channel, bytes(data)) for _, lane, channel, data in finished]
    return packets, bad_lane, switched

