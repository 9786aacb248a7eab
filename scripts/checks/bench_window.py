#!/usr/bin/env python3
"""Power window of a passing bench run, in ps, from its FIGURE lines."""

import argparse
import math
import re
import sys

FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a full bench run")
    parser.add_argument("--out", required=True, help="file for 'start_ps end_ps'")
    options = parser.parse_args()

    lines = open(options.log).read().splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines) or any(line.startswith("BENCH FAIL") for line in lines):
        print(f"power window: {options.log} has no BENCH PASS, or a BENCH FAIL")
        sys.exit(1)

    window = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            window[match.group(1)] = float(match.group(2))
    if len(window) != 2:
        print(f"power window: {options.log} has no window_start_ns and window_end_ns figures")
        sys.exit(1)

    # The simulator stops a run on a whole nanosecond, so the window shrinks
    # to whole nanoseconds inside the bench's own.
    start = math.ceil(window["window_start_ns"]) * 1000
    end = math.floor(window["window_end_ns"]) * 1000
    if end <= start:
        print(f"power window: the window of {options.log} is empty ({start} to {end} ps)")
        sys.exit(1)

    with open(options.out, "w") as out:
        out.write(f"{start} {end}\n")
    print(f"power window: {start / 1000:.1f} to {end / 1000:.1f} ns")


if __name__ == "__main__":
    main()
