#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"CHECK FAIL vt: {message}")
    sys.exit(1)


def masters_from_def(path):
    masters = []
    inside = False
    declared = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def masters_from_verilog(path):
    masters = []
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist has one")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("targets.toml")))
    options = parser.parse_args()

    path = Path(options.layout)
    if not path.is_file():
        fail(f"{path} does not exist")
    limit = tomllib.loads(Path(options.targets).read_text())["vt"]["slvt_share_max"]

    if path.suffix == ".def":
        masters = masters_from_def(path)
    elif path.suffix == ".v":
        masters = masters_from_verilog(path)
    else:
        fail(f"{path} is neither a DEF nor a Verilog netlist")

    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1

    # Macros are the only cells outside the kit's naming
    unknown = [name for name in others if not name.startswith(("fakeram", "fakeregfile"))]
    if unknown:
        fail(f"cells of no known threshold voltage: {', '.join(sorted(unknown)[:10])}")

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{path} holds no standard cell")
    share = flavours["SL"] / cells

    print(f"layout: {path}")
    print(f"standard cells: {cells} (tap, filler and decap cells left out: {physical}; "
          f"macros: {sum(others.values())})")
    for suffix in ("R", "L", "SL"):
        print(f"  {FLAVOURS[suffix]:5s} {flavours[suffix]:8d}  {100.0 * flavours[suffix] / cells:5.1f}%")
    print(f"FIGURE slvt_share_pct {100.0 * share:.2f}")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"CHECK {verdict} vt: SLVT {100.0 * share:.1f}% of standard cells, limit {100.0 * limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
