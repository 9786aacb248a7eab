"""Test helpers: synthetic video, the encoder and decoder, and a CABAC decoding engine."""

import shutil
import subprocess

import numpy

from model import elements as el
from model import tables
from model.back import BYPASS, REGULAR, TERMINATE, LaneBack
from model.bits import stop_bit_position


def synthetic_yuv(width, height, frames, seed=1, motion=2, noise=6.0):
    """Planar 4:2:0 frames of moving waves, blocks and noise."""
    generator = numpy.random.default_rng(seed)
    rows, columns = numpy.mgrid[0:height, 0:width]
    chroma_rows, chroma_columns = numpy.mgrid[0:height // 2, 0:width // 2]
    data = bytearray()
    for frame in range(frames):
        luma = (128 + 60 * numpy.sin((columns + motion * frame) / 7.0)
                + 40 * numpy.cos((rows - frame) / 5.0)
                + generator.normal(0, noise, (height, width)))
        luma[(columns // 16 + rows // 16 + frame // 2) % 3 == 0] += 30
        blue = 128 + 50 * numpy.sin((chroma_columns + frame) / 4.0)
        red = 128 + 50 * numpy.cos((chroma_rows - frame) / 3.0)
        for plane in (luma, blue + generator.normal(0, noise / 2, blue.shape),
                      red + generator.normal(0, noise / 2, red.shape)):
            data += numpy.clip(plane, 0, 255).astype(numpy.uint8).tobytes()
    return bytes(data)


def require_tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def x264_encode(directory, name, yuv, width, height, options):
    """Encode raw frames with x264 (one thread) and return the stream bytes."""
    require_tool("x264")
    source = directory / f"{name}.yuv"
    target = directory / f"{name}.264"
    source.write_bytes(yuv)
    command = ["x264", "--threads", "1", "--quiet", "--input-res", f"{width}x{height}",
               "--fps", "25", "-o", str(target), str(source)] + list(options)
    subprocess.run(command, check=True, capture_output=True)
    return target.read_bytes()


def decode(directory, name, stream):
    """Decode a byte stream with ffmpeg, failing on any reported error."""
    require_tool("ffmpeg")
    source = directory / f"{name}.264"
    target = directory / f"{name}.yuv"
    source.write_bytes(stream)
    command = ["ffmpeg", "-v", "error", "-threads", "1", "-err_detect", "explode",
               "-i", str(source), "-f", "rawvideo", "-y", str(target)]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 0, completed.stderr
    assert completed.stderr.strip() == "", completed.stderr
    return target.read_bytes()


class CabacDecoder:
    """The standard's arithmetic decoding engine over a byte string."""

    def __init__(self, data, position, states):
        self.data = data
        self.states = states
        self.restart(position)

    def restart(self, position):
        self.position = position
        self.range = 510
        self.offset = self._read(9)

    def _bit(self):
        index = self.position >> 3
        bit = 0
        if index < len(self.data):
            bit = (self.data[index] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def _read(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self._bit()
        return value

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()

    def decision(self, ctx_idx):
        state, mps = self.states[ctx_idx]
        lps_range = tables.RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                mps = 1 - mps
            state = tables.TRANS_IDX_LPS[state]
        else:
            value = mps
            state = tables.TRANS_IDX_MPS[state]
        self.states[ctx_idx] = (state, mps)
        self._renormalize()
        return value

    def bypass(self):
        self.offset = (self.offset << 1) | self._bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self._renormalize()
        return 0


def verify_cabac(elements):
    """Decode every bin of an element stream back from the bytes it produced.

    Replays the elements through a fresh lane back, then decodes each NAL
    unit's slice data with CabacDecoder using the modes and contexts that
    the binarizer chose, and checks the values, the I_PCM sample positions
    and that the last flush bit is the rbsp_stop_one_bit. Returns the
    number of bins checked.
    """
    back = LaneBack()
    bins_by_element = []
    for element in elements:
        before = len(back.bins)
        back.element(element)
        bins_by_element.append(back.bins[before:])
    payloads = [payload for channel, ticket, payload in back.finished]

    checked = 0
    nal = -1
    decoder = None
    position = 0
    data = b""
    for element, bins in zip(elements, bins_by_element):
        kind = element.kind
        if kind == el.NAL_START:
            nal += 1
            data = payloads[nal] or b""
            position = 0
            decoder = None
        elif kind == el.RAW:
            count = element.aux & 0x3F
            if decoder is not None and position is None:
                raise AssertionError("RAW bits inside coded slice data")
            for shift in range(count - 1, -1, -1):
                index = position >> 3
                actual = (data[index] >> (7 - (position & 7))) & 1
                assert actual == (element.value >> shift) & 1, "RAW bit mismatch"
                position += 1
        elif kind == el.ALIGN_ONES:
            position = (position + 7) // 8 * 8
        elif kind == el.SLICE_START:
            states = [tables.init_state(index, bool(element.aux & 1), element.value)
                      for index in range(tables.CONTEXT_COUNT)]
            decoder = CabacDecoder(data, position, states)
            position = None
        elif kind == el.PCM_RESTART:
            decoder.restart(position)
            position = None
        for mode, value, ctx_idx in bins:
            if mode == REGULAR:
                decoded = decoder.decision(ctx_idx)
            elif mode == BYPASS:
                decoded = decoder.bypass()
            else:
                assert mode == TERMINATE and ctx_idx == 276
                decoded = decoder.terminate()
            assert decoded == value, f"bin {checked} of {element!r} decoded as {decoded}"
            checked += 1
            if mode == TERMINATE and value == 1:
                if kind == el.END_OF_SLICE:
                    assert decoder.position == stop_bit_position(data) + 1
                else:
                    position = (decoder.position + 7) // 8 * 8
    return checked
