#!/usr/bin/env python3
"""Largest differences between the timing tables of two Liberty views of one block, arc by arc."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def arcs(path):
    """{(pin, related pin, timing type, table): [values, ...]}"""
    found = {}
    pin = related = timing_type = table = None
    for line in open(path).read().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)"?', line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in TABLES:
            table = match.group(1)
        for values in re.findall(r"values\s*\(([^;]*)\)", line):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
            found.setdefault((pin, related, timing_type, table), []).extend(numbers)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=4)
    options = parser.parse_args()

    before = arcs(options.before)
    after = arcs(options.after)
    unmatched = before.keys() ^ after.keys()
    print(f"tables: {len(before)} before, {len(after)} after, {len(unmatched)} in one only")
    differences = []
    for key in before.keys() & after.keys():
        if len(before[key]) != len(after[key]):
            unmatched.add(key)
            continue
        differences.append((max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0), key))
    differences.sort(key=lambda item: -item[0])
    for difference, (pin, related, timing_type, table) in differences[:options.show]:
        print(f"  {difference:.2f} ps  {pin} from {related} ({timing_type}, {table})")
    sys.exit(1 if unmatched else 0)


if __name__ == "__main__":
    main()
