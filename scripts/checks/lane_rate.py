#!/usr/bin/env python3
"""Lowest lane bin rate of a bench run against its lower limit."""

import argparse
import json
import os
import re
import sys

LANE = re.compile(r"^lane (\d+): (\d+) bins in (\d+) busy cycles$")
RATE = re.compile(r"^FIGURE lane_bin_rate ([0-9.]+)$")

# context initialization at each slice start
INIT_CYCLES = 58


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of a bench run that prints FIGURE lane_bin_rate")
    parser.add_argument("--case", required=True, help="case folder of the run")
    parser.add_argument("--at-least", type=float, required=True, help="lowest passing rate")
    options = parser.parse_args()
    name = f"lane rate ({os.path.basename(os.path.normpath(options.case))})"

    try:
        with open(options.log) as handle:
            lines = [line.strip() for line in handle]
        with open(os.path.join(options.case, "manifest.json")) as handle:
            manifest = json.load(handle)
    except OSError as error:
        print(f"CHECK FAIL {name}: {error}")
        return 1

    # loss per macroblock beyond the initialization of each slice
    for line in lines:
        match = LANE.match(line)
        if not match:
            continue
        lane, bins, busy = (int(value) for value in match.groups())
        mbs = manifest["lane_mbs"][lane]
        slices = manifest.get("lane_slices", [0] * 4)[lane]
        if mbs:
            loss = (busy - bins - INIT_CYCLES * slices) / mbs
            print(f"lane {lane}: {bins} bins in {busy} busy cycles ({bins / busy:.4f}), {mbs} "
                  f"macroblocks in {slices} slices, {loss:.1f} cycles lost per macroblock")

    rates = [float(match.group(1)) for match in map(RATE.match, lines) if match]
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        print(f"CHECK FAIL {name}: the bench run does not end in BENCH PASS (log {options.log})")
        return 1
    if not rates:
        print(f"CHECK FAIL {name}: no FIGURE lane_bin_rate in {options.log}")
        return 1
    if rates[-1] < options.at_least:
        print(f"CHECK FAIL {name}: lane_bin_rate {rates[-1]:.4f} is below {options.at_least}")
        return 1
    print(f"CHECK PASS {name}: lane_bin_rate {rates[-1]:.4f}, at least {options.at_least}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
