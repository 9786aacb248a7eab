#!/usr/bin/env python3
"""Compares the size and every pin (direction, use, layers, rectangles, order) of two abstracts of the block."""

import argparse
import re
import sys


def read_abstract(path):
    """Size, and for each pin in file order its direction, use and sorted port shapes."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"compare_abstracts: {path} has no SIZE")
    pins = {}
    order = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *(round(float(value), 4) for value in found.groups())))
        if not shapes:
            sys.exit(f"compare_abstracts: pin {name} of {path} has no shape")
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
        order.append(name)
    if not pins:
        sys.exit(f"compare_abstracts: {path} has no pins")
    return size.groups(), pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract LEF the other must equal, such as release 1.2's")
    parser.add_argument("abstract", help="abstract LEF to compare")
    options = parser.parse_args()
    reference_size, reference, reference_order = read_abstract(options.reference)
    size, pins, order = read_abstract(options.abstract)

    faults = []
    if size != reference_size:
        faults.append(f"size {' x '.join(size)} against {' x '.join(reference_size)}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is not in the reference")
        elif pins[name] != reference[name]:
            faults.append(f"pin {name} differs: {pins[name][:2]} {len(pins[name][2])} shapes against "
                          f"{reference[name][:2]} {len(reference[name][2])}")
    if not faults and order != reference_order:
        faults.append("the pins are listed in another order")
    shapes = sum(len(entry[2]) for entry in pins.values())
    signal = sum(1 for entry in pins.values() if entry[1] == "SIGNAL")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"CHECK FAIL abstracts: {len(faults)} differences from {options.reference}")
        sys.exit(1)
    print(f"CHECK PASS abstracts: size {' x '.join(size)} um and {len(pins)} pins ({signal} signal, "
          f"{len(pins) - signal} supply, {shapes} shapes) equal to {options.reference}")


if __name__ == "__main__":
    main()
