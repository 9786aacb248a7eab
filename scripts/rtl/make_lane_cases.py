#!/usr/bin/env python3
"""Builds the lane unit-test cases in tests/cases/lane/.

Each case is one channel's stream on one lane. The folder holds nal.hex
(the lane's input words), three files of the reference model's lane trace:
elements.hex, coefs.hex and rbsp.hex (see model/trace.py for their
formats), and counts.hex.

nal.hex has one 88-bit word a line: [63:0] RBSP bytes (byte 0 in [7:0]),
[67:64] valid bytes, [68] first word of a NAL unit, [69] last word,
[77:72] channel, [87:80] ticket; a line of all F digits ends the file.

counts.hex has seven 32-bit words: the lane's bins, NAL units and
macroblocks, then the NAL units that dropped a slice, ended a slice in a
data error, passed a slice through, and marked a parameter set out of scope.

Usage: make_lane_cases.py [--out tests/cases/lane] [--scratch build/streams] [CASE ...]
"""

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts", "streams"))

import synthetic  # noqa: E402
from model.bits import remove_emulation_prevention  # noqa: E402
from model.lane import ChannelState, Lane  # noqa: E402
from model.trace import write_hex, write_lane_trace  # noqa: E402

GENERATOR = "scripts/rtl/make_lane_cases.py"
CHANNEL = 5
END_WORD = (1 << 88) - 1


def x264(name, setting, width, height, frames, noise, seed):
    def build(scratch):
        return synthetic.x264_stream(name, setting, width, height, frames, noise=noise,
                                     seed=seed, scratch=scratch)
    return build


def pair_stream(seed):
    """Two macroblocks wide, so that each above record is the one written
    just before; slices start in mid-row."""
    import cavlc_writer
    import macroblocks
    sps = cavlc_writer.Sps(2, 6, max_num_ref_frames=2)
    pps = cavlc_writer.Pps(0, num_ref_idx_default=2)
    sequence = synthetic.Sequence(seed, sps, [pps])
    style = macroblocks.Style(density=0.25, escape=0.02, pcm=0.05, skip=0.3,
                              empty_8x8=0.2, qp_range=(20, 34))
    sequence.picture(cavlc_writer.I_SLICE, style, slices=[3, 5, 4])
    sequence.picture(cavlc_writer.P_SLICE, style, slices=[7, 5])
    sequence.picture(cavlc_writer.P_SLICE, style)
    return synthetic.Stream("pair", sequence.units)


def writer(function, *arguments):
    def build(scratch):
        return function(*arguments)
    return build


CASES = {
    "intra": ("I slices with 4x4 and 8x8 transforms", x264("lane_intra", "intra_light", 64, 48, 2, 2, 31)),
    "dense": ("a dense I slice with level escapes", x264("lane_dense", "intra_dense", 32, 32, 1, 6, 32)),
    "refs": ("P slices on three references", x264("lane_refs", "inter_refs", 64, 48, 4, 3, 33)),
    "weighted": ("P slices with prediction weights", x264("lane_weighted", "inter_weighted", 48, 32, 3, 2, 34)),
    "bframes": ("B slices to drop", x264("lane_bframes", "with_b", 32, 32, 4, 3, 35)),
    "written": ("written P slices: P_8x8ref0, empty 8x8 blocks, skip runs", writer(synthetic.p_references, 41)),
    "narrow": ("a picture one macroblock wide", writer(synthetic.narrow_stream, 42)),
    "pair": ("a picture two macroblocks wide, slices from mid-row", writer(pair_stream, 48)),
    "wide": ("256 macroblocks wide with I_PCM and level escapes", writer(synthetic.wide_stream, 43)),
    "slots": ("parameter sets in several PPS slots", writer(synthetic.pps_slots_stream, 44)),
    "broken": ("slices cut short and with invalid codes", writer(synthetic.broken_stream, 45)),
    "scope": ("out-of-scope parameter sets", writer(synthetic.parameter_variants_stream, 46)),
    "short": ("a few small NAL units", writer(synthetic.short_stream, 47)),
    "headers": ("P slices with headers of 500 to 2,900 bits", writer(synthetic.long_headers_stream, 49)),
    "header_errors": ("slice headers that fail after pic_parameter_set_id", writer(synthetic.header_errors_stream, 50)),
}


def nal_words(units):
    words = []
    for ticket, unit in enumerate(units):
        rbsp = remove_emulation_prevention(unit)
        count = (len(rbsp) + 7) // 8
        for index in range(count):
            chunk = rbsp[8 * index:8 * index + 8]
            word = int.from_bytes(chunk.ljust(8, b"\x00"), "little")
            word |= len(chunk) << 64
            word |= int(index == 0) << 68
            word |= int(index == count - 1) << 69
            word |= CHANNEL << 72
            word |= (ticket & 0xFF) << 80
            words.append(word)
    return words


def build(name, out, scratch):
    summary, make = CASES[name]
    stream = make(scratch)
    units = [unit for unit in stream.units if unit]
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "nal.hex"), nal_words(units), 22, END_WORD)
    lane = Lane()
    state = ChannelState()
    events = [0, 0, 0, 0]
    for ticket, unit in enumerate(units):
        _, event = lane.process(state, remove_emulation_prevention(unit), CHANNEL, ticket & 0xFF)
        events[0] += event.slice_dropped
        events[1] += event.slice_data_error
        events[2] += event.pass_through
        events[3] += event.out_of_scope
    write_lane_trace(lane, folder)
    os.remove(os.path.join(folder, "bins.hex"))
    counts = [lane.back.bin_count, lane.nal_count, lane.back.mb_count] + events
    write_hex(os.path.join(folder, "counts.hex"), [value & 0xFFFFFFFF for value in counts], 8, 0xFFFFFFFF)
    return summary, len(units), len(lane.elements)


def write_readme(out, rows):
    lines = [
        "Lane unit-test cases",
        "====================",
        "",
        f"Every file in these folders is generated by ``{GENERATOR}`` from",
        "synthetic pictures and the reference model, and rebuilt with",
        "",
        "::",
        "",
        f"    python3 {GENERATOR}",
        "",
        "A case is one channel's NAL units on one lane. ``nal.hex`` holds the",
        "lane's input words; ``elements.hex``, ``coefs.hex`` and ``rbsp.hex`` are",
        "the model's lane trace; ``counts.hex`` holds the lane counters and event",
        "counts. The formats are given at the top of the generator.",
        "",
    ]
    table = [("case", "NAL units", "elements", "contents")] + rows
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "lane"))
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "streams"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    rows = []
    for name in args.cases or list(CASES):
        summary, units, elements = build(name, args.out, args.scratch)
        rows.append((name, str(units), str(elements), summary))
        print(f"{name}: {units} NAL units, {elements} elements ({summary})")
    if not args.cases:
        write_readme(args.out, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
