#!/usr/bin/env python3
"""Counts the DRC deck's markers in the sign-off window reports by rule and by what they lie on."""

import argparse
import collections
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# GDS layers of the kit's stream map, by the names that start a rule
LAYERS = {"WELL": 1, "FIN": 2, "GATE": 7, "GCUT": 10, "ACTIVE": 11, "NSELECT": 12, "PSELECT": 13,
          "LIG": 16, "LISD": 17, "V0": 18, "M1": 19, "M2": 20, "V1": 21, "SDT": 88}
LAYERS |= {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DEVICE_LAYERS = {1, 2, 7, 10, 11, 12, 13, 16, 17, 88}

CLASSES = ("macro", "cut_edge", "notch", "tap_fill", "cell", "wire")
KIT_FILLERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VIA_CELLS = re.compile(r"^VIA_", re.IGNORECASE)


def fail(message):
    print(f"drc_classes: {message}", file=sys.stderr)
    sys.exit(1)


def rule_name(category, description):
    # The deck leaves one name blank and doubles a few others.
    name = category.strip().strip("'").strip() or description
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if name and name == name[:half] * 2:
        name = name[:half]
    return name


def read_markers(folder):
    reports = sorted(folder.glob("window*.lyrdb"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not reports:
        fail(f"no window reports (window*.lyrdb) in {folder}")
    missing = [path.name for path in folder.glob("window*.gds") if not path.with_suffix(".lyrdb").exists()]
    if missing:
        fail(f"windows without a report: {', '.join(sorted(missing))}")
    found = []
    for path in reports:
        try:
            root = ElementTree.parse(path).getroot()
        except (ElementTree.ParseError, OSError) as error:
            fail(f"{path}: {error}")
        if root.find("items") is None or root.find("categories") is None:
            fail(f"{path}: not a marker database")
        descriptions = {category.findtext("name", "").strip(): category.findtext("description", "")
                        for category in root.find("categories").iter("category")}
        markers = set()
        for item in root.find("items").iter("item"):
            category = item.findtext("category", "")
            name = rule_name(category, descriptions.get(category.strip().strip("'").strip(), ""))
            for value in item.iter("value"):
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text.split(":", 1)[-1])]
                if len(numbers) < 4:
                    fail(f"{path}: marker of {name} without a shape: {value.text}")
                xs, ys = numbers[0::2], numbers[1::2]
                markers.add((name, round(min(xs), 4), round(min(ys), 4), round(max(xs), 4), round(max(ys), 4)))
        found.append(markers)
    return found


def window_of(markers, die, size):
    """The grid square that holds most of a report's markers, which is the window that it was cut for."""
    columns, lines = math.ceil(die.width() / size), math.ceil(die.height() / size)
    width, height = die.width() / columns, die.height() / lines
    squares = collections.Counter((min(int(((left + right) / 2 - die.left) / width), columns - 1),
                                   min(int(((bottom + top) / 2 - die.bottom) / height), lines - 1))
                                  for _, left, bottom, right, top in markers)
    if not squares:
        return None
    (column, line), _ = squares.most_common(1)[0]
    return db.DBox(die.left + column * width, die.bottom + line * height,
                   die.left + (column + 1) * width, die.bottom + (line + 1) * height)


# The sign-off cuts each window out with a margin and keeps only the shapes
# that touch the cut. A via pad, gate cut or short jog on the cut's edge
# loses the neighbour just beyond it, and the deck then flags width, area or
# enclosure there. Such a marker lies outside the window, which the check
# does not count, and a wider cut of the same place is clean.
def at_cut_edge(box, window, args):
    if window is None or box.touches(window):
        return False
    zone = window.enlarged(args.margin, args.margin)
    inner, outer = zone.enlarged(-args.cut_reach, -args.cut_reach), zone.enlarged(args.cut_reach, args.cut_reach)
    return box.touches(outer) and not box.inside(inner)


def read_def(path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = pathlib.Path(lef).read_text()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    macros, notch, die, dbu, section = [], None, None, None, None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = db.DBox(*(int(number) / dbu for number in re.findall(r"-?\d+", line)[:4]))
            elif re.match(r"^(COMPONENTS|BLOCKAGES)\b", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("-"):
                fields = line.split()
                if fields[2] in sizes:
                    at = fields.index("(")
                    x, y, orient = int(fields[at + 1]) / dbu, int(fields[at + 2]) / dbu, fields[at + 4]
                    width, height = sizes[fields[2]]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((fields[1].replace("\\", ""), db.DBox(x, y, x + width, y + height)))
            elif section == "BLOCKAGES" and "LAYER M9" in line:
                numbers = [int(number) / dbu for number in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                notch = db.DBox(*numbers)
    if dbu is None:
        fail(f"{path}: no UNITS line; not a DEF")
    if not macros:
        fail(f"{path}: no macro of the LEF files is placed")
    if notch is None:
        fail(f"{path}: no M9 blockage for the notch")
    if die is None:
        fail(f"{path}: no DIEAREA line")
    return macros, notch, die


def layers_of(rule):
    found = [LAYERS[token] for token in rule.split(".")[:2] if token in LAYERS]
    if not found:
        fail(f"no layer known for rule {rule}")
    return found


def classify(marker, windows, layout, top, macros, notch, args):
    rule, *corners = marker
    box = db.DBox(*corners)
    if any(box.enlarged(args.macro_margin, args.macro_margin).overlaps(outline) or outline.contains(box.center())
           for _, outline in macros):
        return "macro"
    if all(at_cut_edge(box, window, args) for window in windows):
        return "cut_edge"
    if box.enlarged(args.notch_margin, args.notch_margin).overlaps(notch):
        return "notch"
    search = box.enlarged(0.001, 0.001).to_itype(layout.dbu)
    owners = set()
    for number in layers_of(rule):
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, search)
        while not shapes.at_end():
            path = shapes.path()
            if not path:
                owners.add("wire")
            else:
                master = layout.cell(path[0].cell_inst().cell_index).name
                owners.add("wire" if VIA_CELLS.match(master) else "tap_fill" if KIT_FILLERS.match(master) else "cell")
            shapes.next()
    if not owners:
        return "cell" if layers_of(rule)[0] in DEVICE_LAYERS else "wire"
    if "wire" in owners:
        return "wire"
    return "cell" if "cell" in owners else "tap_fill"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="the drc folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the GDS came from")
    parser.add_argument("--gds", required=True, help="the routed GDS with the cells' layouts")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the macros")
    parser.add_argument("--rules", default="", help="pattern of the rules to show; default: all")
    parser.add_argument("--macro-margin", type=float, default=0.1, help="um round a macro that counts as its pins")
    parser.add_argument("--window", type=float, default=10.0, help="um, the side of the sign-off's windows")
    parser.add_argument("--margin", type=float, default=0.6, help="um cut round each window")
    parser.add_argument("--cut-reach", type=float, default=0.1, help="um from the cut's edge that counts as on it")
    parser.add_argument("--notch-margin", type=float, default=1.0, help="um from the notch that counts as its edge")
    parser.add_argument("--places", type=int, default=0, help="print this many places of each rule and class")
    args = parser.parse_args()

    for path in (args.def_file, args.gds, *args.lef):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    reports = read_markers(args.reports)
    macros, notch, die = read_def(args.def_file, args.lef)
    windows = collections.defaultdict(list)
    for markers in reports:
        window = window_of(markers, die, args.window)
        for marker in markers:
            windows[marker].append(window)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: {error}")
    top = layout.top_cell()

    pattern = re.compile(args.rules) if args.rules else None
    table = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for marker in sorted(windows):
        if pattern and not pattern.search(marker[0]):
            continue
        where = classify(marker, windows[marker], layout, top, macros, notch, args)
        table[marker[0]][where] += 1
        inside = any(window is not None and db.DBox(*marker[1:]).touches(window) for window in windows[marker])
        table[marker[0]]["in_window"] += inside
        places[marker[0], where].append(marker[1:])

    print(f"{len(windows)} distinct markers in {len(reports)} window reports; notch from x {notch.left:.3f}, y {notch.bottom:.3f}")
    header = ("rule", "count", "in_window", *CLASSES)
    rows = [(rule, sum(counts[name] for name in CLASSES), counts["in_window"], *(counts[name] for name in CLASSES))
            for rule, counts in sorted(table.items(), key=lambda entry: -sum(entry[1][name] for name in CLASSES))]
    rows.append(("total", *(sum(row[column] for row in rows) for column in range(1, len(header)))))
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    if args.places:
        for (rule, where), boxes in sorted(places.items()):
            for box in boxes[:args.places]:
                print(f"place {rule} {where} " + " ".join(f"{value:.4f}" for value in box))


if __name__ == "__main__":
    main()
