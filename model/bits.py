"""Bit reading and writing, Exp-Golomb codes, NAL framing."""


class DataEnd(Exception):
    """A read crossed the end of the RBSP data (the rbsp_stop_one_bit)."""


class BitReader:
    """MSB-first reader over RBSP bytes.

    `limit` is the bit position of the rbsp_stop_one_bit (the last 1 bit of
    the data); a read that would reach it raises DataEnd. more_rbsp_data()
    is true while the position is below the limit.
    """

    def __init__(self, data, position=0, limit=None):
        self.data = bytes(data)
        self.position = position
        if limit is None:
            limit = stop_bit_position(self.data)
        self.limit = limit

    def remaining(self):
        return self.limit - self.position

    def more_rbsp_data(self):
        return self.position < self.limit

    def byte_aligned(self):
        return self.position % 8 == 0

    def u(self, count):
        if count == 0:
            return 0
        if self.position + count > self.limit:
            raise DataEnd()
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def peek(self, count):
        """Next `count` bits, zero-filled past the limit."""
        value = 0
        for offset in range(count):
            bit_position = self.position + offset
            bit = 0
            if bit_position < self.limit:
                byte = self.data[bit_position >> 3]
                bit = (byte >> (7 - (bit_position & 7))) & 1
            value = (value << 1) | bit
        return value

    def leading_zeros(self, maximum):
        """Count zero bits up to the next 1 bit and consume both.

        Raises ValueError when more than `maximum` zeros come first.
        """
        zeros = 0
        while True:
            if self.u(1):
                return zeros
            zeros += 1
            if zeros > maximum:
                raise ValueError("code too long")

    def ue(self):
        zeros = self.leading_zeros(31)
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        code = self.ue()
        if code & 1:
            return (code + 1) >> 1
        return -(code >> 1)

    def te(self, range_max):
        if range_max > 1:
            return self.ue()
        return 1 - self.u(1)


def stop_bit_position(data):
    """Bit position of the last 1 bit in `data`, or 0 when there is none."""
    for index in range(len(data) - 1, -1, -1):
        byte = data[index]
        if byte:
            trailing = (byte & -byte).bit_length() - 1
            return index * 8 + 7 - trailing
    return 0


class BitWriter:
    """MSB-first bit writer."""

    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def u(self, count, value):
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def bit(self, value):
        self.bits.append(value & 1)

    def ue(self, value):
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def te(self, range_max, value):
        if range_max > 1:
            self.ue(value)
        else:
            self.bit(1 - value)

    def bit_list(self, bits):
        self.bits.extend(bits)

    def byte_aligned(self):
        return len(self.bits) % 8 == 0

    def align(self, fill):
        while len(self.bits) % 8:
            self.bits.append(fill)

    def trailing_bits(self):
        """rbsp_trailing_bits(): stop bit and zero bits to a byte."""
        self.bits.append(1)
        self.align(0)

    def to_bytes(self):
        if len(self.bits) % 8:
            raise ValueError("writer is not byte aligned")
        return bits_to_bytes(self.bits)


def ue_bits(value):
    writer = BitWriter()
    writer.ue(value)
    return writer.bits


def se_bits(value):
    writer = BitWriter()
    writer.se(value)
    return writer.bits


def bits_to_bytes(bits):
    out = bytearray()
    for index in range(0, len(bits), 8):
        byte = 0
        for bit in bits[index:index + 8]:
            byte = (byte << 1) | bit
        out.append(byte)
    return bytes(out)


def bytes_to_bits(data):
    return [(byte >> (7 - shift)) & 1 for byte in data for shift in range(8)]


def remove_emulation_prevention(nal):
    """NAL unit bytes to RBSP: drop every 0x03 that follows two zero bytes."""
    out = bytearray()
    zeros = 0
    for byte in nal:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def add_emulation_prevention(rbsp):
    """RBSP to NAL unit bytes.

    A 0x03 goes in front of any byte 0x00..0x03 that follows two zero
    bytes, and after a final zero byte, as the NAL unit syntax requires.
    """
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


def split_byte_stream(stream):
    """Split an Annex B byte stream into NAL unit byte strings."""
    nals = []
    length = len(stream)
    index = 0
    start = None
    while index + 2 < length:
        if stream[index] == 0 and stream[index + 1] == 0 and stream[index + 2] == 1:
            if start is not None:
                nals.append(stream[start:index])
            index += 3
            start = index
            continue
        index += 1
    if start is not None:
        nals.append(stream[start:])

    # trailing zero bytes belong to the next start code
    return [nal.rstrip(b"\x00") for nal in nals]


def start_code_split(packet):
    """Split an input packet into (ok, nal bytes).

    The packet must be zero or more 0x00 bytes, then 00 00 01, then the NAL,
    of at least one byte: a packet that ends right after its start code is
    discarded, as the interface's link protocol says.
    """
    index = 0
    while index < len(packet) and packet[index] == 0:
        index += 1
    if index < 2 or index + 1 >= len(packet) or packet[index] != 1:
        return False, b""
    return True, bytes(packet[index + 1:])
