"""Test streams: encoder output and streams from the syntax writer."""

import random
from collections import Counter
from dataclasses import dataclass, field

import cavlc_writer as writer
import encoder
import macroblocks
import nal
from model_link import BitReader, bits_to_bytes, ue_bits
from cavlc_writer import INTER, INTRA_NXN, INTRA_16X16, INTRA_PCM, Pps, SliceHeader, Sps


@dataclass
class Stream:
    """One channel's NAL units and what the decode check expects of them."""
    name: str
    units: list
    compare: bool = True
    dropped_pictures: int = 0
    notes: dict = field(default_factory=dict)


class Sequence:
    """Pictures of one SPS written with the syntax writer."""

    def __init__(self, seed, sps, pps_list):
        self.rng = random.Random(seed)
        self.sps = sps
        self.pps = {pps.pps_id: pps for pps in pps_list}
        self.units = [writer.sps_unit(sps)] + [writer.pps_unit(pps) for pps in pps_list]
        self.frame_num = 0
        self.pictures = 0
        self.references = 0
        self.stats = Counter()
        self.header_bits = 0

    def notes(self, **extra):
        """Contents of the stream for the case manifest."""
        notes = dict(extra)
        notes["macroblocks"] = dict(sorted(self.stats.items()))
        notes["longest slice header bits"] = self.header_bits
        return notes

    def add_pps(self, pps):
        self.pps[pps.pps_id] = pps
        self.units.append(writer.pps_unit(pps))

    def picture(self, slice_type, style, pps_id=0, slices=None, explicit=None,
                references=None, reference=True, units=True, **header_fields):
        """Write one picture and return its slice NAL units.

        slices lists the macroblock count of each slice (one slice by
        default). explicit maps macroblock addresses to macroblock
        dictionaries, or to functions of the slice writer that return one.
        references is the active reference count of a P picture; it
        defaults to every reference held, up to the PPS default.
        """
        sps = self.sps
        pps = self.pps[pps_id]
        total = sps.width_mbs * sps.height_mbs
        slices = slices or [total]
        idr = self.pictures == 0 and slice_type == writer.I_SLICE
        if idr:
            self.frame_num = 0
            self.references = 0
        picture = writer.Picture(sps)
        out = []
        first = 0
        max_poc = 1 << (sps.log2_max_poc_lsb_minus4 + 4)
        max_frame = 1 << (sps.log2_max_frame_num_minus4 + 4)
        for count in slices:
            header = SliceHeader(slice_type, first_mb=first, pps_id=pps_id,
                                 frame_num=self.frame_num % max_frame, idr=idr,
                                 poc_lsb=(2 * self.pictures) % max_poc,
                                 ref_idc=3 if reference else 0)
            if slice_type == writer.P_SLICE:
                active = references or min(self.references, pps.num_ref_idx_default)
                if active != pps.num_ref_idx_default:
                    header.num_ref_idx_active = active
            for key, value in header_fields.items():
                setattr(header, key, value)
            slice_writer = writer.SliceWriter(sps, pps, picture, header)
            for address in range(first, first + count):
                item = (explicit or {}).get(address)
                if item is None:
                    macroblocks.fill_slice(self.rng, slice_writer, style, 1)
                    continue
                if callable(item):
                    item = item(slice_writer, self.rng)
                if item == "skip":
                    slice_writer.skip()
                else:
                    slice_writer.macroblock(item)
            out.append(slice_writer)
            first += count
        for slice_writer in out:
            self.header_bits = max(self.header_bits, slice_writer.header_bits)
            for key, value in slice_writer.stats.items():
                if key == "largest level":
                    self.stats[key] = max(self.stats[key], value)
                else:
                    self.stats[key] += value
        self.pictures += 1
        if reference:
            self.frame_num += 1
            self.references = min(self.references + 1, sps.max_num_ref_frames)
        if not units:
            return out
        unit_list = [slice_writer.unit() for slice_writer in out]
        self.units += unit_list
        return unit_list


# x264 streams

def x264_stream(name, setting, width, height, frames, noise=0, seed=1,
                keep_sei=False, scratch=None, content="plain"):
    data = encoder.encode(setting, width, height, frames, noise=noise, seed=seed,
                          scratch=scratch, content=content)
    units = [unit for unit in nal.split(data) if keep_sei or nal.kind(unit) != nal.SEI]
    dropped = 0
    for unit in units:
        if nal.kind(unit) in (nal.SLICE, nal.IDR) and _slice_type(unit) == writer.B_SLICE:
            dropped += 1
    notes = {"encoder": encoder.version(),
             "options": " ".join(encoder.BASE_OPTIONS + encoder.SETTINGS[setting]),
             "size": f"{width}x{height}", "frames": frames}
    if content != "plain":
        notes["pictures"] = content
    return Stream(name, units, dropped_pictures=dropped,
                  notes=notes)


def _slice_type(unit):
    start = nal.unescape(unit[1:12])
    reader = BitReader(start, limit=8 * len(start))
    reader.ue()
    return reader.ue() % 5


# explicit macroblocks

def inter_cbp0(reference, mvd):
    return {"kind": INTER, "shape": "16x16", "refs": [reference], "mvds": [mvd],
            "cbp": (0, 0), "transform_8x8": 0}


def empty_8x8(kind, block8, qp_delta, other_luma=0, chroma=0):
    """An 8x8-transform macroblock whose luma 8x8 block8 has its CBP bit set
    and no coefficient. other_luma adds CBP bits of coded 8x8 blocks."""

    def build(slice_writer, rng):
        if kind == INTER:
            mb = {"kind": INTER, "shape": "16x16", "refs": [0], "mvds": [(1, -1)]}
        else:
            mb = {"kind": INTRA_NXN, "modes": [2, 2, 2, 2], "chroma_mode": 0}
        mb["transform_8x8"] = 1
        mb["luma"] = []
        for index in range(4):
            levels = [0] * 64
            if other_luma & (1 << index):
                levels[0] = rng.choice([-3, 2, 5])
                levels[rng.randrange(1, 64)] = rng.choice([-1, 1, 7])
            mb["luma"].append(levels)
        mb["chroma_dc"] = [[1, 0, 0, -1], [0, 2, 0, 0]]
        mb["chroma_ac"] = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        mb["chroma_ac"][0][1][0] = 1
        mb["cbp"] = ((1 << block8) | other_luma, chroma)
        mb["qp_delta"] = qp_delta
        return mb
    return build


def empty_8x8_set(kind):
    """The cases of an empty coded 8x8 block, one macroblock each."""
    return [
        empty_8x8(kind, 0, 0),
        empty_8x8(kind, 1, 3),
        empty_8x8(kind, 2, -2),
        empty_8x8(kind, 3, 0, other_luma=0b0001),
        empty_8x8(kind, 0, 4, other_luma=0b1010),
        empty_8x8(kind, 3, -5, chroma=1),
        empty_8x8(kind, 1, 0, chroma=2),
        empty_8x8(kind, 2, 6, chroma=2),
    ]


def pcm_macroblock(slice_writer, rng):
    return {"kind": INTRA_PCM, "samples": macroblocks.pcm_samples(rng)}


def intra16_plain(slice_writer, rng):
    return {"kind": INTRA_16X16, "mode": 2, "chroma_mode": 0,
            "luma_dc": [rng.choice([0, 0, 1, -2]) for _ in range(16)],
            "luma": [[0] * 15 for _ in range(16)], "cbp": (0, 0), "qp_delta": 0}


# writer streams

def p_references(seed):
    """IDR then P pictures on up to four references under two PPS, with skip
    runs, P_8x8ref0, empty coded 8x8 blocks and long slice headers."""
    sps = Sps(4, 3, max_num_ref_frames=4)
    pps_main = Pps(0, num_ref_idx_default=3, pic_init_qp=28)
    pps_weighted = Pps(1, weighted_pred=1, transform_8x8_mode=0, num_ref_idx_default=2,
                       pic_init_qp=32, chroma_qp_index_offset=3,
                       second_chroma_qp_index_offset=-2)
    sequence = Sequence(seed, sps, [pps_main, pps_weighted])
    rng = sequence.rng
    dense = macroblocks.Style(density=0.25, escape=0.02, skip=0.1, empty_8x8=0.3,
                              pcm=0.02, qp_range=(18, 40))
    sparse = macroblocks.Style(density=0.08, skip=0.45, empty_8x8=0.3, qp_range=(18, 40))

    def weights(count, chance=0.6):
        table = []
        for _ in range(count):
            luma = (rng.randint(16, 48), rng.randint(-10, 10)) if rng.random() < chance else None
            chroma = ([(rng.randint(8, 24), rng.randint(-6, 6)) for _ in range(2)]
                      if rng.random() < chance else None)
            table.append((luma, chroma))
        return table

    explicit_i = {index + 2: build for index, build in enumerate(empty_8x8_set(INTRA_NXN))}
    sequence.picture(writer.I_SLICE, dense, explicit=explicit_i)
    sequence.picture(writer.P_SLICE, dense, explicit={5: pcm_macroblock})
    sequence.picture(writer.P_SLICE, sparse, pps_id=1, weights=weights(2))
    sequence.picture(writer.P_SLICE, dense, references=3, modifications=[(0, 1), (1, 0)])

    # frame 4: long-term marking, and one short-term picture released to stay at four
    explicit_p = {index + 1: build for index, build in enumerate(empty_8x8_set(INTER))}
    sequence.picture(writer.P_SLICE, dense, references=3, explicit=explicit_p,
                     mmco=[(4, 2), (3, 3, 0), (1, 2)])

    # frame 5: long-term picture first in the list
    sequence.picture(writer.P_SLICE, sparse, references=3,
                     modifications=[(2, 0), (0, 0)])

    # frame 6: long header on the weighted PPS
    sequence.picture(writer.P_SLICE, dense, pps_id=1, references=4,
                     modifications=[(0, 0), (2, 0), (0, 1)],
                     weights=weights(4, chance=1.0), mmco=[(6, 1), (1, 0)],
                     deblocking=(0, 2, -3), qp_delta=-3)

    # frame 7: small macroblocks without residual on reference 1
    cbp0 = {address: inter_cbp0(1, (rng.randint(-12, 12), rng.randint(-12, 12)))
            for address in range(12)}
    sequence.picture(writer.P_SLICE, dense, references=3, explicit=cbp0)

    # frame 8: two slices, long-term release
    sequence.picture(writer.P_SLICE, dense, references=3, slices=[5, 7], mmco=[(2, 0)],
                     explicit={4: pcm_macroblock, 11: pcm_macroblock})
    return Stream("p_references", sequence.units, notes=sequence.notes(size="64x48", frames=9))


def modification_entries(current, targets, max_pic_num, long_forms):
    """(modification_of_pic_nums_idc, abs_diff_pic_num_minus1) pairs that put
    the reference frames numbered `targets` first in list 0.

    An entry normally takes the shorter way from the predicted picture
    number. Where long_forms is true it goes the other way round modulo
    MaxPicNum, and a picture named twice in a row costs a whole turn
    (abs_diff_pic_num_minus1 = MaxPicNum - 1), the longest code there is.
    """
    entries = []
    prediction = current
    for target, long_form in zip(targets, long_forms):
        back = (prediction - target) % max_pic_num
        forward = (target - prediction) % max_pic_num
        if back == 0:
            entries.append((1, max_pic_num - 1))
        elif (back <= forward) != bool(long_form):
            entries.append((0, back - 1))
        else:
            entries.append((1, forward - 1))
        prediction = target
    return entries


def long_headers_stream(seed):
    """Sixteen reference frames, then P slices on all of them whose headers
    grow from about 500 bits to near the longest that the SPS and PPS allow."""
    sps = Sps(3, 2, max_num_ref_frames=16, log2_max_frame_num_minus4=12,
              log2_max_poc_lsb_minus4=12)
    weighted = Pps(0, weighted_pred=1, num_ref_idx_default=16, pic_init_qp=26)
    plain = Pps(1, num_ref_idx_default=1, pic_init_qp=30)
    sequence = Sequence(seed, sps, [weighted, plain])
    rng = sequence.rng
    style = macroblocks.Style(density=0.04, skip=0.4, qp_range=(16, 40), mvd=12)
    max_pic_num = 1 << (sps.log2_max_frame_num_minus4 + 4)

    sequence.picture(writer.I_SLICE, style, pps_id=1)
    while sequence.references < sps.max_num_ref_frames:
        sequence.picture(writer.P_SLICE, style, pps_id=1)

    def weight_table(weighted, low, high):
        table = [(None, None)] * 16
        for reference in rng.sample(range(16), weighted):
            luma = (rng.randint(low, high), rng.randint(low, high))
            chroma = [(rng.randint(low, high), rng.randint(low, high)) for _ in range(2)]
            table[reference] = (luma, chroma)
        return table

    def targets(count):
        back = [rng.randint(1, 16) for _ in range(count)]
        return [(sequence.frame_num - distance) % max_pic_num for distance in back]

    lengths = []

    def long_picture(**fields):
        slice_writer = sequence.picture(writer.P_SLICE, style, pps_id=0, references=16,
                                        num_ref_idx_active=16, units=False, **fields)[0]
        sequence.units.append(slice_writer.unit())
        lengths.append(slice_writer.header_bits)

    long_picture(modifications=modification_entries(sequence.frame_num, targets(4),
                                                    max_pic_num, [0] * 4),
                 weights=weight_table(7, -32, 32), luma_log2_denom=5, chroma_log2_denom=4)
    long_picture(modifications=modification_entries(sequence.frame_num, targets(12),
                                                    max_pic_num, [0, 1] * 6),
                 weights=weight_table(8, -128, 127), luma_log2_denom=6,
                 chroma_log2_denom=6, deblocking=(2, 3, -2), qp_delta=5)

    # both ends of every weight and offset range
    extremes = [((-128, 127), [(127, -128), (-128, -128)]),
                ((127, -128), [(-128, 127), (127, 127)])]
    table = weight_table(16, -32, 31)
    table[3:5] = extremes
    long_picture(modifications=modification_entries(sequence.frame_num, targets(16),
                                                    max_pic_num, [1] * 16),
                 weights=table, luma_log2_denom=7, chroma_log2_denom=0,
                 mmco=[(1, 15)], qp_delta=-12)

    # The longest: every modification entry at its longest, every weight and
    # offset -128, and each reference frame made long-term, then released.
    current = sequence.frame_num
    same = [(current - 1) % max_pic_num] * 16
    operations = [(4, 16)]
    for distance in range(16, 0, -1):
        operations += [(3, distance - 1, 15), (2, 15)]
    operations.append((6, 15))
    long_picture(modifications=modification_entries(current, same, max_pic_num, [1] * 16),
                 weights=[((-128, -128), [(-128, -128), (-128, -128)])] * 16,
                 luma_log2_denom=7, chroma_log2_denom=7, mmco=operations,
                 qp_delta=-26, deblocking=(2, -6, -6))

    bound, parts = long_header_bound(sps, weighted)
    notes = sequence.notes(size="48x32", frames=sequence.pictures)
    notes["long slice header bits"] = lengths
    notes["slice header bound bits"] = bound
    notes["slice header bound by field"] = parts
    notes["slice header bound rule"] = (
        "Header bits after the NAL header byte. Each field takes the longest "
        "code its range allows under this SPS and PPS: 16 active references, 16 "
        "list modification entries with abs_diff_pic_num_minus1 = MaxPicNum - 1, "
        "every weight and offset -128, and in dec_ref_pic_marking one operation 3 "
        "(difference_of_pic_nums_minus1 up to MaxPicNum - 2) and one operation 2 for "
        "each of the 16 reference frames, plus one each of operations 4, 5 and 6. "
        "The longest header here falls short of the bound mainly in "
        "difference_of_pic_nums_minus1, whose longest codes name a short-term frame "
        "more than 32,767 frame numbers older than the current picture.")
    return Stream("long_headers", sequence.units, notes=notes)


def _ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def _se_length(value):
    return _ue_length(2 * value - 1 if value > 0 else -2 * value)


def long_header_bound(sps, pps):
    """Longest P slice header, in bits after the NAL header byte, that the SPS
    and PPS allow, with the bits of each part."""
    max_pic_num = 1 << (sps.log2_max_frame_num_minus4 + 4)
    references = sps.max_num_ref_frames
    long_term_index = _ue_length(references - 1)
    marking_per_frame = (_ue_length(3) + _ue_length(max_pic_num - 2) + long_term_index
                         + _ue_length(2) + long_term_index)
    parts = {
        "first_mb_in_slice": _ue_length(sps.width_mbs * sps.height_mbs - 1),
        "slice_type": _ue_length(5),
        "pic_parameter_set_id": _ue_length(pps.pps_id),
        "frame_num": sps.log2_max_frame_num_minus4 + 4,
        "pic_order_cnt_lsb": sps.log2_max_poc_lsb_minus4 + 4,
        "num_ref_idx_active_override": 1 + _ue_length(references - 1),
        "ref_pic_list_modification": 1 + references * (_ue_length(1) + _ue_length(max_pic_num - 1))
                                     + _ue_length(3),
        "pred_weight_table": 2 * _ue_length(7) + references * (2 + 6 * _se_length(-128)),
        "dec_ref_pic_marking": 1 + references * marking_per_frame
                               + _ue_length(4) + _ue_length(references)
                               + _ue_length(5)
                               + _ue_length(6) + long_term_index
                               + _ue_length(0),
        "slice_qp_delta": max(_se_length(-pps.pic_init_qp), _se_length(51 - pps.pic_init_qp)),
        "deblocking": _ue_length(2) + 2 * _se_length(-6),
    }
    return sum(parts.values()), parts


def wide_stream(seed):
    """256 macroblocks wide and two rows tall: I_PCM and level escapes in the
    first row, sparse macroblocks and a final I_PCM in the second."""
    sps = Sps(256, 2, level_idc=51, max_num_ref_frames=1)
    pps = Pps(0, pic_init_qp=30)
    sequence = Sequence(seed, sps, [pps])
    escapes = macroblocks.Style(density=0.06, escape=0.2, pcm=0.05, qp_range=(24, 36))
    light = macroblocks.Style(density=0.02, escape=0.05, intra16=0.6)

    def sparse(slice_writer, rng):
        return macroblocks.intra(rng, slice_writer, light)

    explicit = {address: sparse for address in range(256, 511)}
    explicit[511] = pcm_macroblock
    sequence.picture(writer.I_SLICE, escapes, explicit=explicit)
    return Stream("wide", sequence.units, notes=sequence.notes(size="4096x32", frames=1))


def narrow_stream(seed):
    """One macroblock wide, eight tall, I then P pictures."""
    sps = Sps(1, 8, max_num_ref_frames=2)
    pps = Pps(0, num_ref_idx_default=2)
    sequence = Sequence(seed, sps, [pps])
    style = macroblocks.Style(density=0.3, escape=0.03, pcm=0.05, skip=0.2)
    sequence.picture(writer.I_SLICE, style)
    sequence.picture(writer.P_SLICE, style)
    sequence.picture(writer.P_SLICE, style)
    return Stream("narrow", sequence.units, notes=sequence.notes(size="16x128", frames=3))


def sps_272_stream(seed):
    """An SPS 272 macroblocks wide, beyond the line memory, with one row."""
    sps = Sps(272, 1, level_idc=51, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(0)])
    explicit = {address: intra16_plain for address in range(272)}
    sequence.picture(writer.I_SLICE, None, explicit=explicit)
    return Stream("sps_272", sequence.units, notes=sequence.notes(size="4352x16", frames=1))


def interlaced_stream(seed):
    """frame_mbs_only_flag 0, frame pictures without MBAFF."""
    sps = Sps(4, 4, frame_mbs_only=0, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(0)])
    style = macroblocks.Style(density=0.15, skip=0.3)
    sequence.picture(writer.I_SLICE, style)
    sequence.picture(writer.P_SLICE, style)
    return Stream("interlaced", sequence.units, notes=sequence.notes(size="64x64", frames=2))


def pps_slots_stream(seed):
    """PPS ids 0 to 5 and 7 on one channel, slices naming several, and PPS 3
    sent again with other contents before it is used."""
    sps = Sps(3, 2, max_num_ref_frames=2)
    pps_list = [Pps(index, pic_init_qp=22 + 3 * index, transform_8x8_mode=index % 2,
                    chroma_qp_index_offset=index - 2, num_ref_idx_default=1 + index % 2)
                for index in range(6)]
    pps_list.append(Pps(7, pic_init_qp=30, num_ref_idx_default=2))
    sequence = Sequence(seed, sps, pps_list)
    style = macroblocks.Style(density=0.2, skip=0.3, empty_8x8=0.2)
    sequence.picture(writer.I_SLICE, style, pps_id=5)
    sequence.picture(writer.P_SLICE, style, pps_id=7)
    sequence.picture(writer.P_SLICE, style, pps_id=1)
    sequence.add_pps(Pps(3, pic_init_qp=36, transform_8x8_mode=1, num_ref_idx_default=2,
                         weighted_pred=0, chroma_qp_index_offset=-4))
    sequence.picture(writer.P_SLICE, style, pps_id=3)
    sequence.picture(writer.P_SLICE, style, pps_id=7, slices=[2, 4])
    sequence.picture(writer.P_SLICE, style, pps_id=0)
    return Stream("pps_slots", sequence.units, notes=sequence.notes(size="48x32", frames=6))


def truncated_unit(slice_writer, rng):
    """The slice cut inside a macroblock in its second half."""
    rbsp = slice_writer.finish()
    starts = slice_writer.mb_starts + [8 * len(rbsp)]
    count = len(slice_writer.mb_starts)
    for index in rng.sample(range(count // 2, count), count - count // 2):
        low = starts[index] // 8 + 2
        high = (starts[index + 1] - 8) // 8
        cuts = [cut for cut in range(low, high) if rbsp[cut - 1] != 0]
        if cuts:
            cut = rng.choice(cuts)
            kind = nal.IDR if slice_writer.header.idr else nal.SLICE
            return nal.unit(kind, rbsp[:cut], slice_writer.header.ref_idc)
    raise ValueError("no macroblock long enough to cut")


def broken_stream(seed):
    """Good slices between a truncated slice and two with invalid codes."""
    sps = Sps(4, 3, max_num_ref_frames=2)
    sequence = Sequence(seed, sps, [Pps(0, num_ref_idx_default=2)])
    rng = sequence.rng
    style = macroblocks.Style(density=0.3, skip=0.1, pcm=0.0)
    sequence.picture(writer.I_SLICE, style)

    cut = sequence.picture(writer.P_SLICE, style, units=False)[0]
    sequence.units.append(truncated_unit(cut, rng))
    sequence.picture(writer.P_SLICE, style)

    bad_type = {7: {"kind": INTER, "bad_mb_type": 40}}
    sequence.picture(writer.P_SLICE, style, explicit=bad_type, slices=[8, 4])
    sequence.picture(writer.P_SLICE, style)

    bad_cbp = {5: {"kind": INTRA_NXN, "transform_8x8": 0, "modes": [2] * 16,
                   "chroma_mode": 0, "bad_cbp": 48}}
    sequence.picture(writer.P_SLICE, style, explicit=bad_cbp)
    sequence.picture(writer.P_SLICE, style)

    # a level beyond the 16-bit range of a coefficient
    too_large = {"kind": INTRA_NXN, "transform_8x8": 0, "modes": [2] * 16,
                 "chroma_mode": 0, "cbp": (1, 0), "qp_delta": 0,
                 "luma": [[0, 3, 40000, -1] + [0] * 12] + [[0] * 16] * 15}
    sequence.picture(writer.P_SLICE, style, explicit={9: too_large})
    sequence.picture(writer.P_SLICE, style)
    return Stream("broken", sequence.units, compare=False,
                  notes=sequence.notes(size="64x48", frames=9,
                                       broken="picture 1 truncated, 3 and 5 invalid codes, "
                                              "7 a level of 40000"))


def inter_empty_8x8_stream(seed):
    """Inter macroblocks with the 8x8 transform whose luma CBP bits 0 to 2 are
    all set while one of those three 8x8 blocks has no coefficient."""
    sps = Sps(4, 2, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(0, pic_init_qp=28)])
    style = macroblocks.Style(density=0.2, skip=0.2, qp_range=(20, 36))
    sequence.picture(writer.I_SLICE, style)
    first = [empty_8x8(INTER, 0, 0, other_luma=0b0110),
             empty_8x8(INTER, 1, 0, other_luma=0b0101),
             empty_8x8(INTER, 2, 0, other_luma=0b0011),
             empty_8x8(INTER, 0, 3, other_luma=0b1110),
             empty_8x8(INTER, 1, -4, other_luma=0b0101, chroma=2),
             empty_8x8(INTER, 2, 5, other_luma=0b1011, chroma=1)]
    sequence.picture(writer.P_SLICE, style,
                     explicit={index + 1: build for index, build in enumerate(first)})
    second = [empty_8x8(INTER, 2, -2, other_luma=0b1011),
              empty_8x8(INTER, 0, 0, other_luma=0b0110, chroma=2),
              empty_8x8(INTER, 1, 2, other_luma=0b1101)]
    sequence.picture(writer.P_SLICE, style,
                     explicit={address: build for address, build in zip((0, 3, 6), second)})
    # Left out of the decode check: ffmpeg's CAVLC deblocking sets bS 2 on
    # every inner edge of such a macroblock, where the standard looks at the
    # coefficients, so its pictures of the input are not the standard's.
    return Stream("inter_empty_8x8", sequence.units, compare=False,
                  notes=sequence.notes(size="64x32", frames=3,
                                       unchecked="no decode check, ffmpeg deblocks "
                                                 "this CAVLC pattern otherwise than the "
                                                 "standard"))


def header_cut_unit(slice_writer, before_qp):
    """The slice cut to whole bytes so that its last 1 bit, taken as the stop
    bit, lies before slice_qp_delta or after it inside the header."""
    rbsp = slice_writer.finish()
    qp_start, qp_end = slice_writer.qp_span
    for length in range(len(rbsp) - 1, 0, -1):
        last = rbsp[length - 1]
        if not last:
            continue
        stop = 8 * length - (last & -last).bit_length()
        if (stop < qp_start) if before_qp else (qp_end <= stop < slice_writer.header_bits):
            kind = nal.IDR if slice_writer.header.idr else nal.SLICE
            return nal.unit(kind, rbsp[:length], slice_writer.header.ref_idc)
    raise ValueError("no cut inside the header")


def header_errors_stream(seed):
    """Slices whose header fails after the lane has taken them: fields that
    cannot be read and values out of range, each kind twice in a row so that
    it reaches both lanes, and a good P slice after each pair."""
    sps = Sps(3, 2, max_num_ref_frames=2)
    pps = Pps(0, num_ref_idx_default=2, pic_init_qp=28)
    sequence = Sequence(seed, sps, [pps])
    style = macroblocks.Style(density=0.05, skip=0.4, qp_range=(20, 36))
    sequence.picture(writer.I_SLICE, style)

    faults = [
        ("cut before slice_qp_delta", dict(modifications=[(0, 0), (0, 0)]), True),
        ("cut after slice_qp_delta", dict(deblocking=(0, -6, 6)), False),
        ("32 zeros in abs_diff_pic_num_minus1",
         dict(modifications=[(0, 0)], long_code="abs_diff_pic_num_minus1"), None),
        ("32 zeros in slice_qp_delta", dict(long_code="slice_qp_delta"), None),
        ("32 zeros in slice_alpha_c0_offset_div2",
         dict(deblocking=(0, 2, 2), long_code="slice_alpha_c0_offset_div2"), None),
        ("num_ref_idx_l0_active_minus1 32", dict(num_ref_idx_active=33), None),
        ("modification_of_pic_nums_idc 4", dict(modifications=[(4, 0)]), None),
        ("memory_management_control_operation 7", dict(mmco=[(1, 0), (7,)]), None),
        ("SliceQPY 52", dict(qp_delta=52 - pps.pic_init_qp), None),
        ("SliceQPY -1", dict(qp_delta=-1 - pps.pic_init_qp), None),
        ("disable_deblocking_filter_idc 3", dict(deblocking=(3, 0, 0)), None),
        ("I slice cut before slice_qp_delta", dict(), True),
    ]
    for name, fields, cut in faults:
        slice_type = writer.I_SLICE if name.startswith("I slice") else writer.P_SLICE
        slice_writer = sequence.picture(slice_type, style, units=False, **fields)[0]
        unit = slice_writer.unit() if cut is None else header_cut_unit(slice_writer, cut)
        sequence.units += [unit, unit]
        sequence.picture(writer.P_SLICE, style)
    return Stream("header_errors", sequence.units, compare=False,
                  notes=sequence.notes(size="48x32", frames=sequence.pictures,
                                       faults=[name for name, _, _ in faults]))


def short_stream(seed):
    """A few small NAL units for reset and register runs."""
    sps = Sps(2, 1, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(0)])
    style = macroblocks.Style(density=0.2, skip=0.3)
    sequence.units.append(writer.sei_unit(b"willamette-etx short run"))
    sequence.picture(writer.I_SLICE, style)
    sequence.picture(writer.P_SLICE, style)
    sequence.picture(writer.P_SLICE, style)
    return Stream("short", sequence.units, notes=sequence.notes(size="32x16", frames=3))


def parameters_only(sps_id=0):
    sps = Sps(4, 3, sps_id=sps_id)
    return Stream("parameters", [writer.sps_unit(sps), writer.pps_unit(Pps(0, sps_id=sps_id))],
                  compare=False)


def cabac_pps_stream(seed, transcode_channel):
    """PPS 0 in CAVLC and PPS 1 in CABAC on one channel, slices naming each.

    The same pictures are written twice, naming PPS 0 and PPS 1, from the
    same random seed. The PPS 1 copy goes through the model, which gives the
    CABAC PPS and slices; the channel then takes each picture from one copy.
    """
    sps = Sps(4, 3, max_num_ref_frames=2)
    settings = dict(num_ref_idx_default=2, pic_init_qp=30)
    style = macroblocks.Style(density=0.2, skip=0.3, pcm=0.03)
    plan = [(writer.I_SLICE, 0), (writer.P_SLICE, 1), (writer.P_SLICE, 0),
            (writer.P_SLICE, 1), (writer.P_SLICE, 1), (writer.P_SLICE, 0)]
    copies = [Sequence(seed, sps, [Pps(pps_id, **settings)]) for pps_id in (0, 1)]
    for pps_id, sequence in enumerate(copies):
        for slice_type, _ in plan:
            sequence.picture(slice_type, style, pps_id=pps_id)
    cabac = transcode_channel(copies[1].units)

    units = copies[0].units[:2] + [cabac[1]]
    for index, (_, pps_id) in enumerate(plan):
        units.append(copies[0].units[2 + index] if pps_id == 0 else cabac[2 + index])
    notes = copies[0].notes(size="64x48", frames=len(plan))
    notes["pictures on PPS 1 (CABAC)"] = [index for index, (_, pps_id) in enumerate(plan)
                                          if pps_id == 1]
    return Stream("cabac_pps", units, notes=notes)


def parameter_variants_stream(seed):
    """Out-of-scope SPS and PPS of other kinds, then an in-scope pair and an
    I picture. Only the last pair is patched."""
    variants = [
        Sps(4, 3, profile_idc=122, chroma_format_idc=2),
        Sps(4, 3, profile_idc=110, bit_depth_luma_minus8=2, bit_depth_chroma_minus8=2),
        Sps(4, 3, profile_idc=244, transform_bypass=1),
        Sps(4, 3, profile_idc=77),
    ]
    units = []
    for sps in variants:
        units += [writer.sps_unit(sps), writer.pps_unit(Pps(0))]
    sequence = Sequence(seed, Sps(4, 3), [Pps(0), Pps(1, slice_group_runs=(6, 6))])
    sequence.picture(writer.I_SLICE, macroblocks.Style(density=0.2))
    return Stream("parameter_variants", units + sequence.units, compare=False,
                  notes={"out of scope": "4:2:2, 10-bit, lossless bypass and Main-profile "
                                         "SPS, a PPS with two slice groups"})


def dense_8x8_stream(seed, pictures=2):
    """I pictures in which every macroblock is I_NxN on the 8x8 transform
    with coded_block_pattern 47, about 45% of the coefficient positions
    nonzero, about 1,200 bins a macroblock."""
    sps = Sps(6, 3, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(0, transform_8x8_mode=1)])

    def dense(slice_writer, rng):
        return macroblocks.dense_8x8(rng, slice_writer, density=0.45, peak=3.5)

    for _ in range(pictures):
        explicit = {address: dense for address in range(sps.width_mbs * sps.height_mbs)}
        sequence.picture(writer.I_SLICE, None, explicit=explicit)
    return Stream(f"dense_8x8_{seed}", sequence.units,
                  notes=sequence.notes(size="96x48", frames=pictures))


# Dense luma and light chroma: about 29 nonzero levels in each luma 8x8
# block with the last near scan position 54, about 1.3 in each chroma DC
# block and 2.5 in each chroma AC block. The luma peak sets about 1,000
# bins a macroblock.
LIGHT_LUMA = macroblocks.Falloff(0.446, 3.9, first=2.0, slope=2.0)
LIGHT_CHROMA_DC = macroblocks.Falloff(0.283, 2.0)
LIGHT_CHROMA_AC = macroblocks.Falloff(0.162, 2.0)
LIGHT_QP = (10, 24)

# Variants of the light case: chroma AC coded but empty (about 840 bins a
# macroblock), and heavier luma of about 37 levels per 8x8 block with about
# 1.5 per chroma AC block (about 1,100 bins a macroblock).
EMPTY_CHROMA_AC = macroblocks.Falloff(0.0, 2.0)
HEAVY_LUMA = macroblocks.Falloff(0.58, 3.9, first=2.0, slope=2.0)
HEAVY_CHROMA_AC = macroblocks.Falloff(0.097, 2.0)

# Dense luma with thin chroma: every one of the first 27 scan positions of a
# luma 8x8 block nonzero, then fewer up to position 63 (about 46 a block),
# about 0.25 nonzero levels in each chroma DC block and 0.75 in each chroma
# AC block, about 1,220 bins a macroblock.
DENSE_LUMA = macroblocks.Falloff(0.865, 4.0, first=2.0, slope=2.0)
THIN_CHROMA_DC = macroblocks.Falloff(0.054, 2.0)
THIN_CHROMA_AC = macroblocks.Falloff(0.048, 2.0)


def residual_notes(mbs):
    """Mean nonzero levels per block of each kind, and the mean last
    position of the luma 8x8 blocks."""
    counts = {"luma 8x8": [], "luma 4x4": [], "chroma DC": [], "chroma AC": []}
    last = []
    for mb in mbs:
        kind = "luma 8x8" if mb["transform_8x8"] else "luma 4x4"
        for block in mb["luma"]:
            nonzero = [position for position, level in enumerate(block) if level]
            counts[kind].append(len(nonzero))
            if mb["transform_8x8"]:
                last.append(nonzero[-1])
        counts["chroma DC"] += [sum(map(bool, block)) for block in mb["chroma_dc"]]
        counts["chroma AC"] += [sum(map(bool, block)) for side in mb["chroma_ac"] for block in side]
    notes = {f"nonzero per {kind} block": round(sum(values) / len(values), 2)
             for kind, values in counts.items() if values}
    if last:
        notes["last position per luma 8x8 block"] = round(sum(last) / len(last), 1)
    return notes


def dense_light_stream(seed, name, share_8x8=1.0, luma=LIGHT_LUMA,
                       chroma_ac=LIGHT_CHROMA_AC, pictures=2, chroma_dc=LIGHT_CHROMA_DC):
    """I pictures of 640x32 in which every macroblock is I_NxN with
    coded_block_pattern 47, its luma and chroma AC blocks drawn from the
    luma, chroma_dc and chroma_ac falloffs. share_8x8 of the macroblocks of each
    picture are on the 8x8 transform and the others on the 4x4, and each
    picture draws its slice QP from LIGHT_QP."""
    sps = Sps(40, 2, max_num_ref_frames=1)
    pps = Pps(0, transform_8x8_mode=1)
    sequence = Sequence(seed, sps, [pps])
    rng = sequence.rng
    count = sps.width_mbs * sps.height_mbs
    written = []

    def dense(transform_8x8):
        def build(slice_writer, rng):
            mb = macroblocks.dense_nxn(rng, slice_writer, transform_8x8, luma,
                                       chroma_dc, chroma_ac)
            written.append(mb)
            return mb
        return build

    slice_qps = []
    for _ in range(pictures):
        slice_qp = rng.randint(*LIGHT_QP)
        on_4x4 = set(rng.sample(range(count), round(count * (1 - share_8x8))))
        explicit = {address: dense(address not in on_4x4) for address in range(count)}
        sequence.picture(writer.I_SLICE, None, explicit=explicit,
                         qp_delta=slice_qp - pps.pic_init_qp)
        slice_qps.append(slice_qp)
    notes = sequence.notes(size="640x32", frames=pictures, **residual_notes(written))
    notes["slice QP"] = slice_qps
    return Stream(f"{name}_{seed}", sequence.units, notes=notes)


def stop_bit_stream(seed, pcm_samples=100):
    """Slices whose NAL unit ends in zero bytes after the byte that holds the
    rbsp_stop_one_bit, so that a final 0x03 follows them.

    Returns the stream of SPS, PPS 1 and a plain I slice, and the two such
    NAL units: 61 b4 00 00 03, whose stop bit ends pic_parameter_set_id, and
    an IDR slice cut inside its first macroblock, an I_PCM, after
    pcm_samples samples.
    """
    sps = Sps(4, 3, max_num_ref_frames=1)
    sequence = Sequence(seed, sps, [Pps(1)])
    style = macroblocks.Style(density=0.2)

    # first_mb_in_slice 0, slice_type 2, then the stop bit as the 1 of pps_id 1
    short = nal.unit(nal.SLICE, bytes([0xB4, 0x00, 0x00]))

    cut = sequence.picture(writer.I_SLICE, style, pps_id=1, explicit={0: pcm_macroblock},
                           units=False)[0]
    bits = cut.bits.bits
    samples_start = cut.mb_starts[0] + len(ue_bits(25))
    samples_start += -samples_start % 8
    kept = bits[:samples_start + 8 * pcm_samples]
    rbsp = bits_to_bytes(kept) + bytes([0x80, 0x00, 0x00])
    pcm_cut = nal.unit(nal.IDR, rbsp, cut.header.ref_idc)

    sequence.picture(writer.I_SLICE, style, pps_id=1)
    stream = Stream("stop_bit", sequence.units, compare=False,
                    notes={"size": "64x48",
                           "stop bit in pic_parameter_set_id": "61 b4 00 00 03",
                           "stop bit after I_PCM samples": f"{pcm_samples} samples, "
                                                           "then 80 00 00 03"})
    return stream, short, pcm_cut
