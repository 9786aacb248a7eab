"""Trace files of one lane for the RTL unit tests.

Every file holds one hexadecimal word a line, readable with $readmemh, and
ends with a line of all F digits.

elements.hex, 12 digits: the elements from the lane front to the
binarizer, bits [44:40] kind, [39:8] value (two's complement where
signed), [7:0] aux.
RAW chunking is free: the model writes one RAW element per header field,
per 32 bits of a copied NAL unit and per 4 bytes of I_PCM samples, so a
unit test must compare the concatenated RAW bits between two non-RAW
elements, not the elements themselves.

coefs.hex, 6 digits: the writes to the coefficient store in the order the
front makes them, bit [23] set on every word of an 8x8 block, [22] close,
[21:16] position, [15:0] level. A block
is its nonzero coefficients in increasing position followed by one close
word (0x400000); blocks without coefficients are never written. Within a
block the order is free, so a unit test compares each block as a set.

bins.hex, 3 digits: every bin the binarizer gives the coder, bits [11:10]
mode (0 regular, 1 bypass, 2 terminate), [9] bin value, [8:0] ctxIdx (0 for
bypass bins, 276 for terminate bins).

rbsp.hex, 3 digits: the lane output, 0x1CC opens a NAL unit of channel CC,
0x0BB is a byte (RBSP, without start code or emulation prevention), 0x200
ends a NAL unit that is sent and 0x201 one that is dropped (no bytes).
"""

from .elements import BLOCK

END_ELEMENTS = 0xFFFFFFFFFFFF
END_COEFS = 0xFFFFFF
END_BINS = 0xFFF
END_RBSP = 0xFFF


def element_words(elements):
    words = []
    for element in elements:
        words.append((element.kind & 0x1F) << 40
                     | (element.value & 0xFFFFFFFF) << 8
                     | (element.aux & 0xFF))
    return words


def coefficient_words(blocks, blocks_8x8):
    words = []
    for block, transform_8x8 in zip(blocks, blocks_8x8, strict=True):
        flag = int(transform_8x8) << 23
        for position, level in sorted(block):
            words.append(flag | (position & 0x3F) << 16 | (level & 0xFFFF))
        words.append(flag | 1 << 22)
    return words


def bin_words(bins):
    return [(mode & 3) << 10 | (value & 1) << 9 | (ctx_idx & 0x1FF)
            for mode, value, ctx_idx in bins]


def rbsp_words(finished):
    words = []
    for channel, ticket, payload in finished:
        words.append(0x100 | channel)
        if payload is None:
            words.append(0x201)
            continue
        words.extend(payload)
        words.append(0x200)
    return words


def write_hex(path, words, digits, end_word):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        handle.write(f"{end_word:0{digits}x}\n")


def write_lane_trace(lane, directory):
    """Write the four trace files of a model Lane into `directory`."""
    import os
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "elements.hex"),
              element_words(lane.elements), 12, END_ELEMENTS)
    write_hex(os.path.join(directory, "coefs.hex"),
              coefficient_words(lane.blocks, lane.block_8x8), 6, END_COEFS)
    write_hex(os.path.join(directory, "bins.hex"),
              bin_words(lane.bins), 3, END_BINS)
    write_hex(os.path.join(directory, "rbsp.hex"),
              rbsp_words(lane.back.finished), 3, END_RBSP)


def block_check(lane):
    """Check that BLOCK elements with coefficients match the store's blocks in order."""
    consumed = [element.coefficients for element in lane.elements
                if element.kind == BLOCK and element.coefficients]
    return consumed == lane.blocks[:len(consumed)]
