#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit, as an RST table, against a planned total."""

import argparse
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
LANE = re.compile(r"^gen_lane\[(\d+)\]$")
MACRO = re.compile(r"^fake(ram|regfile)")


def unit_of(name):
    """(lane or None, unit) of an instance path."""
    parts = name.lstrip("\\").split(".")
    lane = LANE.match(parts[0])
    if lane and len(parts) > 2 and parts[1] == "u_lane":
        unit = parts[2]
        if len(parts) == 3 or not unit.startswith("u_") or unit.endswith("_gate"):
            unit = "lane control"
        return int(lane.group(1)), unit
    if len(parts) > 1 and parts[0].startswith("u_"):
        return None, parts[0]
    return None, "top level"


def count(path):
    cells = Counter()
    macros = 0
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            cell, name = found.groups()
            if MACRO.match(cell):
                macros += 1
                continue
            cells[unit_of(name)] += 1
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", type=int, required=True, help="planned synthesized cells")
    parser.add_argument("--reference", help="netlist to compare with, such as the two-lane release's")
    parser.add_argument("netlist")
    options = parser.parse_args()

    cells, macros = count(options.netlist)
    reference = count(options.reference)[0] if options.reference else Counter()
    lanes = sorted({lane for lane, _ in cells if lane is not None})
    lane_units = sorted({unit for lane, unit in cells if lane is not None})
    shared_units = sorted({unit for lane, unit in cells if lane is None})
    reference_lanes = sorted({lane for lane, _ in reference if lane is not None})

    columns = ["unit"] + [f"lane {lane}" for lane in lanes] + ["total"]
    if options.reference:
        columns += [f"reference ({len(reference_lanes)} lanes)"]
    rows = []
    for unit in lane_units:
        counts = [cells[(lane, unit)] for lane in lanes]
        row = [unit] + [str(value) for value in counts] + [str(sum(counts))]
        if options.reference:
            row.append(str(sum(reference[(lane, unit)] for lane in reference_lanes)))
        rows.append(row)
    for unit in shared_units:
        row = [unit] + ["" for _ in lanes] + [str(cells[(None, unit)])]
        if options.reference:
            row.append(str(reference[(None, unit)]))
        rows.append(row)
    total = sum(cells.values())
    row = ["all"] + [str(sum(value for (lane, _), value in cells.items() if lane == index)) for index in lanes] + [str(total)]
    if options.reference:
        row.append(str(sum(reference.values())))
    rows.append(row)

    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)))
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)
    print()
    print(f"{total} cells and {macros} macros; plan {options.plan}, {100.0 * (total / options.plan - 1):+.1f}%")


if __name__ == "__main__":
    main()
