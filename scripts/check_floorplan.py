#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}
TOLERANCE = 0.05
REGISTER_PORTS = ("cfg_req", "cfg_ack", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_rdata*")


def make_settings(path, flow_home):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().replace("$(FLOW_HOME)", flow_home)
    return settings


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                macros[name] = {"size": None, "pins": {}}
            elif not name:
                continue
            elif words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] in (["OBS"], ["END"]):
                pin = None
                if words == ["END", name]:
                    name = None
            elif words[:1] == ["RECT"] and pin and pin not in macros[name]["pins"]:
                macros[name]["pins"][pin] = tuple(float(value) for value in words[1:5])
    return macros


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M).group(1)
    components = {}
    for item in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, float(x) / scale, float(y) / scale, orient, status)
        elif item.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", item)
            components[match.group(1)] = (match.group(2), None, None, None, "UNPLACED")
    pins = {}
    for item in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        if name:
            pins[name.group(1)] = (float(place.group(1)) / scale if place else None,
                                   float(place.group(2)) / scale if place else None,
                                   layer.group(1) if layer else None)
    nets = {}
    for item in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    rows = [(int(y) / scale, int(count) * int(step) / scale + int(x) / scale, int(x) / scale) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    tracks = {layer: (int(origin) / scale, int(step) / scale) for origin, step, layer in
              re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHAPE \w+)?\s*(M\d+|Pad)\b", section("SPECIALNETS")))
    special_layers |= set(re.findall(r"NEW (M\d+)", section("SPECIALNETS")))
    return die, components, pins, nets, special_layers, rows, tracks


def read_rails(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    rails, stacks = {}, {}
    if not section:
        return rails, stacks
    net = None
    for line in section.group(1).splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        rail = re.search(r"M2 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if rail:
            y = int(rail.group(2)) / scale
            rails.setdefault((net, y), []).append((int(rail.group(1)) / scale, int(rail.group(3)) / scale))
        via = re.search(r"M2 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (?:VIA23|via2_3)", line)
        if via:
            stacks.setdefault((net, int(via.group(2)) / scale), []).append(int(via.group(1)) / scale)
    return rails, stacks


def placed_box(size, x, y, orient):
    width, height = size
    if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, size, origin, orient):
    px, py = point
    width, height = size
    kind = ORIENTATIONS[orient]
    if kind == "R0":
        tx, ty = px, py
    elif kind == "R90":
        tx, ty = height - py, px
    elif kind == "R180":
        tx, ty = width - px, height - py
    elif kind == "R270":
        tx, ty = py, width - px
    elif kind == "MY":
        tx, ty = width - px, py
    elif kind == "MX":
        tx, ty = px, height - py
    elif kind == "MXR90":
        tx, ty = py, px
    else:
        tx, ty = height - py, width - px
    return origin[0] + tx, origin[1] + ty


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report")
    parser.add_argument("--pending", help="open items of the project; a failed item listed there is open, not failed")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    config = make_settings(args.config, flow_home)
    tech = make_settings(args.tech, flow_home)
    limits = tomllib.loads(Path(args.limits).read_text())
    die, components, pins, nets, special_layers, rows, tracks = read_def(args.def_file)
    macros = lef_macros(tech["TECH_CELL_LEFS"].split() + tech["TECH_MACRO_LEFS"].split())
    width, height = die[2] - die[0], die[3] - die[1]
    results = []

    # core from the rows, inset from the die on the north and south edges
    row_height = 0.27
    if rows:
        heights = sorted({y for y, _, _ in rows})
        row_height = heights[1] - heights[0] if len(heights) > 1 else row_height
        core = (min(x for _, _, x in rows), heights[0], max(end for _, end, _ in rows), heights[-1] + row_height)
    else:
        core = tuple(die)
    core_height = core[3] - core[1]

    def check(item, passed, detail):
        results.append((item, passed, detail))

    # outline and utilization
    outline = dict(line.split(None, 1) for line in Path(args.outline).read_text().splitlines() if line.strip())
    target = float(config["UTILIZATION"])
    aspect = float(config["ASPECT"])
    core_area = (core[2] - core[0]) * core_height
    measured = (float(outline["cells_um2"]) + float(outline["macros_um2"]) + float(outline["taps_um2"])
                + float(outline.get("spares_um2", 0.0))) / core_area
    check("utilization", abs(measured - target) <= 0.01,
          f"synthesized cells with scan flops, taps, spares and macros fill {measured:.1%} of the core, target {target:.0%}")
    inset = round(float(config["CORE_INSET_ROWS"]) * row_height, 3)
    check("core_inset", rows and abs(core[1] - die[1] - inset) <= 1e-3 and abs(die[3] - core[3] - inset) <= 1e-3,
          f"core {core[1]:.3f} to {core[3]:.3f} um in a die of {die[1]:.3f} to {die[3]:.3f} um, inset {inset} um expected")
    check("aspect", abs(width / height - aspect) / aspect <= 0.02, f"{width:.2f} x {height:.2f} um, 1:{width / height:.2f}, target 1:{aspect}")
    unknown = sorted({master for master, *_ in components.values() if master not in macros})
    check("masters", not unknown, f"no LEF for {', '.join(unknown[:5])}" if unknown else "every master has a LEF view")
    cells = {name: item for name, item in components.items() if item[0] in macros}
    unplaced = [name for name, item in cells.items() if item[1] is None]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced" if unplaced else f"{len(cells)} instances placed")
    placed_area = sum(macros[item[0]]["size"][0] * macros[item[0]]["size"][1] for item in cells.values())
    check("placed_utilization", placed_area / core_area <= target + float(config["PLACED_UTILIZATION_GROWTH"]),
          f"{placed_area / core_area:.1%} after placement and repair, at most {target + float(config['PLACED_UTILIZATION_GROWTH']):.0%}")

    # macro groups: columns from the die edge inwards, each a stack of macros from north to south
    blocks = {name.replace("\\", ""): item for name, item in cells.items() if item[0].startswith("fakeram")}
    groups = {"instruction": [column.split("/") for column in config["INSTRUCTION_MACROS"].split()],
              "local_store": [column.split("/") for column in config["LOCAL_STORE_MACROS"].split()][::-1]}
    expected = [name for columns in groups.values() for column in columns for name in column]
    check("macro_count", sorted(blocks) == sorted(expected),
          f"{len(blocks)} macros, {len(expected)} expected" + (f", unexpected {sorted(set(blocks) - set(expected))[:3]}" if set(blocks) - set(expected) else ""))
    channel = float(config["MACRO_CHANNEL"])
    halo_x, halo_y = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    track_origin, track_pitch = tracks.get("M4", (None, None))
    boxes = {}
    for name, (master, x, y, orient, status) in sorted(blocks.items()):
        if x is not None:
            boxes[name] = placed_box(macros[master]["size"], x, y, orient)
    for group, columns in groups.items():
        own = "MY" if group == "instruction" else "R0"
        pin_side = "east" if group == "instruction" else "west"
        placed = [members for members in ([name for name in column if name in boxes] for column in columns) if members]
        extents = [(min(boxes[name][0] for name in members), max(boxes[name][2] for name in members)) for members in placed]
        for index, members in enumerate(placed):
            extent = extents[index]
            for position, name in enumerate(members):
                master, x, y, orient, status = blocks[name]
                box = boxes[name]
                size = macros[master]["size"]
                check(f"macro_orientation:{name}", ORIENTATIONS.get(orient) == own,
                      f"{ORIENTATIONS.get(orient, orient)}, {own} expected (standing, pins {pin_side})")
                pin_x, pin_y = transform(macros[master]["pins"]["clk"][:2], size, (x, y), orient)
                edge_x = box[2] if pin_side == "east" else box[0]
                facing = abs(pin_x - edge_x) <= TOLERANCE and box[1] - TOLERANCE <= pin_y <= box[3] + TOLERANCE
                check(f"macro_pin_edge:{name}", facing,
                      f"pins at ({pin_x:.3f}, {pin_y:.3f}), {pin_side} edge at x {edge_x:.3f} expected" if not facing else f"pins face {pin_side}")

                # the pin edge faces the next column across a channel, or the logic, never the die edge
                if index + 1 < len(placed):
                    other = extents[index + 1]
                    gap = other[0] - extent[1] if pin_side == "east" else extent[0] - other[1]
                    ok = abs(gap - channel) <= TOLERANCE + 0.1
                    detail = f"{gap:.3f} um channel to {'/'.join(placed[index + 1])}, {channel} expected"
                else:
                    room = (width - box[2]) if pin_side == "east" else box[0]
                    ok = room >= 4 * channel and not any(
                        overlaps((box[2], box[1], box[2] + 2 * channel, box[3]) if pin_side == "east" else (box[0] - 2 * channel, box[1], box[0], box[3]), other)
                        for other_name, other in boxes.items() if other_name != name)
                    detail = f"pins face the logic, {room:.1f} um to the die edge"
                check(f"macro_channel:{name}", ok, detail)

                # the top macro of a column under the core's north edge, each lower one a halo and a channel
                # under the one above, both less than one M4 pitch lower than that
                if position == 0:
                    drop = core[3] - box[3]
                    ok = track_pitch is not None and -1e-6 <= drop < track_pitch - 1e-6 and box[1] >= core[1] - 1e-6
                    check(f"macro_top:{name}", ok, f"top at {box[3]:.3f} um, core's north edge at {core[3]:.3f} um"
                          + ("" if track_pitch else ", no M4 tracks in the DEF to judge it by"))
                else:
                    above = members[position - 1]
                    gap = boxes[above][1] - box[3]
                    least = halo_y + channel
                    aligned = abs(box[0] - boxes[above][0]) <= 1e-3
                    ok = (track_pitch is not None and aligned and least - 1e-6 <= gap < least + track_pitch - 1e-6
                          and box[1] >= core[1] - 1e-6)
                    check(f"macro_stack:{name}", ok,
                          f"top at {box[3]:.3f} um, {gap:.3f} um under {above} (from {least:.3f} up to one M4 pitch more), "
                          f"west edge at {box[0]:.3f} um, {boxes[above][0]:.3f} expected"
                          + ("" if track_pitch else ", no M4 tracks in the DEF to judge it by"))

                # the pins lie a whole number of M4 pitches above the south edge, so that edge sets them on the tracks
                pin = macros[master]["pins"]["clk"]
                pin_y = transform(((pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2), size, (x, y), orient)[1]
                offset = None if track_origin is None else (pin_y - track_origin) % track_pitch
                on_track = offset is not None and min(offset, track_pitch - offset) <= 1e-4
                check(f"macro_track:{name}", on_track,
                      f"no M4 tracks in the DEF" if track_origin is None else
                      f"south edge {box[1]:.3f} um, clk pin at {pin_y:.3f} um, "
                      + ("on the M4 tracks" if on_track else f"{offset:.3f} um off the M4 tracks ({track_origin:.3f} + k x {track_pitch:.3f} um)"))

                # the outermost column against its die edge, the whole group in its half
                end = extent[0] if group == "instruction" else width - extent[1]
                in_half = (box[2] <= width / 2 if group == "instruction" else box[0] >= width / 2) and (index > 0 or end <= 0.25)
                check(f"macro_row:{name}", in_half and box[0] >= -1e-6 and box[2] <= width + 1e-6,
                      f"box {tuple(round(value, 3) for value in box)}, {'west' if group == 'instruction' else 'east'} end expected")
                check(f"macro_fixed:{name}", status in ("FIXED", "FIRM"), status)
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                check(f"macro_overlap:{first}", False, f"overlaps {second}")

    # keep-out around the macros
    intruders = 0
    for name, (master, x, y, orient, status) in cells.items():
        if master.startswith("fakeram") or x is None:
            continue
        box = placed_box(macros[master]["size"], x, y, orient)
        for block in boxes.values():
            if overlaps(box, (block[0] - halo_x, block[1] - halo_y, block[2] + halo_x, block[3] + halo_y)):
                intruders += 1
                break
    check("keep_out", intruders == 0, f"{intruders} cells inside the macro halos of {halo_x} x {halo_y} um")

    def matching(*patterns):
        return [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    # pin spans: the strip's from its configuration, otherwise from the macro groups and the die
    span_keys = ("DMA_PINS", "DISPATCH_PINS", "REGISTER_PINS", "SCAN_PINS")
    given = [key for key in span_keys if config.get(key)]
    spans, missing = {}, [name for name in expected if name not in boxes]
    middle = die[0] + width / 2
    if len(given) == len(span_keys):
        spans = {key: tuple(float(value) for value in config[key].split()) for key in span_keys}
        source = "from the configuration"
    elif given:
        source = f"the configuration sets {', '.join(given)} but not all four"
    elif missing or not groups["instruction"] or not groups["local_store"]:
        source = f"no macro groups to find them from, {len(missing)} of {len(expected)} macros not placed"
    else:
        west_inner = max(boxes[name][2] for column in groups["instruction"] for name in column)
        east_inner = min(boxes[name][0] for column in groups["local_store"] for name in column)
        register_count, scan_count = len(matching(*REGISTER_PORTS)), len(matching("scan_*"))
        register_from = middle + 6
        register_to = register_from + (east_inner - channel - middle - 9) * register_count / max(1, register_count + scan_count)
        # rounded as the floorplan script passes them on
        spans = {"DMA_PINS": (west_inner + channel, east_inner - channel),
                 "DISPATCH_PINS": (west_inner + channel, middle - 4),
                 "REGISTER_PINS": (register_from, register_to),
                 "SCAN_PINS": (register_to + 3, east_inner - channel)}
        spans = {key: tuple(round(value, 3) for value in span) for key, span in spans.items()}
        source = (f"from the macro groups (inner edges at {west_inner:.3f} and {east_inner:.3f} um, "
                  f"{register_count} register-port and {scan_count} scan pins)")
    ordered = all(spans[key][0] < spans[key][1] for key in spans)
    check("pin_spans", len(spans) == len(span_keys) and ordered,
          f"{source}: " + ", ".join(f"{key} {spans[key][0]} to {spans[key][1]} um" for key in spans) if spans else source)

    # pins: edge, span and layer
    top_layer = limits["routing"]["top_layer"]
    def pin_rule(item, names, edge, span=None, need_span=False):
        if need_span and span is None:
            check(item, False, f"{len(names)} pins, no span to judge them by")
            return
        wrong = []
        for name in names:
            x, y, layer = pins[name]
            on_edge = y is not None and (abs(y - height) <= 0.5 if edge == "north" else abs(y) <= 0.5)
            inside = span is None or (x is not None and span[0] - 0.25 <= x <= span[1] + 0.25)
            if not (on_edge and inside and layer in ("M5", "M7")):
                wrong.append(f"{name} at ({x}, {y}) on {layer}")
        span_text = f" between {span[0]} and {span[1]} um" if span else ""
        check(item, names and not wrong, f"{len(names)} pins on the {edge} edge{span_text}" if not wrong else "; ".join(wrong[:4]))

    pin_rule("pins:dma_*", matching("dma_*"), "north", spans.get("DMA_PINS"), True)
    pin_rule("pins:disp_*", matching("disp_*"), "south", spans.get("DISPATCH_PINS"), True)
    pin_rule("pins:cfg_*", matching("cfg_*"), "south")
    pin_rule("pins:scan_*", matching("scan_*"), "south")
    pin_rule("pins:rst_n", matching("rst_n"), "south")

    # requests west of responses on their span
    for item, first, second in (("pins:dma_order", "dma_req_*", "dma_rsp_*"), ("pins:disp_order", "disp_launch_*", "disp_retire_*")):
        west = [pins[name][0] for name in matching(first) if pins[name][0] is not None]
        east = [pins[name][0] for name in matching(second) if pins[name][0] is not None]
        if not (west and east):
            check(item, False, f"{len(west)} {first} and {len(east)} {second} pins placed")
            continue
        check(item, max(west) < min(east), f"{first} from {min(west):.3f} to {max(west):.3f} um, {second} from "
              f"{min(east):.3f} to {max(east):.3f} um, the first west of the second expected")

    # register port with its clock and reset just west of it, scan pins east of it
    pin_rule("pins:register_span", matching(*REGISTER_PORTS), "south", spans.get("REGISTER_PINS"), True)
    register_side = (spans["REGISTER_PINS"][0] - 3, spans["REGISTER_PINS"][0]) if "REGISTER_PINS" in spans else None
    pin_rule("pins:register_clock", matching("cfg_clk", "cfg_rst_n"), "south", register_side, True)
    pin_rule("pins:scan_span", matching("scan_*"), "south", spans.get("SCAN_PINS"), True)

    clock_x = pins.get("clk", (None,))[0]
    check("pins:clk_middle", clock_x is not None and abs(clock_x - width / 2) <= 1.0, f"clk at x {clock_x}, middle {width / 2:.2f}")
    reset_x = pins.get("rst_n", (None,))[0]
    check("pins:rst_n_middle", reset_x is not None and middle - 2.25 <= reset_x <= middle,
          f"rst_n at x {reset_x}, at most 2 um west of the middle at {middle:.2f} um")
    register_x = [pins[name][0] for name in pins if name.startswith("cfg_") and pins[name][0] is not None]
    central = [pins[name][0] for name in ("clk", "rst_n") if pins.get(name, (None,))[0] is not None]
    clear = register_x and len(central) == 2 and not any(min(central) - 1.0 <= x <= max(central) + 1.0 for x in register_x)
    check("pins:clk_clear", clear,
          f"clk and rst_n from {min(central, default=0):.3f} to {max(central, default=0):.3f} um, register-port pins from "
          f"{min(register_x, default=0):.3f} to {max(register_x, default=0):.3f} um, at least 1 um apart expected")
    placed_pins = [name for name, value in pins.items() if value[0] is not None]
    check("pins:all", len(placed_pins) == len(pins), f"{len(placed_pins)} of {len(pins)} pins placed")

    # supply stacks along every rail, the edge rails under the pin ranges too
    rails, stacks = read_rails(args.def_file)
    gap_limit = float(config["PDN_LANDING_PITCH"]) + float(config["PDN_LANDING_WIDTH"])
    end_limit = float(config["PDN_LANDING_PITCH"]) + float(config["PDN_M9_OFFSET"]) + float(config["PDN_STRAP_WIDTH"])
    worst, worst_end = {}, {}
    for (net, y), spans in rails.items():
        places = sorted(stacks.get((net, y), []))
        for x0, x1 in spans:
            inside = [x for x in places if x0 - 1e-6 <= x <= x1 + 1e-6]
            gaps = [b - a for a, b in zip(inside, inside[1:])] if inside else [x1 - x0]
            ends = [inside[0] - x0, x1 - inside[-1]] if inside else [x1 - x0]
            worst[(net, y)] = max([worst.get((net, y), 0.0)] + gaps)
            worst_end[(net, y)] = max([worst_end.get((net, y), 0.0)] + ends)
    check("rails", bool(rails), f"{len(rails)} rails with {sum(len(v) for v in stacks.values())} stacks")
    if args.report:
        table = [f"{'net':<4} {'y um':>8} {'stacks':>6} {'largest gap um':>15} {'longest end um':>15}"]
        table += [f"{net:<4} {y:>8.3f} {len(stacks.get((net, y), [])):>6} {worst[(net, y)]:>15.2f} {worst_end[(net, y)]:>15.2f}"
                  for net, y in sorted(rails, key=lambda key: (key[1], key[0]))]
        Path(args.report).with_name("rail_stacks.txt").write_text("\n".join(table) + "\n")
    for edge, y_edge in (("south", core[1]), ("north", core[3])):
        gap = max((value for key, value in worst.items() if abs(key[1] - y_edge) <= 0.01), default=float("inf"))
        check(f"rail_stacks:{edge}", gap <= gap_limit, f"largest gap between stacks on the {edge} edge rail {gap:.2f} um, at most {gap_limit:.2f}")
    if worst:
        (net, y), gap = max(worst.items(), key=lambda item: item[1])
        check("rail_stacks:all", gap <= gap_limit,
              f"largest gap between stacks on any rail {gap:.2f} um ({net} at y {y:.3f}), at most {gap_limit:.2f}")
        (net, y), end = max(worst_end.items(), key=lambda item: item[1])
        check("rail_ends:all", end <= end_limit,
              f"longest rail end beyond its last stack {end:.2f} um ({net} at y {y:.3f}), at most {end_limit:.2f}")

    # routing layers
    layers = [f"M{index}" for index in range(1, 10)]
    low, high = tech["TECH_MIN_ROUTING_LAYER"], tech["TECH_MAX_ROUTING_LAYER"]
    check("routing_layers", (low, high) == ("M2", "M7") and layers.index(high) <= layers.index(top_layer),
          f"signals on {low} to {high}, specification's top layer {top_layer}")
    supply_top = limits["routing"]["top_supply_layer"]
    high_supply = max((layers.index(layer) for layer in special_layers if layer in layers), default=-1)
    check("supply_layers", high_supply >= 0 and layers[high_supply] == supply_top,
          f"grid on {', '.join(sorted(special_layers))}, top {supply_top} expected")

    # scan: every flop swapped and on exactly one chain, chains in place
    flops = {name for name, item in cells.items() if re.match(r"(SDF|DFF)", item[0])}
    plain = sorted(name for name in flops if cells[name][0].startswith("DFF"))
    check("scan_swapped", not plain, f"{len(plain)} flops without scan, such as {plain[:2]}" if plain else f"{len(flops)} scan flops")
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, clock, stage = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), name.replace("\\", ""), clock, stage))
    flop_names = {name.replace("\\", "") for name in flops}
    listed = [name for chain in chains.values() for _, name, _, _ in chain]
    check("scan_chains", len(chains) == int(config["SCAN_CHAINS"]), f"{len(chains)} chains, {config['SCAN_CHAINS']} expected")
    check("scan_cover", sorted(listed) == sorted(flop_names),
          f"{len(listed)} listed, {len(flop_names)} flops, {len(set(listed) ^ flop_names)} differ")
    port_chain = int(config["SCAN_CHAINS"]) - 1
    for index, chain in sorted(chains.items()):
        clocks = {clock for _, _, clock, _ in chain}
        expected = config["SCAN_PORT_CLOCK"] if index == port_chain else config["SCAN_CORE_CLOCK"]
        check(f"scan_clock:{index}", clocks == {expected}, f"{len(chain)} flops on {', '.join(sorted(clocks))}")
    core_lengths = [len(chain) for index, chain in chains.items() if index != port_chain]
    if core_lengths:
        check("scan_balance", max(core_lengths) - min(core_lengths) <= max(2, 0.02 * max(core_lengths)),
              f"chains on {config['SCAN_CORE_CLOCK']} hold {min(core_lengths)} to {max(core_lengths)} flops")
    # a synchronizer's stages follow each other in order, and no chain ends before its last stage
    pattern = config["SCAN_SYNC_PATTERN"]
    for index, chain in sorted(chains.items()):
        entries = sorted(chain)
        named = [name for _, name, _, stage in entries if fnmatch.fnmatchcase(name, pattern) and stage == "-"]
        check(f"scan_sync_found:{index}", not named, f"{len(named)} flops named as synchronizers but not stitched as one, such as {named[:2]}" if named else "synchronizers known")
        for current, following in zip(entries, entries[1:] + [None]):
            stage = current[3]
            if stage == "-":
                continue
            number, count = (int(value) for value in stage.split("/"))
            if number < count:
                ordered = following is not None and following[3] == f"{number + 1}/{count}"
                check(f"scan_sync:{current[1]}", ordered,
                      f"stage {stage} followed by {following[1] if following else 'the end of chain ' + str(index)}")
    pin_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_of[(inst.replace("\\", ""), pin)] = net
    # a link may pass the buffers that repair puts on a shared QN net, and inverter pairs where repair feeds
    # SI from an inverter of the QN net that synthesis already had
    driver_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            inst = inst.replace("\\", "")
            if pin == "Y" and inst in components and components[inst][0].startswith(("BUF", "INV")):
                driver_of[net] = inst

    def reaches(net, target):
        inverted = False
        for _ in range(8):
            if net == target and not inverted:
                return True
            if net not in driver_of:
                return False
            inverted ^= components[driver_of[net]][0].startswith("INV")
            net = pin_of.get((driver_of[net], "A"))
        return net == target and not inverted

    broken = 0
    for index, chain in sorted(chains.items()):
        names = [name for _, name, _, _ in sorted(chain)]
        for previous, name in zip(names, names[1:]):
            link = pin_of.get((name, "SI"))
            if link is None or not reaches(link, pin_of.get((previous, "QN"))):
                broken += 1
    check("scan_stitched", broken == 0, f"{broken} links whose SI does not reach the previous flop's QN" if broken else "every link wired as listed")

    # scan_en reaches the scan flops through a buffer tree
    enable_loads = [sum(1 for inst, pin in terms if pin == "SE") for terms in nets.values()]
    enable_limit = int(config["SCAN_ENABLE_MAX_LOADS"])
    check("scan_enable_tree", max(enable_loads, default=0) <= enable_limit,
          f"at most {max(enable_loads, default=0)} scan-enable pins on one net, limit {enable_limit}")

    # slvt share
    slvt = sum(1 for item in cells.values() if item[0].endswith("_SL"))
    logic = sum(1 for item in cells.values() if re.search(r"_ASAP7_75t_(L|R|SL)$", item[0]) and not item[0].startswith("TAPCELL"))
    share_limit = float(config["SLVT_SHARE_MAX"])
    check("slvt_share", logic and slvt / logic <= share_limit, f"{slvt} of {logic} cells SLVT ({slvt / max(logic, 1):.1%}), at most {share_limit:.0%}")

    listed = pending_items(args.pending)
    failed = [item for item in results if not item[1] and item[0] not in listed]
    still_open = [item for item in results if not item[1] and item[0] in listed]
    lines = [f"{'pass' if passed else 'open' if item in listed else 'FAIL'}  {item}  {detail}" for item, passed, detail in results]
    lines.append(f"{len(results) - len(failed) - len(still_open)} passed, {len(failed)} failed"
                 + (f", {len(still_open)} open in {args.pending}" if still_open else ""))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text if failed else "\n".join([line for line in lines if line.startswith("open")] + [lines[-1]]))
    sys.exit(1 if failed else 0)


def pending_items(path):
    if not path:
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


if __name__ == "__main__":
    main()
