"""Random but legal macroblocks for the syntax writer."""

from dataclasses import dataclass

from cavlc_writer import BLOCK_XY, INTER, INTRA_16X16, INTRA_NXN, INTRA_PCM, P_SLICE

# Level ranges used for escapes: the 12-bit suffix of prefix 15, and the
# longer prefixes 16 to 19 up to the 16-bit limit of a coefficient.
ESCAPE_RANGES = [(16, 200), (200, 4000), (4000, 16000), (16000, 32768)]


class Style:
    """How dense and how unusual the macroblocks of a slice are."""

    def __init__(self, density=0.3, escape=0.0, qp_range=(20, 36),
                 qp_change=0.2, pcm=0.0, intra16=0.3, transform_8x8=0.5,
                 skip=0.0, intra_in_p=0.1, empty_8x8=0.0, mvd=8):
        self.density = density
        self.escape = escape
        self.qp_range = qp_range
        self.qp_change = qp_change
        self.pcm = pcm
        self.intra16 = intra16
        self.transform_8x8 = transform_8x8
        self.skip = skip
        self.intra_in_p = intra_in_p
        self.empty_8x8 = empty_8x8
        self.mvd = mvd


def levels(rng, count, density, escape):
    out = [0] * count
    for position in range(count):
        chance = density * (1.0 - 0.6 * position / count)
        if rng.random() >= chance:
            continue
        if escape and rng.random() < escape:
            low, high = rng.choice(ESCAPE_RANGES)
            magnitude = rng.randint(low, high)
            if high == 32768 and rng.random() < 0.2:
                magnitude = high
        else:
            magnitude = 1
            while rng.random() < density * 0.7 and magnitude < 60:
                magnitude += rng.randint(1, 3)
        # -32768 is legal, +32768 is not
        if rng.random() < 0.5:
            out[position] = min(magnitude, 32767)
        else:
            out[position] = -magnitude
    return out


def falling_levels(rng, count, density, peak, first=1.6, slope=1.2):
    """Levels whose chance and size fall with scan position. A level is
    nonzero with a chance of density * (first - slope * position / count),
    so that the defaults put about density of the positions nonzero. The
    mean magnitude falls from peak to 1."""
    out = [0] * count
    for position in range(count):
        share = position / count
        if rng.random() >= density * (first - slope * share):
            continue
        mean = 1 + (peak - 1) * (1 - share) ** 2
        magnitude = 1 + int(rng.expovariate(1 / mean))
        out[position] = magnitude if rng.random() < 0.5 else -magnitude
    return out


def pcm_samples(rng):
    """384 samples; some macroblocks get runs of zeros that need emulation
    prevention bytes inside the raw sample data."""
    samples = [rng.randint(1, 255) for _ in range(384)]
    if rng.random() < 0.4:
        start = rng.randrange(0, 370)
        samples[start:start + 12] = [0, 0, 0, 1, 0, 0, 2, 0, 0, 3, 0, 0]
    return samples


def _nxn_modes(left, top, top_left):
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if left and top and top_left:
        modes += [4, 5, 6]
    return modes


def _whole_modes(left, top, top_left, chroma):
    if chroma:
        modes = [0]
        if left:
            modes.append(1)
        if top:
            modes.append(2)
    else:
        modes = [2]
        if top:
            modes.append(0)
        if left:
            modes.append(1)
    if left and top and top_left:
        modes.append(3)
    return modes


def qp_delta(rng, writer, style):
    low, high = style.qp_range
    if rng.random() >= style.qp_change:
        delta = 0
    else:
        delta = rng.randint(-6, 6)
    target = min(high, max(low, writer.qp + delta))
    return target - writer.qp


def chroma_part(rng, mb, style):
    chroma = rng.choice([0, 1, 2, 2]) if style.density > 0.05 else rng.choice([0, 0, 1, 2])
    mb["chroma_dc"] = [levels(rng, 4, style.density, style.escape) for _ in range(2)]
    mb["chroma_ac"] = [[levels(rng, 15, style.density, style.escape) for _ in range(4)]
                       for _ in range(2)]
    return chroma


def luma_part(rng, mb, style, transform_8x8):
    if transform_8x8:
        mb["luma"] = [levels(rng, 64, style.density, style.escape) for _ in range(4)]
    else:
        mb["luma"] = [levels(rng, 16, style.density, style.escape) for _ in range(16)]
    luma = 0
    for block8 in range(4):
        if rng.random() < 0.3 + style.density:
            luma |= 1 << block8
    return luma


def make_empty_8x8(rng, mb):
    """Give one luma 8x8 block its CBP bit and no coefficient. Half the time
    every other CBP bit is cleared, so that block is all the residual."""
    block8 = rng.randrange(4)
    mb["luma"][block8] = [0] * 64
    luma, chroma = mb["cbp"]
    if rng.random() < 0.5:
        mb["cbp"] = (1 << block8, 0)
    else:
        mb["cbp"] = (luma | 1 << block8, chroma)


def intra(rng, writer, style):
    left, top, top_left = writer.available_sides()
    if rng.random() < style.pcm:
        return {"kind": INTRA_PCM, "samples": pcm_samples(rng)}
    mb = {"chroma_mode": rng.choice(_whole_modes(left, top, top_left, True))}
    if rng.random() < style.intra16:
        mb["kind"] = INTRA_16X16
        mb["mode"] = rng.choice(_whole_modes(left, top, top_left, False))
        mb["luma_dc"] = levels(rng, 16, style.density, style.escape)
        mb["luma"] = [levels(rng, 15, style.density, style.escape) for _ in range(16)]
        luma = 15 if rng.random() < 0.3 + style.density else 0
        chroma = chroma_part(rng, mb, style)
        mb["cbp"] = (luma, chroma)
        mb["qp_delta"] = qp_delta(rng, writer, style)
        return mb

    mb["kind"] = INTRA_NXN
    transform_8x8 = writer.pps.transform_8x8_mode and rng.random() < style.transform_8x8
    mb["transform_8x8"] = int(transform_8x8)
    if transform_8x8:
        mb["modes"] = [rng.choice(_nxn_modes(*writer.sample_sides(*BLOCK_XY[4 * b])))
                       for b in range(4)]
    else:
        mb["modes"] = [rng.choice(_nxn_modes(*writer.sample_sides(*BLOCK_XY[b])))
                       for b in range(16)]
    luma = luma_part(rng, mb, style, transform_8x8)
    chroma = chroma_part(rng, mb, style)
    mb["cbp"] = (luma, chroma)
    mb["qp_delta"] = qp_delta(rng, writer, style)
    if transform_8x8 and rng.random() < style.empty_8x8:
        make_empty_8x8(rng, mb)
    return mb


@dataclass
class Falloff:
    """Arguments of falling_levels for one kind of block."""
    density: float
    peak: float
    first: float = 1.6
    slope: float = 1.2

    def levels(self, rng, count):
        return falling_levels(rng, count, self.density, self.peak, self.first, self.slope)


def dense_nxn(rng, writer, transform_8x8, luma, chroma_dc, chroma_ac):
    """I_NxN with every luma block and the chroma AC coded
    (coded_block_pattern 47), each kind of block on its own Falloff. A luma
    block that draws no level gets a 1 at its first position."""
    left, top, top_left = writer.available_sides()
    mb = {"kind": INTRA_NXN, "transform_8x8": int(transform_8x8), "qp_delta": 0, "cbp": (15, 2)}
    mb["chroma_mode"] = rng.choice(_whole_modes(left, top, top_left, True))
    blocks, size = (4, 64) if transform_8x8 else (16, 16)
    mb["modes"] = [rng.choice(_nxn_modes(*writer.sample_sides(*BLOCK_XY[16 // blocks * b])))
                   for b in range(blocks)]
    mb["luma"] = []
    for _ in range(blocks):
        block = luma.levels(rng, size)
        if not any(block):
            block[0] = 1
        mb["luma"].append(block)
    mb["chroma_dc"] = [chroma_dc.levels(rng, 4) for _ in range(2)]
    mb["chroma_ac"] = [[chroma_ac.levels(rng, 15) for _ in range(4)] for _ in range(2)]
    return mb


def dense_8x8(rng, writer, density, peak):
    """I_NxN on the 8x8 transform with all four luma 8x8 blocks and chroma
    AC coded (coded_block_pattern 47), luma and chroma alike."""
    falloff = Falloff(density, peak)
    return dense_nxn(rng, writer, True, falloff, falloff, falloff)


def _mvd(rng, style):
    return (rng.randint(-style.mvd, style.mvd), rng.randint(-style.mvd, style.mvd))


def inter(rng, writer, style):
    num_ref = writer.num_ref
    shapes = ["16x16", "16x16", "16x8", "8x16", "8x8"]
    if num_ref > 1:
        shapes.append("8x8ref0")
    shape = rng.choice(shapes)
    mb = {"kind": INTER, "shape": shape}
    if shape in ("8x8", "8x8ref0"):
        mb["sub_types"] = [rng.choice([0, 0, 1, 2, 3]) for _ in range(4)]
        parts = 4
        motion = sum({0: 1, 1: 2, 2: 2, 3: 4}[sub] for sub in mb["sub_types"])
    else:
        parts = {"16x16": 1, "16x8": 2, "8x16": 2}[shape]
        motion = parts
    mb["refs"] = [rng.randrange(num_ref) for _ in range(parts)]
    if shape == "8x8ref0":
        mb["refs"] = [0] * 4
    mb["mvds"] = [_mvd(rng, style) for _ in range(motion)]

    allow_8x8 = writer.pps.transform_8x8_mode and (
        shape not in ("8x8", "8x8ref0") or all(s == 0 for s in mb["sub_types"]))
    transform_8x8 = allow_8x8 and rng.random() < style.transform_8x8
    mb["transform_8x8"] = int(transform_8x8)
    luma = luma_part(rng, mb, style, transform_8x8)
    chroma = chroma_part(rng, mb, style)
    mb["cbp"] = (luma, chroma)
    mb["qp_delta"] = qp_delta(rng, writer, style)
    if transform_8x8 and rng.random() < style.empty_8x8:
        make_empty_8x8(rng, mb)

    # With CBP luma bits 0 to 2 all set in an 8x8-transform inter macroblock,
    # ffmpeg's CAVLC deblocking sets bS 2 on every inner edge. The standard
    # sets it only beside coefficients, so an empty coded block there would
    # fail the decode check on ffmpeg's account. Such blocks are uncoded here.
    luma, chroma = mb["cbp"]
    if transform_8x8 and luma & 7 == 7:
        for block8 in range(3):
            if not any(mb["luma"][block8]):
                luma &= ~(1 << block8)
        mb["cbp"] = (luma, chroma)
    return mb


def fill_slice(rng, writer, style, count):
    """Write count macroblocks of random content into the slice."""
    for _ in range(count):
        p_slice = writer.header.slice_type == P_SLICE
        if p_slice and rng.random() < style.skip:
            writer.skip()
            continue
        if p_slice and rng.random() >= style.intra_in_p:
            mb = inter(rng, writer, style)
        else:
            mb = intra(rng, writer, style)
        writer.macroblock(mb)
