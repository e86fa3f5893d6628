#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# registers keep their unit's name after synthesis, the logic between them does not
UNITS = [
    ("fetch and DMA", ("u_fetch", "u_dma"), "#e8a33d"),
    ("thread contexts", ("gen_thread",), "#d9534f"),
    ("packer and register banks", ("u_packer", "gen_bank", "u_xbar", "u_operand"), "#5b9bd5"),
    ("multiply-add and shuffle", ("u_mac", "u_shuffle"), "#70ad47"),
    ("load/store", ("u_lsu",), "#9e6ac8"),
    ("dispatch and register port", ("u_dispatch", "u_cfg"), "#f0d24a"),
]
LOGIC_COLOR = "#7f7f7f"
MACRO_COLOR = "#c9c9c9"
SPARE_COLOR = "#000000"
SPARE_CLUSTER = re.compile(r"spare_c(\d+)_")


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = words[1]
    return sizes, classes


def read_components(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    return die, components


def draw(top, layer, box, sizes, classes, die, components):
    """Die, then macros and cells; fill and taps are left out, and each spare cluster is drawn as one box."""
    top.shapes(layer("die")).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                              db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.3))
    clusters = {}
    for name, master, x, y, orient in components:
        if master not in sizes or classes.get(master) == "CORE" and master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if classes.get(master) == "BLOCK":
            top.shapes(layer("macro")).insert(box(x, y, x + width, y + height))
            continue
        cluster = SPARE_CLUSTER.match(name)
        if cluster:
            x0, y0, x1, y1 = clusters.get(cluster.group(1), (x, y, x + width, y + height))
            clusters[cluster.group(1)] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
            continue
        unit = next((label for label, prefixes, _ in UNITS if name.startswith(prefixes)), None)
        top.shapes(layer(unit or "logic")).insert(box(x, y, x + width, y + height))
    for x0, y0, x1, y1 in clusters.values():
        top.shapes(layer("spares")).insert(box(x0 - 0.8, y0 - 0.8, x1 + 0.8, y1 + 0.8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="a placed or routed DEF; several are drawn side by side, left to right, at one scale")
    parser.add_argument("--gap", type=float, default=20.0, help="um between the layouts drawn side by side")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    layouts = [read_components(path) for path in args.def_files]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    # each layout to the right of the one before, their bottom edges in line
    offset = 0.0
    for die, components in layouts:
        draw(top, layer, box, sizes, classes, [die[0] + offset, die[1], die[2] + offset, die[3]],
             [(name, master, x + offset, y, orient) for name, master, x, y, orient in components])
        offset += die[2] - die[0] + args.gap
    die = [min(die[0] for die, _ in layouts), min(die[1] for die, _ in layouts), offset - args.gap,
           max(die[3] for die, _ in layouts)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colors = {"die": "#000000", "macro": MACRO_COLOR, "logic": LOGIC_COLOR, "spares": SPARE_COLOR}
    colors.update({label: color for label, _, color in UNITS})
    for name in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        properties.fill_color = int(colors[name][1:], 16)
        properties.frame_color = int(colors[name][1:], 16) if name != "macro" else 0x404040
        properties.dither_pattern = 0
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
