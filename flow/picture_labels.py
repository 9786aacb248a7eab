#!/usr/bin/env python3
"""Draws the macros by lane and unit, the pin edges and the notch over a picture of the die."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Port groups by pin name
PORTS = (("input stream", "s_axis_", 0x7CFC00), ("output stream", "m_axis_", 0xFFA500),
         ("register port", "reg_", 0xFFFF00))

# Readable names of the instance path's parts
UNITS = {"coder": "coder", "neighbor": "neighbor", "rewriter": "rewriter", "in_fifo": "input FIFO"}
MEMORIES = {"ctx_ram": "contexts", "out_ram": "output", "line_ram": "line RAM", "param_ram": "parameters"}
LANE_COLORS = (0x00E5FF, 0xFF5CFF, 0xFF6B6B, 0x9DFF9D)
SHARED_COLOR = 0xFFFFFF
# Wires of a metal revision: nets that it adds (eco_ names) and nets that it rerouted
NEW_NET_PREFIX = "eco_"
NEW_NET_COLOR = 0xFF00FF
REROUTED_NET_COLOR = 0xFFFF00


def read_marks(path):
    marks = {"macro": [], "pin": [], "spare": [], "wire": []}
    with open(path) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind == "wire":
                marks["wire"].append((fields[0], db.DEdge(*(float(value) for value in fields[-4:]))))
                continue
            box = db.DBox(*(float(value) for value in fields[-4:]))
            if kind in ("die", "notch", "view"):
                marks[kind] = box
            elif kind in ("macro", "pin", "spare"):
                marks[kind].append((fields[0], box))
            else:
                sys.exit(f"picture_labels: unknown mark '{kind}' in {path}")
    for kind in ("die", "notch", "macro", "pin"):
        if not marks.get(kind):
            sys.exit(f"picture_labels: no {kind} in {path}")
    return marks


def macro_label(name):
    """['lane 0', 'coder', 'contexts'] from gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro."""
    parts = [part.removeprefix("u_") for part in name.replace("\\", "").split(".")]
    lanes = [re.search(r"\[(\d+)\]", part).group(1) for part in parts if part.startswith("gen_lane")]
    lines = [f"lane {lane}" for lane in lanes[:1]]
    lines += [UNITS[part] for part in parts if part in UNITS][:1]
    lines += [MEMORIES[part] for part in parts if part in MEMORIES][:1]
    return lines or [parts[0]]


def text(string, anchor, height, vertical=False):
    """Vector text of the given cap height in um, centred on anchor, in database units of 1 nm."""
    region = db.TextGenerator.default_generator().text(string, 0.001, height / 0.7)
    region.move(-region.bbox().center().x, -region.bbox().center().y)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(anchor.x * 1000), round(anchor.y * 1000))
    return region


def tall(box, cap):
    """A tall macro takes its label along its length."""
    return box.height() > 1.5 * box.width() and box.height() > 12 * cap


def macro_text(lines, centre, cap, vertical):
    """The label's lines centred on centre, in two lines when vertical."""
    if vertical and len(lines) > 2:
        lines = [" ".join(lines[:-1]), lines[-1]]
    step = 1.5 * cap
    label = db.Region()
    for number, line in enumerate(lines):
        offset = (len(lines) - 1) / 2 * step - number * step
        anchor = centre + (db.DVector(-offset, 0) if vertical else db.DVector(0, offset))
        label += text(line, anchor, cap, vertical)
    return label


def plate_of(label, cap):
    return label.bbox().to_dtype(0.001).enlarged(0.3 * cap, 0.3 * cap)


def clear_of_wires(lines, box, cap, wires):
    """The label where its plate covers the least wire length within box, turned only where that helps."""
    best = None
    for turned in (False, True):
        label = macro_text(lines, box.center(), cap, tall(box, cap) != turned)
        plate = plate_of(label, cap)
        spans = []
        for low, high, size in ((box.left, box.right, plate.width()), (box.bottom, box.top, plate.height())):
            count = int((high - low - size) / cap)
            if count > 0:
                spans.append([(low + high) / 2] + [low + size / 2 + index * (high - low - size) / count
                                                   for index in range(count + 1)])
            else:
                spans.append([(low + high) / 2])
        for x in spans[0]:
            for y in spans[1]:
                shift = db.DVector(x, y) - db.DVector(box.center())
                moved = plate.moved(shift)
                covered = sum(piece.length() for piece in (wire.clipped(moved) for wire in wires) if piece)
                key = (round(covered, 3), turned, shift.length())
                if best is None or key < best[0]:
                    best = (key, label.moved(round(shift.x * 1000), round(shift.y * 1000)))
    return best[1]


def text_width(string, cap):
    return text(string, db.DPoint(0, 0), cap).bbox().width() / 1000


def title_layout(title, room, cap):
    """The title split after a colon, or else before a part in parentheses, and any line wider than room um
    split again at the space nearest its middle."""
    head, colon, tail = title.partition(": ")
    if colon:
        lines = [f"{head}:", tail]
    else:
        head, _, tail = title.partition(" (")
        lines = [head] + ([f"({tail}"] if tail else [])
    wrapped = []
    for line in lines:
        spaces = [index for index, char in enumerate(line) if char == " "]
        if text_width(line, cap) > room and spaces:
            middle = min(spaces, key=lambda index: abs(index - len(line) / 2))
            wrapped += [line[:middle], line[middle + 1:]]
        else:
            wrapped.append(line)
    return wrapped


def nudge(box, inside, taken, gap):
    """The shift that moves box into inside and then clear of the boxes taken, sideways first."""
    shift = db.DVector(max(inside.left - box.left, 0) + min(inside.right - box.right, 0),
                       max(inside.bottom - box.bottom, 0) + min(inside.top - box.top, 0))
    for other in taken:
        moved = box.moved(shift)
        if not moved.overlaps(other.enlarged(gap, gap)):
            continue
        right = other.right + gap - moved.left
        left = moved.right - (other.left - gap)
        shift += db.DVector(right if right < left else -left, 0)
    return shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True, help="picture of the die from flow/picture.tcl")
    parser.add_argument("--marks", required=True, help="macros, pins and notch that flow/picture.tcl wrote")
    parser.add_argument("--width", type=int, required=True, help="pixels")
    parser.add_argument("--text", type=float, default=11, help="cap height of the labels in pixels")
    parser.add_argument("--title", default="", help="line under the notch's label")
    parser.add_argument("--dim", type=float, default=0.35, help="brightness taken off the picture, 0 to 1")
    parser.add_argument("--spares", type=float, default=0,
                        help="marks each spare island and the square of this reach in um round it")
    parser.add_argument("--wires", action="store_true",
                        help=f"draws the wires in the marks, nets named {NEW_NET_PREFIX}* apart from the others")
    parser.add_argument("--islands", action="store_true", help="outlines each spare island")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    marks = read_marks(args.marks)
    die = marks["die"]
    zoom = marks.get("view")
    if zoom:
        # The picture is the zoomed view, with a strip above it for the title.
        um_per_px = zoom.width() / args.width
        cap = args.text * um_per_px
        room = zoom.width() - 2 * cap
        title_lines = [args.title] if text_width(args.title, cap) <= room else title_layout(args.title, room, cap)
        title_lines = [line for line in title_lines if line]
        strip = (1.5 * len(title_lines) + 1) * cap if title_lines else 0
        scene = db.DBox(zoom.left, zoom.bottom, zoom.right, zoom.top + strip)
        shown = zoom
    else:
        # West and south margins of four cap heights hold the port labels.
        um_per_px = 1.02 * die.width() / (args.width - 4 * args.text)
        cap = args.text * um_per_px
        scene = db.DBox(die.left - 4 * cap, die.bottom - 4 * cap, die.right + 0.02 * die.width(), die.top + 0.02 * die.height())
        shown = die
    height_px = round(args.width * scene.height() / scene.width())

    view = lay.LayoutView()
    view.max_hier_levels = 1
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view.select_cell(top.cell_index(), index)

    styles = {}

    def layer(name, color, fill=False, width=1, pattern=1):
        if name not in styles:
            number = len(styles) + 1
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.frame_color = properties.fill_color = color
            properties.dither_pattern = 0 if fill else pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
            styles[name] = top.shapes(layout.layer(number, 0))
        return styles[name]

    # Picture of the die
    image = lay.Image(args.image)
    if not image.width():
        sys.exit(f"picture_labels: {args.image} holds no picture")
    image.trans = db.DCplxTrans(shown.width() / image.width(), 0, False, db.DVector(shown.left, shown.bottom))
    mapping = image.data_mapping
    mapping.brightness = -args.dim
    image.data_mapping = mapping
    view.insert_image(image)

    # Notch
    notch = marks["notch"]
    layer("notch", 0x808080, pattern=5).insert(notch)
    notch_text = layer("notch text", 0xDDDDDD, fill=True)
    notch_text.insert(text("notch", notch.center() + db.DVector(0, cap), 1.6 * cap))
    notch_text.insert(text("(video decoder)", notch.center() - db.DVector(0, 1.4 * cap), cap))

    # Macros by lane, each label on a dark plate and clear of the others
    plates = layer("plates", 0x000000, fill=True)
    taken = []
    for name, box in marks["macro"]:
        if not box.overlaps(shown):
            continue
        lines = macro_label(name)
        lane = re.search(r"gen_lane\\?\[(\d+)", name)
        color = LANE_COLORS[int(lane.group(1)) % len(LANE_COLORS)] if lane else SHARED_COLOR
        layer(f"macro {color}", color, width=2).insert(box)
        box = box & shown
        if args.wires:
            label = clear_of_wires(lines, box, cap, [edge for name, edge in marks["wire"]])
        else:
            label = macro_text(lines, box.center(), cap, tall(box, cap))
        plate = plate_of(label, cap)
        shift = nudge(plate, shown.enlarged(-0.5 * cap, -0.5 * cap), taken, 0.3 * cap)
        label.move(round(shift.x * 1000), round(shift.y * 1000))
        taken.append(plate.moved(shift))
        plates.insert(plate.moved(shift))
        layer(f"label {color}", color, fill=True).insert(label)

    # Pin edges: a bar outside the die over each group's span, on every edge it uses
    for label, prefix, color in PORTS:
        pins = [box for name, box in marks["pin"] if name.startswith(prefix)]
        if not pins:
            sys.exit(f"picture_labels: no pin starts with {prefix}")
        bar = layer(f"port {color}", color, fill=True)
        edges = {}
        for box in pins:
            edge = "west" if box.left <= die.left + 0.5 else "south" if box.bottom <= die.bottom + 0.5 \
                else "east" if box.right >= die.right - 0.5 else "north"
            edges[edge] = edges.get(edge, db.DBox()) + box
        edge, span = max(edges.items(), key=lambda item: item[1].width() + item[1].height())
        for side, extent in edges.items():
            if side in ("west", "east"):
                x = die.left - 0.8 * cap if side == "west" else die.right + 0.2 * cap
                bar.insert(db.DBox(x, extent.bottom, x + 0.6 * cap, extent.top))
            else:
                y = die.bottom - 0.8 * cap if side == "south" else die.top + 0.2 * cap
                bar.insert(db.DBox(extent.left, y, extent.right, y + 0.6 * cap))
        if edge == "west":
            bar.insert(text(label, db.DPoint(die.left - 2.2 * cap, span.center().y), cap, vertical=True))
        elif edge == "south":
            bar.insert(text(label, db.DPoint(span.center().x, die.bottom - 2.2 * cap), cap))
        else:
            bar.insert(text(label, span.center(), cap))

    # Spare islands, each with the square of points within its reach
    if args.spares:
        if not marks["spare"]:
            sys.exit(f"picture_labels: no spare island in {args.marks}")
        reach = layer("reach", 0x3CB371, width=1)
        islands = layer("islands", 0x7CFC00, fill=True)
        for name, box in marks["spare"]:
            centre = box.center()
            diamond = db.DPolygon([centre + db.DVector(args.spares, 0), centre + db.DVector(0, args.spares),
                                   centre - db.DVector(args.spares, 0), centre - db.DVector(0, args.spares)])
            reach.insert(diamond)
            islands.insert(db.DBox(centre.x - cap, centre.y - cap, centre.x + cap, centre.y + cap))

    # Spare islands as outlines at least two cap heights across, so that wires inside them stay visible
    if args.islands:
        if not marks["spare"]:
            sys.exit(f"picture_labels: no spare island in {args.marks}")
        outlines = layer("island outlines", 0x7CFC00, width=2)
        for name, box in marks["spare"]:
            outlines.insert(box.enlarged(max(cap - box.width() / 2, 0), max(cap - box.height() / 2, 0)))

    # Wires, new nets over rerouted ones
    if args.wires:
        if not marks["wire"]:
            sys.exit(f"picture_labels: no wire in {args.marks}")
        rerouted = layer("rerouted nets", REROUTED_NET_COLOR, width=3)
        new = layer("new nets", NEW_NET_COLOR, width=3)
        for name, edge in marks["wire"]:
            (new if name.startswith(NEW_NET_PREFIX) else rerouted).insert(edge)

    if zoom:
        for number, line in enumerate(title_lines):
            anchor = db.DPoint(scene.center().x, scene.top - (1 + 1.5 * number) * cap)
            layer("title", 0xDDDDDD, fill=True).insert(text(line, anchor, cap))
    elif args.title:
        for number, line in enumerate(title_layout(args.title, notch.width() - 2 * cap, cap)):
            anchor = notch.center() - db.DVector(0, (5 + 1.5 * number) * cap)
            layer("title", 0xDDDDDD, fill=True).insert(text(line, anchor, cap))

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(scene)
    view.save_image_with_options(args.out, args.width, height_px, 0, 2, 0, scene, False)


if __name__ == "__main__":
    main()
