import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Interfaces by pin name, in the order of the legend.
INTERFACES = [
    ("tx", r"tx_", 0x7b3fbf),
    ("rx", r"rx_", 0x1f9e3a),
    ("cx", r"cx_", 0x1aa3c4),
    ("cfg, sts", r"(cfg|sts)_", 0xa0522d),
    ("clk, rst_n", r"(clk|rst_n)$", 0x000000),
    ("scan", r"scan_", 0xd0308f),
]


def statements(lines):
    """DEF statements of a section, each up to its semicolon, as one string."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    body = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    body = []
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                for statement in statements(body):
                    if section == "COMPONENTS":
                        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                         statement)
                        if match:
                            name, master, x, y, orient = match.groups()
                            components.append((name, master, int(x) / units, int(y) / units, orient))
                    else:
                        match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                            pins.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
                section = None
                continue
            body.append(line)
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, components, pins


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_columns(path):
    columns = {}
    for line in open(path):
        match = re.match(r"set column_box\((\w+)\) \{([-\d. ]+)\}", line)
        if match:
            columns[match.group(1)] = [float(value) for value in match.group(2).split()]
    if not columns:
        raise SystemExit(f"{path}: no column boxes")
    return columns


def read_halo(path):
    values = {}
    for line in open(path):
        match = re.match(r"set macro_halo_([xy]) ([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"x", "y"}:
        raise SystemExit(f"{path}: no macro_halo_x and macro_halo_y")
    return values["x"], values["y"]


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def label(text, x, y, size=2.8, centred=False):
    """Text as polygons, size um high, at (x, y) um: its lower left, or its lower middle."""
    shapes = db.TextGenerator.default_generator().text(text, 0.001, size)
    width = shapes.bbox().width() / 1000
    return shapes.moved(round((x - (width / 2 if centred else 0)) * 1000), round(y * 1000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("floorplan")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    die, components, pins = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    columns = read_columns(args.floorplan)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layer = {}
    for number, name in enumerate(["die", "cells", "columns", "halos", "macros", "spares", "groups", "text"]):
        layer[name] = layout.layer(number + 1, 0)
    for number, (name, _, _) in enumerate(INTERFACES):
        layer[name] = layout.layer(20 + number, 0)

    # CELLS AND MACROS
    # Fill and taps are left out, so that the standard cells show where the placement is dense.
    groups = {}
    macros = db.Region()
    macro_count = 0
    missing = set()
    for name, master, x, y, orient in components:
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        spare = re.match(r"spare_([a-z0-9]+)_", name)
        if spare:
            top.shapes(layer["spares"]).insert(shape)
            groups[spare.group(1)] = groups.get(spare.group(1), db.Box()) + shape
        elif master.startswith("fakeram"):
            macros.insert(shape)
            top.shapes(layer["macros"]).insert(shape)
            macro_count += 1
        else:
            top.shapes(layer["cells"]).insert(shape)
    if missing:
        raise SystemExit(f"no LEF size for {' '.join(sorted(missing))}")
    halo_x, halo_y = (round(value * 1000) for value in read_halo(args.settings))
    top.shapes(layer["halos"]).insert(macros.sized(halo_x, halo_y, 2) - macros)
    for group in groups.values():
        top.shapes(layer["groups"]).insert(group.enlarged(1500, 1500))

    # COLUMNS, DIE AND PINS
    # Each pin is a tick into the core, in the colour of its interface.
    for name, (x0, y0, x1, y1) in columns.items():
        top.shapes(layer["columns"]).insert(box(x0, y0, x1, y1))
        top.shapes(layer["text"]).insert(label(name.replace("lane", "lane "), (x0 + x1) / 2, die[3] + 1.2, centred=True))
    top.shapes(layer["die"]).insert(box(*die))
    tick = 2.5
    for name, x, y in pins:
        interface = next((item for item in INTERFACES if re.match(item[1], name)), None)
        if interface is None:
            raise SystemExit(f"pin {name} belongs to no interface")
        if x <= die[0] + 0.5:
            shape = box(die[0], y - 0.15, die[0] + tick, y + 0.15)
        elif x >= die[2] - 0.5:
            shape = box(die[2] - tick, y - 0.15, die[2], y + 0.15)
        elif y <= die[1] + 0.5:
            shape = box(x - 0.15, die[1], x + 0.15, die[1] + tick)
        else:
            shape = box(x - 0.15, die[3] - tick, x + 0.15, die[3])
        top.shapes(layer[interface[0]]).insert(shape)

    # LEGEND
    # Below the die: a swatch and a name for each kind of shape.
    legend = [("macros", "macro"), ("halos", "halo"), ("groups", "spare group"), ("cells", "cells")]
    legend += [(name, f"{name} pins") for name, _, _ in INTERFACES]
    texts = [label(text, 0, 0) for _, text in legend]
    gap = (die[2] - die[0] - sum(4.0 + text.bbox().width() / 1000 for text in texts)) / (len(legend) - 1)
    x = die[0]
    for (name, _), text in zip(legend, texts):
        top.shapes(layer[name]).insert(box(x, die[1] - 7.4, x + 3.0, die[1] - 4.4))
        top.shapes(layer["text"]).insert(text.moved(round((x + 4.0) * 1000), round((die[1] - 7.2) * 1000)))
        x += 4.0 + text.bbox().width() / 1000 + gap

    # DRAWING
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # Later layers of the list are drawn over earlier ones.
    styles = [
        ("cells", 0xd4d4d4, 0xd4d4d4, 0, 0),
        ("die", None, 0x404040, 1, 1),
        ("halos", 0xf0a020, 0xf0a020, 0, 0),
        ("macros", 0x3a5fa0, 0x1c2f55, 1, 0),
        ("columns", None, 0x2e7d32, 1, 1),
        ("groups", 0xe02020, 0xe02020, 2, 5),
        ("spares", 0xb00000, 0xb00000, 0, 0),
    ]
    styles += [(name, colour, colour, 0, 0) for name, _, colour in INTERFACES]
    styles.append(("text", 0x202020, 0x202020, 0, 0))
    for name, fill, frame, width, pattern in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer[name])
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.dither_pattern = pattern
        properties.fill_color = fill if fill is not None else 0xffffff
        properties.frame_color = frame
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(die[0] - 3, die[1] - 9, die[2] + 3, die[3] + 5)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 2, 2, 0, area, False)
    print(f"PICTURE {args.png}: {len(groups)} spare groups, {macro_count} macros, {len(pins)} pins, {len(columns)} columns")


if __name__ == "__main__":
    main()
