"""Command line: python3 -m model transcode IN OUT, python3 -m model trace IN DIR."""

import argparse
import sys

from .bits import split_byte_stream
from .trace import write_lane_trace
from .transcoder import START_CODE, transcode_packets


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    transcode = commands.add_parser("transcode", help="transcode one channel's byte stream")
    transcode.add_argument("input")
    transcode.add_argument("output")
    trace = commands.add_parser("trace", help="write lane 0 trace files for one channel")
    trace.add_argument("input")
    trace.add_argument("directory")
    arguments = parser.parse_args(argv)

    with open(arguments.input, "rb") as handle:
        stream = handle.read()
    packets = [(0, 0, START_CODE + nal) for nal in split_byte_stream(stream)]
    result = transcode_packets(packets, lanes=1)

    if arguments.command == "transcode":
        with open(arguments.output, "wb") as handle:
            handle.write(b"".join(data for channel, data in result.packets))
    else:
        write_lane_trace(result.lanes[0], arguments.directory)

    names = ["LANE_BINS", "LANE_NALS", "LANE_MBS"]
    words = result.counts_words()
    summary = " ".join(f"{name}={value}" for name, value in zip(names, words))
    print(f"{summary} SLICE_DROPPED={result.slice_dropped} "
          f"SLICE_DATA_ERROR={result.slice_data_error} PASS_THROUGH={result.pass_through}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
