#!/usr/bin/env python3
"""Cell and macro area by region of the L outline and by owner (lane or shared units), from a DEF."""

import argparse
import re
from collections import defaultdict

SIZE = re.compile(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", re.S | re.M)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
LANE = re.compile(r"^\\?gen_lane\\?\[(\d+)\\?\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()

    sizes = {}
    for path in options.lef:
        for name, width, height in SIZE.findall(open(path).read()):
            sizes[name] = (float(width), float(height))

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    # the notch is the placement blockage in the northeast corner
    blockage = re.search(r"BLOCKAGES.*?PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.S)
    notch_x, notch_y = int(blockage.group(1)) / units, int(blockage.group(2)) / units
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    row_height = 0.27

    def region(x, y):
        if y >= notch_y:
            return "north arm"
        return "lower west" if x < notch_x else "east arm"

    row_area = defaultdict(float)
    for x, y, count, step in rows:
        x, y, width = int(x) / units, int(y) / units, int(count) * int(step) / units
        # rows are split at the notch edge only in the north arm
        if y + row_height / 2 >= notch_y:
            row_area["north arm"] += width * row_height
        else:
            west = max(0.0, min(x + width, notch_x) - x)
            row_area["lower west"] += west * row_height
            row_area["east arm"] += (width - west) * row_height

    used = defaultdict(lambda: defaultdict(float))
    macro_area = defaultdict(float)
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in sizes:
            raise SystemExit(f"region_use: no size for {master}")
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        lane = LANE.match(name)
        owner = f"lane {lane.group(1)}" if lane else "shared"
        if master.startswith("fake"):
            macro_area[region(x + width / 2, y + height / 2)] += width * height
            used[region(x + width / 2, y + height / 2)][owner + " macros"] += width * height
            continue
        used[region(x + width / 2, y + height / 2)][owner] += width * height

    owners = sorted({owner for counts in used.values() for owner in counts})
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, notch from ({notch_x:.3f}, {notch_y:.3f})")
    print(f"{'region':12s} {'rows um2':>9s} {'cells um2':>10s} {'macros um2':>10s} {'use %':>6s}  owners (um2)")
    for name in ("north arm", "lower west", "east arm"):
        cells = sum(value for owner, value in used[name].items() if not owner.endswith("macros"))
        # the row area leaves out the macros and their halos
        share = 100.0 * cells / row_area[name] if row_area[name] else 0.0
        detail = ", ".join(f"{owner} {used[name][owner]:.0f}" for owner in owners if used[name][owner])
        print(f"{name:12s} {row_area[name]:9.0f} {cells:10.0f} {macro_area[name]:10.0f} {share:6.1f}  {detail}")


if __name__ == "__main__":
    main()
