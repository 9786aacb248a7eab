#!/usr/bin/env python3
"""Routing layers whose shapes differ between two DEFs of one block, with the nets on each."""

import argparse
import re
import sys
from pathlib import Path


def routed_nets(path, section):
    """{net: [statement, ...]} of the routing in one NETS or SPECIALNETS section."""
    text = Path(path).read_text()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_layers: no {section} section in {path}")
    nets = {}
    for entry in match.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", entry, maxsplit=1)
        if len(routing) < 2:
            nets[name] = []
            continue
        body = re.split(r" \+ (?!ROUTED|FIXED|COVER|SHIELD)", routing[1])[0]
        body = re.sub(r"\+ (ROUTED|FIXED|COVER|SHIELD \S+) ", "NEW ", body)
        nets[name] = [part.strip() for part in body.split("NEW ") if part.strip()]
    return nets


def shapes(statements, via_layers):
    """{layer: set of shapes} of one net: wires by their points, vias by name and place."""
    result = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        wire = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                point = tuple(tokens[index + 1:close])
                if point and point[0] == "*":
                    point = (points[-1][0],) + point[1:] if points else point
                if len(point) > 1 and point[1] == "*" and points:
                    point = (point[0], points[-1][1]) + point[2:]
                points.append(point)
                wire.append(point)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                wire.append(("RECT",) + tuple(tokens[index + 2:close]))
                index = close + 1
            elif token in via_layers:
                place = points[-1] if points else ()
                for via_layer in via_layers[token]:
                    result.setdefault(via_layer, set()).add((token, place))
                index += 1
            else:
                wire.append((token,))
                index += 1
        if len(wire) > 1 or any(part[0] == "RECT" for part in wire):
            result.setdefault(layer, set()).add(tuple(wire))
    return result


def via_layer_names(path):
    """{via: (bottom metal, cut, top metal)} from the DEF's own vias; the kit's
    VIAnm vias are added where they are met. A via's metal pads are shapes of
    its two metal layers too."""
    names = {}
    text = Path(path).read_text()
    for name, bottom, cut, top in re.findall(r"^- (\S+)[^;]*?\+ LAYERS (\S+) (\S+) (\S+)", text, re.M):
        names[name] = (bottom, cut, top)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    changed = {}
    for section in ("NETS", "SPECIALNETS"):
        before = routed_nets(options.before, section)
        after = routed_nets(options.after, section)
        via_layers = via_layer_names(options.after)
        for net in sorted(before.keys() | after.keys()):
            old = before.get(net, [])
            new = after.get(net, [])
            if old == new:
                continue
            all_vias = dict(via_layers)
            for statement in old + new:
                for token in statement.split():
                    found = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                    if found and token not in all_vias:
                        low, high = found.groups()
                        all_vias[token] = (f"M{low}", f"V{low}", f"M{high}")
            old_shapes = shapes(old, all_vias)
            new_shapes = shapes(new, all_vias)
            for layer in old_shapes.keys() | new_shapes.keys():
                if old_shapes.get(layer, set()) != new_shapes.get(layer, set()):
                    changed.setdefault(layer, set()).add(net)

    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    print(f"layers with changed shapes: {len(changed)}")
    for layer in sorted(changed, key=order):
        nets = sorted(changed[layer])
        print(f"  {layer}: {len(nets)} nets ({', '.join(nets[:4])}{' ...' if len(nets) > 4 else ''})")
    nets = set().union(*changed.values()) if changed else set()
    print(f"nets with changed shapes: {len(nets)}")


if __name__ == "__main__":
    main()
