#!/usr/bin/env python3
"""Reads the hand-off views back against the final layout and writes the verdict."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy

CORNERS = ("slow", "typical", "fast")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

# Positions in database units (nm)
PIN_TOLERANCE = 1
COVER_GRID = 18

# Liberty against own timing: 2% or 5 ps, whichever is larger. The tables
# hold the block's own timing at their slew and load points and interpolate
# linearly between them, which is off by tenths of a ps at the constraints'
# 5 fF load. A lost 5% derate or a view of the wrong corner is far beyond.
TIMING_SHARE = 0.02
TIMING_FLOOR = 5.0

FAULTS_SHOWN = 12

# Arcs compared: output ports, then input ports, each with its clock
OUTPUT_ARCS = (("m_axis_tvalid", "clk"), ("s_axis_tready", "clk"), ("reg_ack", "reg_clk"))
INPUT_ARCS = (("s_axis_tvalid", "clk"), ("reg_req", "reg_clk"))


def plain(name):
    return name.replace("\\", "")


def micron(value):
    return value / 1000.0


# DEF

def read_def(path, layers):
    """Die, pins, blockages, nets and the points of every wire on the routing layers."""
    layout = {"pins": {}, "blockages": [], "nets": {}, "points": {layer: [] for layer in layers}}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: the die area is not one rectangle: {line.strip()}")
                    layout["die"] = tuple(numbers)
                elif words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue

            if section == "PINS":
                if words[0] == "-":
                    current = {"direction": None, "use": "SIGNAL", "shapes": [], "pending": []}
                    layout["pins"][plain(words[1])] = current
                if "DIRECTION" in words:
                    current["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                if "POLYGON" in words:
                    raise ValueError(f"{path}: pin polygons are not read: {line.strip()}")
                if "LAYER" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER")[1])]
                    current["pending"].append((words[words.index("LAYER") + 1], numbers[-4:]))
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        x, y = (int(value) for value in point.search(line).groups())
                        orient = words[words.index(status) + 5]
                        for layer, box in current["pending"]:
                            current["shapes"].append((layer, place(box, x, y, orient)))
                        current["pending"] = []
            elif section == "BLOCKAGES":
                if words[:2] == ["-", "LAYER"] and "RECT" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                    layout["blockages"].append((words[2], tuple(numbers)))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    current = {"use": "SIGNAL", "routed": False}
                    if section == "NETS":
                        layout["nets"][plain(words[1])] = current
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                for keyword in ("ROUTED", "FIXED", "COVER", "NEW"):
                    if keyword in words:
                        current["routed"] = True
                        layer = words[words.index(keyword) + 1]
                        if layer in layout["points"]:
                            wire_points(line, point, layout["points"][layer])
                        break
    for key in ("design", "dbu", "die"):
        if key not in layout:
            raise ValueError(f"{path}: no {key}")
    return layout


def place(box, x, y, orient):
    """A pin shape relative to its placement, in the die's coordinates."""
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    xx, xy, yx, yy = turns[orient]
    corners = [(box[0], box[1]), (box[2], box[3])]
    xs = [x + xx * dx + xy * dy for dx, dy in corners]
    ys = [y + yx * dx + yy * dy for dx, dy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def wire_points(line, point, points):
    """Both ends and the middle of each wire, or the spot of a via or patch."""
    found = []
    last_x = last_y = None
    text = line.split("RECT")[0].split("VIRTUAL")[0]
    for x_text, y_text in point.findall(text):
        x = last_x if x_text == "*" else int(x_text)
        y = last_y if y_text == "*" else int(y_text)
        found.append((x, y))
        last_x, last_y = x, y
    if len(found) >= 2:
        for (x0, y0), (x1, y1) in zip(found, found[1:]):
            points.extend((x0, y0, x1, y1, (x0 + x1) // 2, (y0 + y1) // 2))
    elif found:
        points.extend(found[0])


# LEF

def read_lef(path, dbu):
    lef = {"pins": {}, "obstructions": []}
    owner = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                lef["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                owner = {"direction": None, "use": "SIGNAL", "shapes": []}
                lef["pins"][plain(words[1])] = owner
            elif words[0] == "OBS":
                owner = "obstructions"
            elif words[0] in ("DIRECTION", "USE") and isinstance(owner, dict):
                owner[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * dbu) for value in words[-4:])
                if owner == "obstructions":
                    lef["obstructions"].append((layer, box))
                elif isinstance(owner, dict):
                    owner["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}: a rectangle outside any pin or obstruction: {line.strip()}")
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}: polygons are not read: {line.strip()}")
    if "macro" not in lef or "size" not in lef:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return lef


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def edge_of(box, die, notch):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    if notch and (box[2] == notch[0] or box[3] == notch[1]):
        return "notch"
    return "inside"


def close(box, other):
    return all(abs(a - b) <= PIN_TOLERANCE for a, b in zip(box, other))


def check_abstract(layout, lef_path):
    lef = read_lef(lef_path, layout["dbu"])
    die = layout["die"]
    faults = []
    lines = []

    if lef["macro"] != layout["design"]:
        faults.append(f"the abstract is macro {lef['macro']}, the layout {layout['design']}")
    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {micron(lef['size'][0])} x {micron(lef['size'][1])} um is not the die")

    # The notch: the northeast blockage on every routing layer of the layout
    notch = None
    corner = [box for layer, box in layout["blockages"] if box[2] == die[2] and box[3] == die[3]]
    if corner:
        notch = corner[0]
        missing = sorted(set(ROUTING_LAYERS) - {layer for layer, box in layout["blockages"] if box == notch})
        if missing:
            faults.append(f"the layout's notch blockage is missing on {' '.join(missing)}")
    else:
        faults.append("no blockage at the die's northeast corner marks the notch in the DEF")

    # Signal pins
    compared = 0
    by_edge = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        other = lef["pins"].get(name)
        if other is None:
            faults.append(f"pin {name} is not in the abstract")
            continue
        if len(pin["shapes"]) != 1 or len(other["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes in the DEF, {len(other['shapes'])} in the abstract")
            continue
        (layer, box), (other_layer, other_box) = pin["shapes"][0], other["shapes"][0]
        edge, other_edge = edge_of(box, die, notch), edge_of(other_box, die, notch)
        if layer != other_layer or edge != other_edge or not close(box, other_box):
            faults.append(f"pin {name}: DEF {edge} {layer} {format_box(box)}, abstract {other_edge} {other_layer} "
                          f"{format_box(other_box)}")
        if pin["direction"] != other["direction"]:
            faults.append(f"pin {name} is {pin['direction']} in the DEF, {other['direction']} in the abstract")
        compared += 1
        by_edge.setdefault((edge, layer), 0)
        by_edge[(edge, layer)] += 1
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    for name in extra:
        faults.append(f"pin {name} of the abstract is not a port of the layout")
    lines.append(f"signal pins compared: {compared} ("
                 + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(by_edge.items()))
                 + f"), tolerance {micron(PIN_TOLERANCE):.3f} um, extra pins in the abstract: {len(extra)}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin, other = layout["pins"].get(name), lef["pins"].get(name)
        if pin is None or other is None:
            faults.append(f"supply pin {name} is missing from the {'DEF' if pin is None else 'abstract'}")
            continue
        if other["use"] != use:
            faults.append(f"supply pin {name} is USE {other['use']} in the abstract")
        unmatched = [shape for shape in pin["shapes"]
                     if not any(shape[0] == layer and close(shape[1], box) for layer, box in other["shapes"])]
        if unmatched or len(other["shapes"]) != len(pin["shapes"]):
            faults.append(f"supply pin {name}: {len(pin['shapes'])} rectangles in the DEF, "
                          f"{len(other['shapes'])} in the abstract, {len(unmatched)} of the DEF's not matched")
        layers = sorted({layer for layer, box in other["shapes"]})
        lines.append(f"supply pin {name}: {len(other['shapes'])} rectangles on {' '.join(layers)}, "
                     f"{len(pin['shapes']) - len(unmatched)} of the DEF's {len(pin['shapes'])} matched")

    # Nothing of the abstract inside the notch
    if notch:
        inside = [(layer, box) for layer, box in lef["obstructions"] if overlaps(box, notch)]
        inside += [(layer, box) for pin in lef["pins"].values() for layer, box in pin["shapes"] if overlaps(box, notch)]
        faults.extend(f"{layer} {format_box(box)} of the abstract lies inside the notch" for layer, box in inside)
        lines.append(f"notch {format_box(notch)}: {len(inside)} obstructions or pin shapes inside")

    # Every wire of the layout lies under an obstruction or a pin of its layer
    uncovered_total = 0
    counts = []
    width = (die[2] - die[0]) // COVER_GRID + 2
    height = (die[3] - die[1]) // COVER_GRID + 2
    for layer in ROUTING_LAYERS:
        shapes = [box for shape_layer, box in lef["obstructions"] if shape_layer == layer]
        shapes += [box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        covered = numpy.zeros((width, height), dtype=bool)
        for x0, y0, x1, y1 in shapes:
            covered[max(0, x0 // COVER_GRID):x1 // COVER_GRID + 1, max(0, y0 // COVER_GRID):y1 // COVER_GRID + 1] = True
        points = numpy.array(layout["points"][layer], dtype=numpy.int64).reshape(-1, 2)
        outside = points[~covered[points[:, 0] // COVER_GRID, points[:, 1] // COVER_GRID]] if len(points) else points
        uncovered_total += len(outside)
        counts.append(f"{layer} {len(shapes)} shapes, {len(points)} wire points, {len(outside)} outside")
        if len(outside):
            faults.append(f"{len(outside)} wire points on {layer} lie outside every obstruction and pin, "
                          f"such as ({micron(outside[0][0]):.3f}, {micron(outside[0][1]):.3f})")
    lines.append(f"wire points of the layout outside the abstract's shapes (within {micron(COVER_GRID):.3f} um): "
                 f"{uncovered_total}")
    lines.extend(f"  {text}" for text in counts)

    summary = (f"{compared} signal pins and VDD, VSS as in the DEF, obstructions over every wire, "
               f"none in the notch" if not faults else f"{len(faults)} faults")
    return faults, summary, lines


def format_box(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*(micron(value) for value in box))


# Liberty

TOKEN = re.compile(r'"[^"]*"|[{}();:]|[^\s{}();:"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]

    def value(self, name):
        return self.attributes.get(name, [None])[0]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes.setdefault(token, []).append(" ".join(tokens[index + 2:end]))
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [value for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                index = end + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1 or len(root.find("library")) != 1:
        raise ValueError(f"{path}: not one complete library group")
    return root.find("library")[0]


def numbers(text):
    return [float(value) for value in ",".join(text).replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear between the two nearest points of an axis, as the timer does, and beyond its ends."""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(library, table, point):
    """Value of a table at a point given as {variable: value}."""
    template = library.find("lu_table_template", table.arguments[0])
    if not template:
        raise ValueError(f"no template {table.arguments[0]}")
    variables = [template[0].value(f"variable_{index}") for index in (1, 2) if template[0].value(f"variable_{index}")]
    axes = []
    for index in range(1, len(variables) + 1):
        own = table.attributes.get(f"index_{index}") or template[0].attributes.get(f"index_{index}")
        axes.append(numbers(own[0]))
    rows = [numbers([row]) for row in table.attributes["values"][0]]
    for variable in variables:
        if variable not in point:
            raise ValueError(f"no value for the table variable {variable}")
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        subject, name, value = words
        figures[(subject, name)] = value
    return figures


def timing_arcs(library, figures):
    """Liberty value and own value of every compared arc, by name."""
    cell = [group for group in library.groups if group.kind == "cell"]
    if len(cell) != 1:
        raise ValueError("the Liberty view does not hold exactly one cell")
    arcs = {}

    def figure(subject, name):
        if (subject, name) not in figures:
            raise ValueError(f"the own timing has no {name} of {subject}")
        return float(figures[(subject, name)])

    def pin_of(name):
        found = cell[0].find("pin", name)
        if len(found) != 1:
            raise ValueError(f"the Liberty view has no pin {name}")
        return found[0]

    for port, clock in OUTPUT_ARCS:
        pin = pin_of(port)
        groups = [group for group in pin.find("timing")
                  if group.value("related_pin") == clock and group.value("timing_type") == "rising_edge"]
        # The model puts its early times in the group with an sdf_cond.
        early = [group for group in groups if group.value("sdf_cond") is not None]
        late = [group for group in groups if group.value("sdf_cond") is None]
        if len(early) != 1 or len(late) != 1:
            raise ValueError(f"cannot tell the early and late arcs of {clock} to {port} apart")
        load = figure(port, "load") + float(pin.value("capacitance"))
        for kind, group in (("late", late[0]), ("early", early[0])):
            for edge in ("rise", "fall"):
                point = {"input_net_transition": figure(clock, "slew_rise"), "total_output_net_capacitance": load}
                table = group.find(f"cell_{edge}")[0]
                arcs[f"{clock} to {port}, {kind} {edge}"] = (
                    lookup(library, table, point), figure(port, f"{kind}_{edge}"),
                    figure(port, f"{kind}_{edge}_constrained"))
    for port, clock in INPUT_ARCS:
        pin = pin_of(port)
        for kind in ("setup", "hold"):
            groups = [group for group in pin.find("timing")
                      if group.value("related_pin") == clock and group.value("timing_type") == f"{kind}_rising"]
            if len(groups) != 1:
                raise ValueError(f"the Liberty view has {len(groups)} {kind} arcs of {port} to {clock}")
            for edge in ("rise", "fall"):
                point = {"related_pin_transition": figure(clock, "slew_rise"),
                         "constrained_pin_transition": figure(port, f"slew_{edge}")}
                table = groups[0].find(f"{edge}_constraint")[0]
                arcs[f"{kind} of {port} to {clock}, {edge}"] = (
                    lookup(library, table, point), figure(port, f"{kind}_{edge}"),
                    figure(port, f"{kind}_{edge}_constrained"))
    return arcs


def insertion_delays(library):
    delays = {}
    cell = [group for group in library.groups if group.kind == "cell"][0]
    for clock in ("clk", "reg_clk"):
        pins = cell.find("pin", clock)
        groups = [group for group in pins[0].find("timing") if group.value("timing_type") == "max_clock_tree_path"] \
            if pins else []
        if len(groups) != 1:
            raise ValueError(f"the Liberty view has no insertion delay of {clock}")
        delays[f"{clock} insertion delay, rise"] = lookup(library, groups[0].find("cell_rise")[0],
                                                          {"input_net_transition": 0.0})
    return delays


def check_liberty(libraries, sessions):
    faults = []
    lines = [f"limit: {100 * TIMING_SHARE:.0f}% of the own figure or {TIMING_FLOOR:.0f} ps, whichever is larger, with the "
             "tables read at the constraints' slews and loads (load plus the pin's own capacitance)",
             "own: the block's timing with the model's constraints, setup and hold without clock uncertainty, "
             "clock-to-output without OCV derate; as written: with both",
             f"  {'corner':8} {'arc':44} {'Liberty':>9} {'own':>9} {'diff':>7} {'limit':>6}  {'as written':>10}"]
    beyond = {}
    by_corner = {}
    for corner, path in zip(CORNERS, libraries):
        library = read_liberty(path)
        if library.arguments[:1] != [f"willamette_etx_{corner}"]:
            faults.append(f"{path} is library {library.arguments[:1]}, not willamette_etx_{corner}")
        figures_path = Path(sessions) / f"timing_{corner}"
        if not figures_path.is_file():
            faults.append(f"no own timing at {corner} (log {figures_path}.log)")
            by_corner[corner] = {name: (value, None, None) for name, value in insertion_delays(library).items()}
            continue
        figures = read_figures(figures_path)
        warnings = int(figures.get(("session", "parasitics_warnings"), "-1"))
        if warnings != 0:
            faults.append(f"the {corner} parasitics gave {warnings} warnings on the final layout, so the own "
                          f"timing there is not the layout's (log {figures_path}.log)")
        arcs = timing_arcs(library, figures)
        for name, (liberty, own, written) in arcs.items():
            difference = liberty - own
            limit = max(TIMING_FLOOR, TIMING_SHARE * abs(own))
            if abs(difference) > limit:
                beyond.setdefault(corner, []).append((abs(difference), name, difference))
            lines.append(f"  {corner:8} {name:44} {liberty:9.2f} {own:9.2f} {difference:+7.2f} {limit:6.2f}  "
                         f"{written:10.2f}{'  beyond' if abs(difference) > limit else ''}")
        if corner in beyond:
            worst = max(beyond[corner])
            faults.append(f"{corner}: {len(beyond[corner])} of {len(arcs)} arcs beyond their limits, the worst "
                          f"{worst[1]} at {worst[2]:+.2f} ps")
        arcs.update({name: (value, None, None) for name, value in insertion_delays(library).items()})
        by_corner[corner] = arcs

    # Corner order of every delay: slow above typical above fast
    checked = 0
    unordered = []
    for name in by_corner.get("slow", {}):
        if name.startswith(("setup", "hold")) or not all(name in by_corner.get(corner, {}) for corner in CORNERS):
            continue
        values = [by_corner[corner][name][0] for corner in CORNERS]
        if not values[0] > values[1] > values[2]:
            unordered.append(f"{name} at " + ", ".join(f"{value:.2f}" for value in values) + " ps")
        checked += 1
    if unordered:
        faults.append(f"{len(unordered)} of {checked} delays not ordered slow > typical > fast, such as {unordered[0]}")
    lines.append(f"delays ordered slow > typical > fast: {checked - len(unordered)} of {checked} "
                 "(clock-to-output and insertion delay)")
    compared = sum(1 for arcs in by_corner.values() for value in arcs.values() if value[1] is not None)
    summary = f"{compared} arcs within limits at {len(CORNERS)} corners, ordered" if not faults else f"{len(faults)} faults"
    return faults, summary, lines


# SPEF

def read_spef(path):
    spef = {"nets": {}, "names": {}}
    unit = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*D_NET":
                name = spef["names"].get(words[1], words[1])
                spef["nets"][plain(name)] = float(words[2])
            elif words[0] == "*DESIGN":
                spef["design"] = words[1].strip('"')
            elif words[0] == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif re.fullmatch(r"\*\d+", words[0]) and not spef["nets"] and len(words) == 2:
                spef["names"][words[0]] = words[1]
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT")
    spef["total_pf"] = sum(spef["nets"].values()) * unit
    return spef


def check_spef(layout, views):
    faults = []
    routed = {name for name, net in layout["nets"].items() if net["routed"] and net["use"] not in ("POWER", "GROUND")}
    unrouted = sum(1 for net in layout["nets"].values() if not net["routed"] and net["use"] not in ("POWER", "GROUND"))
    lines = [f"routed signal nets of the final DEF: {len(routed)} (and {unrouted} signal nets without wires)",
             f"  {'corner':8} {'design':16} {'nets':>8} {'with':>8} {'without':>8} {'foreign':>8} {'total pF':>10}"]
    for corner in CORNERS:
        path = Path(views) / f"willamette_etx_{corner}.spef"
        if not path.is_file():
            faults.append(f"{path} is missing")
            continue
        spef = read_spef(path)
        nets = set(spef["nets"])
        covered = len(routed & nets)
        foreign = nets - set(layout["nets"])
        if spef.get("design") != layout["design"]:
            faults.append(f"{corner}: the SPEF names design {spef.get('design')}")
        if covered != len(routed):
            faults.append(f"{corner}: {len(routed) - covered} routed signal nets have no parasitics, such as "
                          + " ".join(sorted(routed - nets)[:3]))
        if foreign:
            faults.append(f"{corner}: {len(foreign)} nets of the SPEF are not in the layout, such as "
                          + " ".join(sorted(foreign)[:3]))
        lines.append(f"  {corner:8} {spef.get('design', '-'):16} {len(nets):8d} {covered:8d} "
                     f"{len(routed) - covered:8d} {len(foreign):8d} {spef['total_pf']:10.2f}")
    summary = f"every routed signal net has parasitics at {len(CORNERS)} corners" if not faults else f"{len(faults)} faults"
    return faults, summary, lines


# Constraints

def session_lines(path):
    if not Path(path).is_file():
        raise ValueError(f"the session gave no result (log {path}.log)")
    return Path(path).read_text().splitlines()


def check_integration_sdc(views, sessions):
    path = Path(views) / "willamette_etx_func.sdc"
    text = path.read_text()
    named = [what for pattern, what in ((r"\bat_mean_arrival\b", "at_mean_arrival"), (r"^\s*source\b", "source"),
                                        (r"/opt/signoff", "the sign-off installation"),
                                        (r"clock_tree_built", "clock_tree_built"))
             if re.search(pattern, text, flags=re.MULTILINE)]
    faults = [f"the file names {what}" for what in named]
    warnings = []
    references = []
    for line in session_lines(Path(sessions) / "func"):
        kind, _, rest = line.partition(" ")
        if kind in ("warning", "error"):
            warnings.append(rest)
        elif kind == "reference_pin":
            references.append(rest.split(" ", 1))
        elif line.strip():
            raise ValueError(f"cannot read '{line}' of the func session")
    faults.extend(f"read: {warning}" for warning in warnings)
    for state, name in references:
        if state != "found":
            faults.append(f"reference pin {name} is {state.replace('_', ' ')}")
    if not references:
        faults.append("the file names no reference pin")
    lines = [f"warnings and errors of read_sdc after the three SPEFs: {len(warnings)}",
             f"sign-off procedures, source lines or flow variables named: {', '.join(named) or 'none'}"]
    lines.extend(f"reference pin {name}: {state.replace('_', ' ')}" for state, name in references)
    summary = f"reads clean, {len(references)} reference pins found" if not faults else f"{len(faults)} faults"
    return faults, summary, lines


def constraint_lines(path):
    """Commands of a write_sdc dump, with the reference pins taken out by clock."""
    commands = []
    references = {}
    if not Path(path).is_file():
        raise ValueError(f"no constraints were written to {path}")
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.search(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]", line)
        if found:
            references.setdefault(found.group(1), set()).add(found.group(2))
            line = line.replace(found.group(2), f"<reference pin of {found.group(1)}>")
        commands.append(" ".join(line.split()))
    return commands, references


def check_shift(sessions, committed):
    faults = []
    views_commands, views_references = constraint_lines(Path(sessions) / "shift.sdc")
    committed_commands, committed_references = constraint_lines(Path(sessions) / "shift_committed.sdc")
    for path in (Path(sessions) / "shift", Path(sessions) / "shift_committed"):
        for line in session_lines(path):
            if line.startswith(("warning", "error")):
                faults.append(f"reading {path.name}: {line}")

    kinds = sorted({line.split()[0] for line in views_commands + committed_commands})
    lines = [f"committed {committed} with interfaces.sdc, read with the clocks propagated and the three SPEFs, "
             "against the shift copy; commands by kind (copy / committed):",
             "  " + ", ".join(f"{kind} {sum(1 for line in views_commands if line.split()[0] == kind)}"
                              f"/{sum(1 for line in committed_commands if line.split()[0] == kind)}" for kind in kinds)]
    for line in re.findall(r"create_clock -name (\S+) -period (\S+)", "\n".join(views_commands)):
        lines.append(f"  clock {line[0]} period {float(line[1]):.0f} ps in the copy")

    for clock in sorted(set(views_references) | set(committed_references)):
        copy_pins = sorted(views_references.get(clock, set()))
        procedure_pins = sorted(committed_references.get(clock, set()))
        if copy_pins != procedure_pins:
            faults.append(f"reference pin of {clock}: the copy names {' '.join(copy_pins) or 'none'}, "
                          f"the procedure picks {' '.join(procedure_pins) or 'none'}")
        lines.append(f"  reference pin of {clock}: {' '.join(copy_pins) or 'none'}")

    only_copy = sorted(set(views_commands) - set(committed_commands))
    only_committed = sorted(set(committed_commands) - set(views_commands))
    for line in only_copy:
        faults.append(f"only in the copy: {line}")
    for line in only_committed:
        faults.append(f"only in the committed constraints: {line}")
    lines.append(f"differences beyond the reference pins: {len(only_copy) + len(only_committed)}")
    summary = (f"{len(views_commands)} constraints the same as the committed ones" if not faults
               else f"{len(faults)} differences or faults")
    return faults, summary, lines


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="folder with 10_final.def")
    parser.add_argument("--views", required=True, help="folder with the hand-off views")
    parser.add_argument("--liberty", nargs=3, required=True, help="slow, typical and fast Liberty views")
    parser.add_argument("--sessions", required=True, help="folder with the layout sessions' results")
    parser.add_argument("--committed", required=True, help="committed shift constraints")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    def_path = Path(options.layout) / "10_final.def"
    report = ["Read-back of the hand-off views", f"layout {Path(options.layout).resolve()}",
              f"views  {Path(options.views).resolve()}"]
    layout = None
    try:
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        report.append(f"10_final.def sha256 {digest[:16]}")
        layout = read_def(def_path, ROUTING_LAYERS)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.append(f"the final DEF cannot be read: {error}")
    report.append("")

    items = (
        ("abstract", lambda: check_abstract(layout, Path(options.views) / "willamette_etx.lef")),
        ("liberty", lambda: check_liberty(options.liberty, options.sessions)),
        ("spef", lambda: check_spef(layout, options.views)),
        ("integration sdc", lambda: check_integration_sdc(options.views, options.sessions)),
        ("shift sdc", lambda: check_shift(options.sessions, options.committed)),
    )
    failed = []
    for name, check in items:
        try:
            if layout is None and name in ("abstract", "spef"):
                raise ValueError("no final DEF")
            faults, summary, lines = check()
        except Exception as error:
            faults, summary, lines = [f"cannot run: {type(error).__name__}: {error}"], "not checked", []
        verdict = "FAIL" if faults else "PASS"
        if faults:
            failed.append(name)
        report.append(f"{verdict} {name}: {summary}")
        report.extend(f"  {line}" for line in lines)
        report.extend(f"  FAIL {fault}" for fault in faults[:FAULTS_SHOWN])
        if len(faults) > FAULTS_SHOWN:
            report.append(f"  FAIL and {len(faults) - FAULTS_SHOWN} more")
        report.append("")

    if failed:
        report.append(f"CHECK FAIL views: {', '.join(failed)} ({len(failed)} of {len(items)} items)")
    else:
        report.append(f"CHECK PASS views: all {len(items)} items")
    Path(options.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report in {options.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
