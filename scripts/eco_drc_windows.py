#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold wires of the metal revision's nets."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_layers import routed_nets  # noqa: E402


# The window files keep every wire that reaches into a window whole, so a
# window's extent is read from its signal vias (V1 to V6), which are small.
VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def window_boxes(folder):
    """{index: (x1, y1, x2, y2)} in um, from the windows' GDS files."""
    boxes = {}
    for path in sorted(Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            # no via: the overlap of the extents of the layers whose shapes
            # are clipped, leaving out the die boundary and the notch
            box = None
            for index in layout.layer_indexes():
                extent = db.Region(top.begin_shapes_rec(index)).bbox()
                if not extent.empty() and max(extent.width(), extent.height()) * layout.dbu < 20:
                    box = extent if box is None else box & extent
            if box is None or box.empty():
                sys.exit(f"eco_drc_windows: cannot read the extent of {path}")
            box = box.to_dtype(layout.dbu)
        else:
            box = region.bbox().to_dtype(layout.dbu)
        boxes[int(re.search(r"(\d+)", path.stem).group(1))] = (box.left, box.bottom, box.right, box.top)
    if not boxes:
        sys.exit(f"eco_drc_windows: no window*.gds in {folder}")
    return boxes


def net_points(def_path, names):
    """{net: [(x1, y1, x2, y2), ...]} in um: the listed nets' wire segments,
    a lone point (a via) as a segment of no length."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = routed_nets(def_path, "NETS")
    points = {}
    for name in names:
        if name not in nets:
            sys.exit(f"eco_drc_windows: no net {name} in {def_path}")
        found = []
        for statement in nets[name]:
            last = None
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                found.append(last + (x, y) if last else (x, y, x, y))
                last = (x, y)
        points[name] = found
    return points


def coverage(boxes, names, points):
    """{window: [net, ...]} of the windows that hold each net's wires, and
    the nets that lie in none."""
    covered = {}
    missed = []
    for name in names:
        inside = sorted({index for a, b, c, d in points[name] for index, (x1, y1, x2, y2) in boxes.items()
                         if min(a, c) <= x2 and max(a, c) >= x1 and min(b, d) <= y2 and max(b, d) >= y1})
        if inside:
            for index in inside:
                covered.setdefault(index, []).append(name)
        else:
            missed.append(name)
    return covered, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, action="append",
                        help="sign-off's drc folder; repeat it for the draws of several seeds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    options = parser.parse_args()

    names = [line.strip() for line in Path(options.nets).read_text().splitlines() if line.strip()]
    points = net_points(options.def_path, names)
    reached = set()
    for folder in options.windows:
        boxes = window_boxes(folder)
        covered, missed = coverage(boxes, names, points)
        if len(options.windows) > 1:
            print(f"## {folder}")
        print(f"windows checked: {len(boxes)}; windows holding revision wires: {len(covered)}")
        for index in sorted(covered):
            x1, y1, x2, y2 = boxes[index]
            print(f"  window {index} ({x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}): {len(covered[index])} nets")
        print(f"nets with a wire point in a checked window: {len(names) - len(missed)} of {len(names)}")
        print(f"nets with none: {', '.join(missed) if missed else 'none'}")
        reached |= set(names) - set(missed)
    if len(options.windows) > 1:
        left = [name for name in names if name not in reached]
        print(f"## all {len(options.windows)} draws")
        print(f"nets with a wire point in a checked window of some draw: {len(reached)} of {len(names)}")
        print(f"nets in none: {', '.join(left) if left else 'none'}")


if __name__ == "__main__":
    main()
