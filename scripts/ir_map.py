#!/usr/bin/env python3
"""Static IR drop by tile, from the voltage maps that sign-off's ir check
writes (ir/VDD.voltage.csv, ir/VSS.voltage.csv), with the worst cells and
the power that the SRAMs add to the instance list (power/instances.tsv).

    python3 scripts/ir_map.py build/signoff/willamette_etx [--tile 25]

Each tile prints the largest drop of any cell pin in it, in mV: for VDD the
supply less the pin's voltage, for VSS the pin's voltage. Rows run from
north to south, columns from west to east. A dot is a tile without a cell
pin (the notch, or a macro's inside). The SRAMs' power is the kit's
placeholder figure, which the instance list gives, plus the
specification's flat estimate, which the limits file adds to each instance
([power.macro_mw]) and the instance list leaves out.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
MACRO_PREFIX = ("fakeram", "fakeregfile")


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_map(path, rail, supply):
    """Drop of every pin in volts, as (x, y, drop, instance)."""
    if not path.is_file():
        fail(f"{path} is missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            fail(f"{path} has no columns {sorted(wanted)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except ValueError:
                fail(f"{path}: cannot read the line {row}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop, row["Instance"].replace("\\", "")))
    if not points:
        fail(f"{path} holds no pin")
    return points


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, ValueError):
                fail(f"{path}: cannot read the line {row}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="a sign-off run's folder, holding ir/ and power/")
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um (default 25)")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner in V (TT: 0.70)")
    parser.add_argument("--limits", default="signoff/willamette_etx.limits.toml",
                        help="limits file with [power.macro_mw]")
    parser.add_argument("--worst", type=int, default=8, help="how many of the worst cells to list")
    options = parser.parse_args()
    run = Path(options.run)

    instances = read_instances(run / "power/instances.tsv")
    estimates = tomllib.loads(Path(options.limits).read_text()).get("power", {}).get("macro_mw", {})
    macros = {name: (cell, power) for name, (cell, power) in instances.items() if cell.startswith(MACRO_PREFIX)}
    if not macros:
        fail("the instance list has no SRAM")
    for cell, _ in macros.values():
        if cell not in estimates:
            fail(f"the limits give no estimate for {cell}")
    listed_mw = 1000 * sum(power for _, power in instances.values())
    placeholder_mw = 1000 * sum(power for _, power in macros.values())
    estimate_mw = sum(estimates[cell] for cell, _ in macros.values())
    total_mw = listed_mw + estimate_mw
    print(f"power: {total_mw:.2f} mW = {listed_mw:.2f} mW in the instance list "
          f"+ {estimate_mw:.2f} mW of SRAM estimates")
    print(f"  {'SRAM instance':50s} {'macro':18s} {'placeholder':>11s} {'estimate':>9s} {'sum mW':>8s}")
    for name, (cell, power) in sorted(macros.items()):
        print(f"  {name:50s} {cell:18s} {1000 * power:11.3f} {estimates[cell]:9.3f} "
              f"{1000 * power + estimates[cell]:8.3f}")
    print(f"  SRAMs: placeholder {placeholder_mw:.2f} mW ({100 * placeholder_mw / total_mw:.1f}% of the power), "
          f"estimate {estimate_mw:.2f} mW ({100 * estimate_mw / total_mw:.1f}%), "
          f"standard cells {listed_mw - placeholder_mw:.2f} mW")
    print()

    for rail in RAILS:
        points = read_map(run / f"ir/{rail}.voltage.csv", rail, options.supply)
        width = max(x for x, _, _, _ in points)
        height = max(y for _, y, _, _ in points)
        columns = int(width // options.tile) + 1
        rows = int(height // options.tile) + 1
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop, _ in points:
            row, column = int(y // options.tile), int(x // options.tile)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        worst = max(points, key=lambda point: point[2])
        print(f"{rail}: worst drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / options.supply:.3f}% of "
              f"{options.supply:.2f} V) at ({worst[0]:.3f}, {worst[1]:.3f}) um, {worst[3]}")
        print(f"  worst drop per {options.tile:g} um tile in mV, north at the top; "
              f"columns from x = 0, rows from y = {options.tile * (rows - 1):g} down to 0")
        for row in reversed(range(rows)):
            cells = " ".join("    ." if value is None else f"{1000 * value:5.1f}" for value in grid[row])
            print(f"  {options.tile * row:6.0f} {cells}")
        seen = set()
        listed = 0
        print(f"  the {options.worst} worst cells (pin drop, instance, cell, its power)")
        for x, y, drop, name in sorted(points, key=lambda point: -point[2]):
            if name in seen:
                continue
            seen.add(name)
            cell, power = instances.get(name, ("?", 0.0))
            extra = estimates.get(cell, 0.0)
            print(f"    {1000 * drop:6.2f} mV  ({x:8.3f}, {y:8.3f})  {name}  {cell}  {1000 * power + extra:.3f} mW")
            listed += 1
            if listed == options.worst:
                break
        print()


if __name__ == "__main__":
    main()
