"""Changes from one DEF of a layout to another: cells, nets whose wiring differs, and the layers
(metal and via masks) on which any shape differs. The ECO record takes its lists from here.

usage: eco_changes.py START.def FINAL.def [--json OUT]
"""
import argparse
import json
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = [item.strip() for item in match.group(1).split(";\n") if item.strip()]
    header = {}
    for key in ("DIEAREA", "UNITS DISTANCE MICRONS"):
        match = re.search(r"^%s (.*?) ;" % key, text, re.M)
        header[key] = match.group(1) if match else None
    return found, header


def components(items):
    cells = {}
    for item in items:
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def net_entries(items):
    nets = {}
    for item in items:
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"unparsed net: {item[:80]}")
        name, rest = match.groups()
        routing = ""
        split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        connections = rest[:split.start()] if split else rest
        routing = rest[split.start():] if split else ""
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", connections)))
        nets[name] = (pins, " ".join(routing.split()))
    return nets


def layer_shapes(routing):
    """Shapes of one net's routing: wire segments and patches by metal, vias by name and place."""
    shapes = Counter()
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
                if point is not None and (x, y) != point:
                    shapes[(layer, "wire", tuple(sorted([point, (x, y)])))] += 1
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                shapes[(layer, "wire", point, tuple(tokens[index + 1:close + 1]))] += 1
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                index += 2
            elif token in ("TAPER", ";"):
                index += 1
            else:
                shapes[(token, "via", point)] += 1
                index += 1
    return shapes


def via_layers(name):
    """Masks that a via draws, from its name (VIA23 or M3_M2): its cut and the metals above and below."""
    metals = [int(m) for m in re.findall(r"M(\d)", name)]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        metals = [int(match.group(1)), int(match.group(2))]
    if len(metals) != 2:
        sys.exit(f"via {name}: layers not known from its name")
    low, high = sorted(metals)
    return [f"V{low}", f"M{low}", f"M{high}"]


def geometry(routing):
    """A net's shapes on each layer, with collinear wire segments merged, so that a segment split
    at a new branch point reads as the same metal."""
    lines = {}
    others = set()
    for key, count in layer_shapes(routing).items():
        if key[1] == "wire" and len(key) == 3:
            (x1, y1), (x2, y2) = key[2]
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2:
                line = (key[0], "h", y1)
                span = (min(x1, x2), max(x1, x2))
            else:
                line = (key[0], "v", x1)
                span = (min(y1, y2), max(y1, y2))
            lines.setdefault(line, []).append(span)
        else:
            others.add(key)
    merged = set()
    for line, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for a, b in spans[1:]:
            if a <= high:
                high = max(high, b)
            else:
                merged.add((line, low, high))
                low, high = a, b
        merged.add((line, low, high))
    return merged | others


def masks(old, new):
    """Layers on which the two routings of a net differ: metals by name, vias by their cut layer."""
    changed = set()
    for key in geometry(old) ^ geometry(new):
        if isinstance(key[0], tuple):
            changed.add(key[0][0])
        elif key[1] == "wire":
            changed.add(key[0])
        else:
            changed.update(via_layers(key[0]))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--json")
    args = parser.parse_args()
    start, start_header = sections(args.start)
    final, final_header = sections(args.final)

    old_cells = components(start["COMPONENTS"])
    new_cells = components(final["COMPONENTS"])
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(n for n in set(old_cells) & set(new_cells) if old_cells[n][0] != new_cells[n][0])
    moved = sorted(n for n in set(old_cells) & set(new_cells) if old_cells[n][1] != new_cells[n][1])

    old_nets = net_entries(start["NETS"])
    new_nets = net_entries(final["NETS"])
    nets_added = sorted(set(new_nets) - set(old_nets))
    nets_removed = sorted(set(old_nets) - set(new_nets))
    rewired = sorted(n for n in set(old_nets) & set(new_nets) if old_nets[n][0] != new_nets[n][0])
    rerouted = sorted(n for n in set(old_nets) & set(new_nets) if old_nets[n][1] != new_nets[n][1])
    layers = set()
    by_net = {}
    for name in rerouted:
        by_net[name] = sorted(masks(old_nets[name][1], new_nets[name][1]))
        layers |= set(by_net[name])
    for name in nets_added:
        by_net[name] = sorted(masks("", new_nets[name][1]))
        layers |= set(by_net[name])
    for name in nets_removed:
        layers |= masks(old_nets[name][1], "")
    special_changed = sorted(set(start["SPECIALNETS"]) ^ set(final["SPECIALNETS"]))
    pins_changed = start["PINS"] != final["PINS"]
    outline_changed = start_header != final_header

    result = {
        "cells_added": added, "cells_removed": removed, "cells_resized": resized, "cells_moved": moved,
        "nets_added": nets_added, "nets_removed": nets_removed, "nets_rewired": rewired,
        "nets_rerouted": sorted(set(rerouted) | set(nets_added)),
        "layers_changed": sorted(layers, key=lambda n: (n[0], int(n[1:]) if n[1:].isdigit() else 0)),
        "special_nets_changed": len(special_changed), "pins_changed": pins_changed,
        "outline_changed": outline_changed, "layers_by_net": by_net,
    }
    for key, value in result.items():
        if key == "layers_by_net":
            continue
        shown = value if not isinstance(value, list) else f"{len(value)}  {' '.join(value)}"
        print(f"ECO {key}: {shown}")
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
