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


def read_marks(path):
    marks = {"macro": [], "pin": [], "spare": []}
    with open(path) as lines:
        for line in lines:
            kind, *fields = line.split()
            box = db.DBox(*(float(value) for value in fields[-4:]))
            if kind in ("die", "notch"):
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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    marks = read_marks(args.marks)
    die = marks["die"]
    # West and south margins of four cap heights hold the port labels.
    um_per_px = 1.02 * die.width() / (args.width - 4 * args.text)
    cap = args.text * um_per_px
    scene = db.DBox(die.left - 4 * cap, die.bottom - 4 * cap, die.right + 0.02 * die.width(), die.top + 0.02 * die.height())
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
    image.trans = db.DCplxTrans(die.width() / image.width(), 0, False, db.DVector(die.left, die.bottom))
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
        lines = macro_label(name)
        lane = re.search(r"gen_lane\\?\[(\d+)", name)
        color = LANE_COLORS[int(lane.group(1)) % len(LANE_COLORS)] if lane else SHARED_COLOR
        layer(f"macro {color}", color, width=2).insert(box)
        # A tall macro takes its label along its length, in two lines.
        vertical = box.height() > 1.5 * box.width() and box.height() > 12 * cap
        if vertical and len(lines) > 2:
            lines = [" ".join(lines[:-1]), lines[-1]]
        step = 1.5 * cap
        label = db.Region()
        for number, line in enumerate(lines):
            offset = (len(lines) - 1) / 2 * step - number * step
            anchor = box.center() + (db.DVector(-offset, 0) if vertical else db.DVector(0, offset))
            label += text(line, anchor, cap, vertical)
        plate = label.bbox().to_dtype(0.001).enlarged(0.3 * cap, 0.3 * cap)
        shift = nudge(plate, die.enlarged(-0.5 * cap, -0.5 * cap), taken, 0.3 * cap)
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

    if args.title:
        # A part in parentheses goes on a second line.
        head, _, tail = args.title.partition(" (")
        for number, line in enumerate([head] + ([f"({tail}"] if tail else [])):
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
