#!/usr/bin/env python3
"""Build the bench's case folders (input.hex, expected.hex, counts.hex)."""

import argparse
import json
import os
import random
import sys
import time

import encoder
import model_link
import packets as link
import synthetic

GENERATOR = "scripts/streams/make_cases.py"

# Full load: every lane of the workload codes at least WORKLOAD_BINS bins
# in macroblocks of WORKLOAD_MB_BINS bins on average, and at least
# WORKLOAD_8X8_SHARE of them are on the 8x8 transform
WORKLOAD_BINS = 30000
WORKLOAD_MB_BINS = (800, 1500)
WORKLOAD_8X8_SHARE = 0.5


class Case:
    """Packets of one case in the order the DMA offers them."""

    def __init__(self, name, summary, lanes, seed):
        self.name = name
        self.summary = summary
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.seed = seed
        self.channels = {}
        self.queues = {}
        self.notes = []
        self.transform_figures = False

    def add(self, channel, stream, lanes):
        """Queue a stream's NAL units on a channel; lanes is the lane of
        each unit in turn, repeated as needed."""
        packets = []
        for index, unit in enumerate(stream.units):
            lane = lanes[index % len(lanes)]
            packets.append(link.Packet(lane, channel, self.framed(unit)))
        self.channels[channel] = {"stream": stream, "lanes": sorted(set(lanes))}
        self.queues[channel] = packets
        return packets

    def add_packets(self, channel, stream, packets):
        """Queue packets made by the case itself on a channel."""
        self.channels[channel] = {"stream": stream,
                                  "lanes": sorted({packet.lane for packet in packets})}
        self.queues[channel] = packets

    def framed(self, unit):
        start_code = self.rng.choice([3, 4, 4])
        draw = self.rng.random()
        if draw < 0.7:
            zeros = 0
        elif draw < 0.9:
            zeros = self.rng.randint(1, 3)
        else:
            zeros = self.rng.randint(9, 13)
        return link.framed(unit, start_code, zeros)

    def insert(self, channel, position, packet):
        """Put an extra packet into a channel's queue before position."""
        self.queues[channel].insert(position, packet)

    def order(self):
        """Merge the channel queues, each kept in order, in random turns."""
        queues = {channel: list(packets) for channel, packets in self.queues.items()}
        merged = []
        while any(queues.values()):
            channel = self.rng.choice([c for c, q in queues.items() if q])
            merged.append(queues[channel].pop(0))
        return merged


# case definitions

# Detailed pictures of 112x96 at QP 24, one I slice of 42 macroblocks each.
# The seeds give 42,544, 42,398, 42,015, 42,168, 42,440, 42,700, 43,033 and
# 42,872 bins, so that the two pictures of each lane add up to within 0.2% of
# the other lanes' at two, three and four lanes.
WORKLOAD_SEEDS = [35, 36, 21, 3, 13, 5, 29, 27]
WORKLOAD_SIZE = (112, 96)


def workload_streams(count, scratch):
    """Dense intra streams, one picture each."""
    streams = []
    for index in range(count):
        stream = synthetic.x264_stream(f"intra_detail_{index}", "intra_detail", *WORKLOAD_SIZE, 1,
                                       seed=WORKLOAD_SEEDS[index], scratch=scratch,
                                       content="detailed")
        streams.append(stream)
    return streams


def case_workload(lanes, scratch):
    case = Case("workload", "every lane on two dense I slices of about equal bin counts", lanes, 101)
    case.transform_figures = True
    for channel, stream in enumerate(workload_streams(2 * lanes, scratch)):
        case.add(channel, stream, [channel % lanes])
    return case


def case_one_lane(lanes, scratch):
    case = Case("one_lane", "the workload's channels on lane 0 only", lanes, 101)
    case.transform_figures = True
    for channel, stream in enumerate(workload_streams(2 * lanes, scratch)):
        case.add(channel, stream, [0])
    return case


def case_workload_unbalanced(lanes, scratch):
    """A bad input for the bench's power-window check: three of the
    workload's pictures, two on lane 0 and one on lane 1, so that lane 1
    finishes at about half of the run."""
    case = Case("workload_unbalanced", "the workload's first three channels, lane 0 on two "
                "and lane 1 on one", lanes, 101)
    case.transform_figures = True
    for channel, stream in enumerate(workload_streams(3, scratch)):
        case.add(channel, stream, [channel % 2])
    return case


def case_dense_8x8(lanes, scratch):
    case = Case("dense_8x8", "every lane on I slices of I_NxN macroblocks, each on the 8x8 "
                "transform with coded_block_pattern 47", lanes, 108)
    case.transform_figures = True
    for lane in range(lanes):
        case.add(lane, synthetic.dense_8x8_stream(40 + lane), [lane])
    return case


def case_dense_8x8_light(lanes, scratch):
    case = Case("dense_8x8_light", "every lane on I slices of I_NxN macroblocks, each on the 8x8 "
                "transform with coded_block_pattern 47, dense luma and light chroma", lanes, 110)
    case.transform_figures = True
    for lane in range(lanes):
        case.add(lane, synthetic.dense_light_stream(50 + lane, "dense_8x8_light"), [lane])
    return case


def case_dense_mixed_light(lanes, scratch):
    case = Case("dense_mixed_light", "as dense_8x8_light, with a quarter of the macroblocks "
                "on the 4x4 transform", lanes, 111)
    case.transform_figures = True
    for lane in range(lanes):
        stream = synthetic.dense_light_stream(60 + lane, "dense_mixed_light", share_8x8=0.75)
        case.add(lane, stream, [lane])
    return case


def case_dense_8x8_empty_ac(lanes, scratch):
    case = Case("dense_8x8_empty_ac", "as dense_8x8_light, with every chroma AC block coded "
                "and empty", lanes, 112)
    case.transform_figures = True
    for lane in range(lanes):
        stream = synthetic.dense_light_stream(70 + lane, "dense_8x8_empty_ac",
                                              chroma_ac=synthetic.EMPTY_CHROMA_AC)
        case.add(lane, stream, [lane])
    return case


def case_dense_8x8_heavy_luma(lanes, scratch):
    case = Case("dense_8x8_heavy_luma", "as dense_8x8_light, with heavier luma and lighter "
                "chroma AC", lanes, 113)
    case.transform_figures = True
    for lane in range(lanes):
        stream = synthetic.dense_light_stream(80 + lane, "dense_8x8_heavy_luma",
                                              luma=synthetic.HEAVY_LUMA,
                                              chroma_ac=synthetic.HEAVY_CHROMA_AC)
        case.add(lane, stream, [lane])
    return case


def case_dense_8x8_thin_chroma(lanes, scratch):
    case = Case("dense_8x8_thin_chroma", "as dense_8x8_light, with the first 27 scan positions "
                "of each luma 8x8 block coded and thin chroma", lanes, 114)
    case.transform_figures = True
    for lane in range(lanes):
        stream = synthetic.dense_light_stream(90 + lane, "dense_8x8_thin_chroma",
                                              luma=synthetic.DENSE_LUMA,
                                              chroma_dc=synthetic.THIN_CHROMA_DC,
                                              chroma_ac=synthetic.THIN_CHROMA_AC)
        case.add(lane, stream, [lane])
    return case


def case_stop_bit(lanes, scratch):
    """NAL units that end in 00 00 03 after the byte of the stop bit, each
    ended once by a channel-switch beat with TLAST and once whole."""
    case = Case("stop_bit", "slices ending in zero bytes after the stop bit, cut by a "
                "channel-switch beat with TLAST and whole, then a plain slice", lanes, 109)
    stream, short, pcm_cut = synthetic.stop_bit_stream(28)
    sps, pps, plain = stream.units
    channel = 41
    lane = 1 % lanes

    # zeros ahead of the start code fill the last beat of the cut slice
    pcm_packet = link.framed(pcm_cut)
    pcm_packet = bytes(-len(pcm_packet) % 8) + pcm_packet
    packets = [
        link.Packet(0, channel, link.framed(sps)),
        link.Packet(0, channel, link.framed(pps)),
        link.Packet(lane, channel, link.framed(short, 3), switch_channel=42, switch_last=True),
        link.Packet(lane, channel, link.framed(short, 3)),
        link.Packet(lane, channel, pcm_packet, switch_channel=42, switch_last=True),
        link.Packet(lane, channel, pcm_packet),
        link.Packet(lane, channel, link.framed(plain)),
    ]
    case.add_packets(channel, stream, packets)
    case.notes.append(f"channel {channel}: 00 00 01 61 b4 00 00 03 in one beat, ended by a beat "
                      f"of channel 42 with TLAST, then again with its own TLAST")
    case.notes.append(f"channel {channel}: an IDR slice of {len(pcm_packet)} bytes with an I_PCM "
                      "macroblock cut in 80 00 00 03, ended the same two ways")
    case.notes.append(f"channel {channel}: a plain I slice on lane {lane}")
    return case


def case_idle(lanes, scratch):
    case = Case("idle", "parameter sets of two channels, then nothing", lanes, 103)
    case.add(0, synthetic.parameters_only(), [0])
    case.add(1, synthetic.parameters_only(sps_id=1), [1])
    return case


def case_p_slices(lanes, scratch):
    case = Case("p_slices", "P slices on up to sixteen references, long slice headers, "
                "empty 8x8 blocks beside coded ones, channels alternating between lanes",
                lanes, 104)
    case.add(0, synthetic.p_references(7), [0, 1 % lanes])
    refs = synthetic.x264_stream("x264_refs", "inter_refs", 64, 48, 8, noise=3, seed=21,
                                 scratch=scratch)
    case.add(1, refs, [1 % lanes])
    weighted = synthetic.x264_stream("x264_weighted", "inter_weighted", 64, 48, 6,
                                     noise=2, seed=22, scratch=scratch)
    case.add(2, weighted, [2 % lanes])
    case.add(3, synthetic.long_headers_stream(24), [1 % lanes, 0])
    case.add(4, synthetic.inter_empty_8x8_stream(25), [0])
    return case


def case_wide(lanes, scratch):
    case = Case("wide", "256 macroblocks wide with I_PCM and level escapes, "
                "and one macroblock wide", lanes, 105)
    case.add(0, synthetic.wide_stream(8), [0])
    case.add(1, synthetic.narrow_stream(9), [1 % lanes])
    return case


def case_errors(lanes, scratch):
    case = Case("errors", "out-of-scope parameter sets, dropped and broken slices, "
                "slice headers broken late, link errors", lanes, 106)
    slots = synthetic.pps_slots_stream(10)
    case.add(0, slots, [0])
    cabac = case.add(1, synthetic.cabac_pps_stream(12, model_link.transcode_channel),
                     [1 % lanes])
    too_wide = synthetic.sps_272_stream(13)
    case.add(2, too_wide, [2 % lanes])
    interlaced = synthetic.interlaced_stream(14)
    case.add(3, interlaced, [0])
    with_b = synthetic.x264_stream("x264_b", "with_b", 32, 32, 5, noise=3, seed=23,
                                   scratch=scratch)
    case.add(4, with_b, [1 % lanes])
    # consecutive units of the broken stream sit on different lanes
    case.add(5, synthetic.broken_stream(15), list(range(lanes)))
    case.add(6, synthetic.parameter_variants_stream(17), [2 % lanes])
    case.add(7, synthetic.header_errors_stream(26), list(range(lanes)))

    # Slices with a bad start code: a nonzero byte before it, or none at all.
    # Slices make a wrongly accepted packet show up as an extra output.
    case.insert(0, 4, link.Packet(0, 0, b"\x00\x07\x00\x00\x01" + slots.units[-1]))
    case.insert(3, 3, link.Packet(0, 3, interlaced.units[-1]))
    case.notes.append("channel 0: a slice with 0x07 before its start code")
    case.notes.append("channel 3: a slice without a start code")

    if lanes < 4:
        case.insert(2, 1, link.Packet(lanes, 2, link.framed(interlaced.units[-1])))
        case.notes.append(f"channel 2: a small slice sent to lane {lanes}")

    # a beat of channel 4 inside a packet of channel 1
    target = max(range(len(cabac)), key=lambda index: len(cabac[index].data))
    cabac[target].switch_beats = (2,)
    cabac[target].switch_channel = 4
    case.notes.append("channel 1: one beat tagged channel 4 inside its longest packet")
    return case


def case_short(lanes, scratch):
    case = Case("short", "a few small NAL units for reset and register runs", lanes, 107)
    case.add(0, synthetic.short_stream(16), list(range(lanes)))
    return case


CASES = {
    "workload": case_workload,
    "one_lane": case_one_lane,
    "idle": case_idle,
    "p_slices": case_p_slices,
    "wide": case_wide,
    "errors": case_errors,
    "short": case_short,
    "dense_8x8": case_dense_8x8,
    "dense_8x8_light": case_dense_8x8_light,
    "dense_mixed_light": case_dense_mixed_light,
    "dense_8x8_empty_ac": case_dense_8x8_empty_ac,
    "dense_8x8_heavy_luma": case_dense_8x8_heavy_luma,
    "dense_8x8_thin_chroma": case_dense_8x8_thin_chroma,
    "stop_bit": case_stop_bit,
}

# The bench's busy shares of the workload cases, by lane count, for the
# README only
WORKLOAD_BUSY = {
    2: {
        "source": "the whole sign-off run of the block's layout of\ncommit eb786e8",
        "lines": [
            "``workload``: lane 0 and lane 1 each busy in 83,439 of the window's 83,450 cycles "
            "(99.99%); the window spans 98.68% of the stretch in which a lane is loaded",
            "``one_lane``: lane 0 busy in 168,756 of the window's 168,829 cycles (99.96%)",
        ],
    },
    3: {
        "source": "the whole sign-off run of the derivative's layout\nof commit eb786e8",
        "lines": [
            "``workload``: lanes 0, 1 and 2 busy in 83,535, 83,207 and 83,438 of the window's "
            "83,546 cycles (99.99%, 99.59% and 99.87%); the window spans 98.61% of the stretch "
            "in which a lane is loaded",
            "``one_lane``: lane 0 busy in 254,479 of the window's 254,817 cycles (99.87%)",
        ],
    },
}

# Bad inputs for the bench's own checks, written to the checks folder. Only
# the block's checks read them, so they are built at its lane count alone.
CHECK_CASES = {
    "workload_unbalanced": case_workload_unbalanced,
}
CHECK_LANES = 2


# output

def build(case, out, command):
    beats = link.interleave(case.order(), case.seed)
    packets, bad_lane, switched = link.link_packets(beats, case.lanes)
    result = model_link.transcode(beats, case.lanes)

    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    link.write_input(os.path.join(folder, "input.hex"), beats)
    link.write_expected(os.path.join(folder, "expected.hex"), result.outputs)
    link.write_counts(os.path.join(folder, "counts.hex"), result.counts)

    channels = {}
    for channel, entry in sorted(case.channels.items()):
        stream = entry["stream"]
        channels[str(channel)] = {
            "stream": stream.name, "lanes": entry["lanes"], "compare": stream.compare,
            "dropped_pictures": stream.dropped_pictures, "notes": stream.notes,
        }
    manifest = {
        "generator": GENERATOR,
        "command": command,
        "case": case.name,
        "summary": case.summary,
        "lanes": case.lanes,
        "seed": case.seed,
        "beats": len(beats),
        "input_packets": len(packets),
        "output_packets": len(result.outputs),
        "expected_bytes": sum(len(data) for _, data in result.outputs),
        "lane_bins": result.lane_bins,
        "lane_nals": result.lane_nals,
        "lane_mbs": result.lane_mbs,
        "link_errors": {"bad_lane_beats": bad_lane, "channel_switch_beats": switched},
        "notes": case.notes,
        "channels": channels,
    }
    figures = transform_figures(result)
    if case.transform_figures:
        manifest.update(figures)
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return manifest, figures


def transform_figures(result):
    """Bins per macroblock, the 8x8-transform macroblocks and the slices of
    each lane."""
    per_mb = []
    share = []
    for bins, mbs, mbs_8x8 in zip(result.lane_bins, result.lane_mbs, result.lane_8x8_mbs):
        per_mb.append(round(bins / mbs, 1) if mbs else 0)
        share.append(round(mbs_8x8 / mbs, 3) if mbs else 0)
    return {"lane_bins_per_mb": per_mb, "lane_8x8_mbs": result.lane_8x8_mbs,
            "lane_8x8_share": share, "lane_slices": result.lane_slices}


def lane_cells(values, mbs, form):
    return " ".join(form(value) if count else "-" for value, count in zip(values, mbs))


def write_readme(out, built, lanes, command, unbalanced=None):
    lines = [
        "Bench cases",
        "===========",
        "",
        "The case folders in the table below are generated, every file in them, by",
        f"``{GENERATOR}`` from synthetic pictures and the reference model. They",
        "are not edited by hand. All of them are rebuilt with",
        "",
        "::",
        "",
        f"    {command}",
        "",
        "Each folder holds ``input.hex`` (one input beat a line), ``expected.hex``",
        "(the model's output packets), ``counts.hex`` (lane and error counters)",
        "and ``manifest.json`` (what the case contains and how its channels are",
        "checked by ``tests/test_streams.py``).",
        "",
        f"The sizes are those for LANES = {lanes}.",
        "",
    ]
    rows = [("case", "beats", "expected bytes", "bins per lane", "bins per MB", "8x8 share",
             "contents")]
    for manifest, figures in built:
        used = manifest["lane_bins"][:lanes]
        mbs = manifest["lane_mbs"][:lanes]
        rows.append((manifest["case"], str(manifest["beats"]), str(manifest["expected_bytes"]),
                     " ".join(str(value) for value in used),
                     lane_cells(figures["lane_bins_per_mb"], mbs, lambda value: f"{value:.0f}"),
                     lane_cells(figures["lane_8x8_share"], mbs, lambda value: f"{100 * value:.0f}%"),
                     manifest["summary"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    low, high = WORKLOAD_MB_BINS
    low_qp, high_qp = synthetic.LIGHT_QP
    width, height = WORKLOAD_SIZE
    lines += [
        "",
        "Full load",
        "---------",
        "",
        "``workload`` is the full load of the requirements, every lane on dense I",
        "slices of the High profile with the 8x8 transform. Each lane takes two",
        f"pictures of {width}x{height} ({width * height // 256} macroblocks, one I slice each) "
        f"that x264 codes at QP {encoder.SETTINGS['intra_detail'][-1]}",
        "(setting ``intra_detail`` in ``scripts/streams/encoder.py``). The pictures",
        "come from ``detailed()`` in ``scripts/streams/pictures.py``, fine texture with",
        "striped regions and soft-edged discs, on which the encoder puts most intra",
        "macroblocks on the 8x8 transform. The generator stops when a lane of the",
        f"workload gets fewer than {WORKLOAD_BINS:,} bins, an average outside {low:,} to {high:,}",
        "bins per macroblock, or less than half of its macroblocks on the 8x8",
        "transform. The manifests of ``workload``, ``one_lane`` and the dense cases",
        "below give these figures per lane (``lane_bins_per_mb``, ``lane_8x8_mbs``,",
        "``lane_8x8_share`` and ``lane_slices``).",
        "",
        "The picture seeds give every lane about equal bins, so that every lane",
        "stays busy through the power window. The busy shares below are not made",
        "by this generator. The bench measures them from each lane's LANE_BUSY",
        "counter, prints them in its ``workload`` and ``one_lane`` runs, and fails a",
    ]
    busy = WORKLOAD_BUSY.get(lanes)
    if busy:
        lines += [
            "run in which a loaded lane is busy in less than 95% of the window. They",
            f"are copied here from {busy['source']}.",
            "",
        ]
        for line in busy["lines"]:
            lines.append(f"* {line}")
    else:
        lines.append("run in which a loaded lane is busy in less than 95% of the window.")
    lines.append("")
    if unbalanced:
        bins = unbalanced["lane_bins"]
        lines += [
            "The bad input of that check, ``checks/workload_unbalanced``, is built by",
            "the same command. It holds the workload's first three pictures, two on",
            f"lane 0 ({bins[0]:,} bins) and one on lane 1 ({bins[1]:,}), so that lane 1",
            "finishes about halfway through the run.",
        ]
    elif lanes != CHECK_LANES:
        lines += [
            f"With LANES = {lanes} the bench copy of the derivative reads these folders,",
            f"and a ``tdest`` of {lanes} marks the bad lane in ``errors``. The bad inputs",
            f"of the bench's own checks are built at LANES = {CHECK_LANES} only, since only",
            "the block's checks read them.",
        ]
    lines += [
        "",
        "8x8 transform and stop bit",
        "--------------------------",
        "",
        "``dense_8x8`` gives each lane a channel of its own from the syntax writer:",
        "two I pictures of 96x48 in which every macroblock is I_NxN on the 8x8",
        "transform with coded_block_pattern 47, with about 45% of the coefficient",
        "positions nonzero and levels that fall with frequency.",
        "",
        "``dense_8x8_light`` and ``dense_mixed_light`` come from the same writer",
        "with dense luma and light chroma. Each lane takes two I pictures of 640x32",
        "(40 by 2 macroblocks, one slice each) whose slice QP is drawn from",
        f"{low_qp} to {high_qp}. A luma 8x8 block holds about 29 nonzero levels, more and larger",
        "at low frequencies, and its last one lies near scan position 54. A chroma",
        "DC block holds about 1.3 and a chroma AC block about 2.5. Every macroblock",
        "of ``dense_8x8_light`` is on the 8x8 transform, while a quarter of each",
        "picture of ``dense_mixed_light``, drawn at random, is on the 4x4 transform",
        "at the same density. Each channel's notes in the manifest give its slice",
        "QPs and the mean nonzero levels per block.",
        "",
        "Three more cases are written like ``dense_8x8_light``, every macroblock on",
        "the 8x8 transform, with their own blocks. In ``dense_8x8_empty_ac`` every",
        "chroma AC block is coded and holds no level, which leaves about 840 bins a",
        "macroblock. In ``dense_8x8_heavy_luma`` a luma 8x8 block holds about 37",
        "nonzero levels, its last near scan position 55, and a chroma AC block about",
        "1.5, for about 1,100 bins a macroblock. In ``dense_8x8_thin_chroma`` every",
        "one of the first 27 scan positions of a luma 8x8 block is nonzero and fewer",
        "follow up to position 63 (about 46 levels, the last near position 57),",
        "while a chroma DC block holds about 0.25 and a chroma AC block about 0.75,",
        "for about 1,220 bins a macroblock.",
        "",
        "The six dense cases run as ``+test=workload +case=NAME``, each in a run of",
        "its own, and ``make check-throughput-8x8`` fails unless every run passes",
        "with a ``lane_bin_rate`` of at least 0.9.",
        "",
        "``stop_bit`` holds two slices on channel 41 whose NAL unit ends in zero",
        "bytes after the byte of the rbsp_stop_one_bit, so that a final 0x03",
        "follows. In 61 b4 00 00 03 the stop bit is the 1 of pic_parameter_set_id,",
        "so the slice must leave unchanged and count in CNT_PASS_THROUGH. The other",
        "is an IDR slice cut inside an I_PCM macroblock, which must leave the",
        "samples before the byte of the stop bit and end as a slice data error.",
        "Each is sent once ended by a beat of channel 42 with TLAST and once with",
        "its own TLAST, and a plain I slice follows on the same lane. The case runs",
        "as ``+test=p_slices +case=stop_bit``.",
    ]
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=3, choices=[2, 3, 4],
                        help="LANES of the design (default 3)")
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    parser.add_argument("--scratch", default="build/streams",
                        help="folder for the encoder's temporary files")
    parser.add_argument("--checks-out", help="folder of the bad-input case folders (default: checks in --out)")
    parser.add_argument("cases", nargs="*", help="cases to build (all by default)")
    args = parser.parse_args()

    os.makedirs(args.scratch, exist_ok=True)
    checks_out = args.checks_out or os.path.join(args.out, "checks")
    command = f"python3 {GENERATOR} --lanes {args.lanes} --out {args.out}"
    names = args.cases or list(CASES) + (list(CHECK_CASES) if args.lanes == CHECK_LANES else [])
    built = []
    checks_built = {}
    for name in names:
        started = time.time()
        if name in CHECK_CASES:
            if args.lanes != CHECK_LANES:
                print(f"{name}: built only at --lanes {CHECK_LANES}", file=sys.stderr)
                return 1
            manifest, _ = build(CHECK_CASES[name](args.lanes, args.scratch), checks_out, command)
            checks_built[name] = manifest
            print(f"{name}: written to {checks_out}, bins {manifest['lane_bins'][:args.lanes]}, "
                  f"{time.time() - started:.1f} s")
            continue
        case = CASES[name](args.lanes, args.scratch)
        manifest, figures = build(case, args.out, command)
        built.append((manifest, figures))
        print(f"{name}: {manifest['beats']} beats, {manifest['expected_bytes']} bytes out, "
              f"bins {manifest['lane_bins'][:args.lanes]}, {time.time() - started:.1f} s")
        if name == "workload" and not full_load(manifest, args.lanes):
            return 1
    if not args.cases:
        write_readme(args.out, built, args.lanes, command, checks_built.get("workload_unbalanced"))
    return 0


def full_load(manifest, lanes):
    """True when every lane of the workload carries full load."""
    low, high = WORKLOAD_MB_BINS
    for lane in range(lanes):
        bins = manifest["lane_bins"][lane]
        per_mb = manifest["lane_bins_per_mb"][lane]
        share = manifest["lane_8x8_share"][lane]
        if bins < WORKLOAD_BINS or not low <= per_mb <= high or share < WORKLOAD_8X8_SHARE:
            print(f"workload: lane {lane} codes {bins} bins, {per_mb} a macroblock, "
                  f"{100 * share:.0f}% of its macroblocks on the 8x8 transform, "
                  f"against at least {WORKLOAD_BINS}, {low} to {high} and "
                  f"{100 * WORKLOAD_8X8_SHARE:.0f}%", file=sys.stderr)
            return False
    return True


if __name__ == "__main__":
    sys.exit(main())
