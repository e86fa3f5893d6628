#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [f"{PLATFORM_LEF}/asap7_tech_1x_201209.lef", f"{PLATFORM_LEF}/fakeram_256x64.lef", f"{PLATFORM_LEF}/fakeram_256x128.lef"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WIDTH_PIXELS = 900
MARGIN_PIXELS = 10


def read_lefs(paths):
    directions = {}
    sizes = {}
    for path in paths:
        kind = name = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if kind is None and words[:1] == ["PROPERTYDEFINITIONS"]:
                kind = name = "PROPERTYDEFINITIONS"
            elif kind is None and words[:1] in (["LAYER"], ["VIA"], ["VIARULE"], ["SITE"], ["MACRO"]) and len(words) > 1:
                kind, name = words[:2]
                block, size = False, None
            elif kind and words == ["END", name]:
                if kind == "MACRO" and block:
                    if size is None:
                        raise ValueError(f"{path}: no SIZE for macro {name}")
                    sizes[name] = size
                kind = name = None
            elif kind == "LAYER" and words[:1] == ["DIRECTION"]:
                directions[name] = words[1]
            elif kind == "MACRO" and words[:1] == ["CLASS"]:
                block = words[1:2] == ["BLOCK"]
            elif kind == "MACRO" and words[:1] == ["SIZE"]:
                if len(words) != 4 or words[2] != "BY":
                    raise ValueError(f"{path}:{number}: SIZE does not parse")
                size = (float(words[1]), float(words[3]))
    return directions, sizes


def read_def(path, sizes):
    text = Path(path).read_text()

    # the text is cut after the components, which skips the routing of a routed layout
    end = text.find("\nEND COMPONENTS")
    if end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    text = text[:end + len("\nEND COMPONENTS")]

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]

    # the DEF writer repeats identical TRACKS lines (M2 X seven times), so tracks are kept as sets
    tracks = {}
    lines = re.findall(r"^TRACKS .*$", text, re.M)
    for line in lines:
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);", line)
        if not match:
            raise ValueError(f"{path}: TRACKS line does not parse: {line}")
        axis, start, count, step, names = match.groups()
        for layer in names.split():
            tracks.setdefault((layer, axis), set()).update(int(start) + i * int(step) for i in range(int(count)))

    section = re.search(r"^COMPONENTS (\d+) ;(.*)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    items = [item for item in section.group(2).split(";") if item.strip()]
    if len(items) != int(section.group(1)):
        raise ValueError(f"{path}: {len(items)} components read, the header gives {section.group(1)}")
    macros = []
    for item in items:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise ValueError(f"{path}: component does not parse: {item.strip()[:80]}")
        if match.group(2) not in sizes:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", item)
        if not place:
            raise ValueError(f"{path}: macro {match.group(1)} is not placed")
        width, height = (int(round(size * int(units.group(1)))) for size in sizes[match.group(2)])
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        macros.append((match.group(1), x, y, x + width, y + height))
    return {"scale": int(units.group(1)), "die": (min(xs), min(ys), max(xs), max(ys)), "tracks": tracks, "macros": macros}


def read_routes(path, layers):
    index = {layer: number for number, layer in enumerate(layers)}
    nets = 0
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if net is None:
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise ValueError(f"{where}: a net name is expected, not '{line.strip()}'")
                net = words[0]
                opened = False
            elif not opened:
                if words != ["("]:
                    raise ValueError(f"{where}: '(' is expected after net {net}")
                opened = True
            elif words == [")"]:
                net = None
                nets += 1
            else:
                if len(words) != 6 or words[2] not in index or words[5] not in index:
                    raise ValueError(f"{where}: segment does not parse: '{line.strip()}'")
                try:
                    x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
                except ValueError:
                    raise ValueError(f"{where}: segment does not parse: '{line.strip()}'") from None
                first, second = words[2], words[5]
                if (x1, y1) == (x2, y2) and abs(index[first] - index[second]) == 1:
                    continue
                if first != second or (x1 != x2) == (y1 != y2):
                    raise ValueError(f"{where}: neither a via nor a wire along x or y: '{line.strip()}'")
                yield first, x1, y1, x2, y2
    if net is not None:
        raise ValueError(f"{path}: file ends inside net {net}")
    if not nets:
        raise ValueError(f"{path}: no nets")


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True, help="global routes saved after global routing (5_1_grt.routes)")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the die, tracks and macros of the same layout")
    parser.add_argument("--lef", nargs="+", default=LEFS, help="technology LEF and the macro LEFs")
    parser.add_argument("--tile", type=float, default=5.4, help="tile edge in um")
    parser.add_argument("--adjustment", type=float, default=0.10, help="capacity reduction of the global router")
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    try:
        directions, sizes = read_lefs(args.lef)
        layout = read_def(args.layout, sizes)
        undirected = [layer for layer in LAYERS if directions.get(layer) not in ("HORIZONTAL", "VERTICAL")]
        if undirected:
            raise ValueError(f"no DIRECTION in the LEF for {' '.join(undirected)}")
        if not layout["macros"]:
            raise ValueError(f"{args.layout}: none of the LEF macros ({' '.join(sorted(sizes))}) is placed")

        scale = layout["scale"]
        left, bottom, right, top = layout["die"]
        tile = int(round(args.tile * scale))
        if tile <= 0 or not 0 <= args.adjustment < 1:
            raise ValueError(f"tile {args.tile:g} um and adjustment {args.adjustment:g} give no capacity")
        columns = math.ceil((right - left) / tile)
        rows = math.ceil((top - bottom) / tile)

        # horizontal wires sit on the Y tracks, vertical ones on the X tracks. Every track counts, also those
        # under power stripes or over macro obstructions, so M2 to M5 get more capacity than the router gives them.
        capacity = {}
        for layer in LAYERS:
            horizontal = directions[layer] == "HORIZONTAL"
            axis, low, high, edge = ("Y", bottom, top, rows) if horizontal else ("X", left, right, columns)
            if (layer, axis) not in layout["tracks"]:
                raise ValueError(f"{args.layout}: no TRACKS {axis} for {layer}")
            tracks = sorted(layout["tracks"][layer, axis])
            counts = []
            for step in range(edge):
                start = low + step * tile
                stop = high + 1 if step == edge - 1 else start + tile
                counts.append(bisect.bisect_left(tracks, stop) - bisect.bisect_left(tracks, start))
            cells = {}
            for row in range(rows):
                height = min(tile, top - bottom - row * tile)
                for column in range(columns):
                    width = min(tile, right - left - column * tile)
                    cells[row, column] = (counts[row] * width if horizontal else counts[column] * height) * (1 - args.adjustment)
            capacity[layer] = cells

        # wire length per tile
        length = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
        wrong_way = {layer: 0 for layer in LAYERS}
        outside = {}
        for layer, x1, y1, x2, y2 in read_routes(args.routes, list(directions)):
            if not (left <= min(x1, x2) and max(x1, x2) <= right and bottom <= min(y1, y2) and max(y1, y2) <= top):
                raise ValueError(f"{args.routes}: a wire on {layer} at ({x1} {y1}) ({x2} {y2}) leaves the die of {args.layout}")
            if layer not in LAYERS:
                outside[layer] = outside.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
                continue
            horizontal = y1 == y2
            if horizontal != (directions[layer] == "HORIZONTAL"):
                wrong_way[layer] += abs(x2 - x1) + abs(y2 - y1)
                continue
            if horizontal:
                row, start, stop = min((y1 - bottom) // tile, rows - 1), min(x1, x2) - left, max(x1, x2) - left
                grid = length[layer][row]
                for column in range(start // tile, min((stop - 1) // tile, columns - 1) + 1):
                    grid[column] += min(stop, (column + 1) * tile) - max(start, column * tile)
            else:
                column, start, stop = min((x1 - left) // tile, columns - 1), min(y1, y2) - bottom, max(y1, y2) - bottom
                for row in range(start // tile, min((stop - 1) // tile, rows - 1) + 1):
                    length[layer][row][column] += min(stop, (row + 1) * tile) - max(start, row * tile)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL congestion_map: {error}")

    # usage per layer and tile
    usage = {layer: {cell: (length[layer][cell[0]][cell[1]] / capacity[layer][cell] if capacity[layer][cell] else
                            (math.inf if length[layer][cell[0]][cell[1]] else 0.0)) for cell in capacity[layer]}
             for layer in LAYERS}
    worst = {cell: max((usage[layer][cell], layer) for layer in LAYERS) for cell in capacity[LAYERS[0]]}

    def corner(cell):
        return f"({(left + cell[1] * tile) / scale:.1f}, {(bottom + cell[0] * tile) / scale:.1f})"

    count = len(worst)
    print(f"routes {args.routes}, layout {args.layout}")
    print(f"die {(right - left) / scale:.2f} x {(top - bottom) / scale:.2f} um, tiles {args.tile:g} um, {columns} x {rows}, "
          f"capacity at {1 - args.adjustment:.0%} of the tracks, {len(layout['macros'])} macros")
    print()
    print(f"{'layer':6}{'dir':5}{'wire um':>10}{'mean':>8}{'max':>8}  {'max at tile (um)':18}{'>80%':>8}{'>100%':>8}")
    for layer in LAYERS:
        values = usage[layer]
        peak = max(values, key=values.get)
        total = sum(map(sum, length[layer])) / scale
        print(f"{layer:6}{directions[layer][0]:5}{total:10.0f}{sum(values.values()) / count:8.1%}{values[peak]:8.1%}  "
              f"{corner(peak):18}{sum(value > 0.8 for value in values.values()) / count:8.1%}"
              f"{sum(value > 1.0 for value in values.values()) / count:8.1%}")
    for layer in LAYERS:
        if wrong_way[layer]:
            print(f"note: {wrong_way[layer] / scale:.0f} um on {layer} against its direction, left out of the usage")
    for layer, total in sorted(outside.items()):
        print(f"note: {total / scale:.0f} um of wire on {layer}, outside {LAYERS[0]}-{LAYERS[-1]} and left out")
    print()
    print("hottest tiles (lower-left corner, um)")
    for rank, cell in enumerate(sorted(worst, key=lambda cell: -worst[cell][0])[:10], 1):
        print(f"{rank:3}  {corner(cell):18}{worst[cell][1]:4}{worst[cell][0]:8.1%}")

    # image, white at 0 and red from 100%
    pixel = (right - left) / (WIDTH_PIXELS - 2 * MARGIN_PIXELS)
    width = WIDTH_PIXELS
    height = int(round((top - bottom) / pixel)) + 2 * MARGIN_PIXELS
    pixels = bytearray(b"\xff" * width * height * 3)

    def paint(column, row, color):
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(color)

    for row in range(MARGIN_PIXELS, height - MARGIN_PIXELS):
        y = top - (row - MARGIN_PIXELS + 0.5) * pixel
        for column in range(MARGIN_PIXELS, width - MARGIN_PIXELS):
            x = left + (column - MARGIN_PIXELS + 0.5) * pixel
            cell = (min(max(int((y - bottom) // tile), 0), rows - 1), min(int((x - left) // tile), columns - 1))
            shade = int(round(255 * (1 - min(worst[cell][0], 1.0))))
            paint(column, row, (255, shade, shade))

    def outline(x1, y1, x2, y2, color):
        column1, column2 = (MARGIN_PIXELS + int(round((x - left) / pixel)) for x in (x1, x2))
        row1, row2 = (MARGIN_PIXELS + int(round((top - y) / pixel)) for y in (y2, y1))
        for column in range(column1, column2 + 1):
            for row in (row1, row1 + 1, row2 - 1, row2):
                paint(column, row, color)
        for row in range(row1, row2 + 1):
            for column in (column1, column1 + 1, column2 - 1, column2):
                paint(column, row, color)

    for _, x1, y1, x2, y2 in layout["macros"]:
        outline(x1, y1, x2, y2, (128, 128, 128))
    outline(left, bottom, right, top, (0, 0, 0))
    try:
        write_png(args.image, width, height, pixels)
    except OSError as error:
        sys.exit(f"FAIL congestion_map: {error}")
    print(f"\nimage {args.image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
