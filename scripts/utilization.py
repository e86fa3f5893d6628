#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TARGET = 0.52
TOLERANCE = 0.01
FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def utilization(def_path, sizes):
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # core from the rows
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise ValueError(f"{def_path}: fewer than two rows")
    row_height = heights[1] - heights[0]
    width = max(x + length for x, _, length in rows) - min(x for x, _, _ in rows)
    core = width * (heights[-1] + row_height - heights[0]) / scale / scale

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    area = 0.0
    missing = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master]
    if missing:
        raise ValueError(f"{def_path}: no LEF size for {' '.join(sorted(missing))}")
    return area / core, area, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", help="DEF after routing and ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=TARGET)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        placed, placed_area, core = utilization(args.placed, sizes)
        final = utilization(args.final, sizes) if args.final else None
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"FAIL utilization: {error}")

    print(f"core {core:.1f} um2, placed cells and macros {placed_area:.1f} um2: {placed:.1%} placed, target {args.target:.0%}")
    if final:
        print(f"final {final[1]:.1f} um2: {final[0]:.1%}, {100 * (final[0] - args.target):+.1f} points over the target")
    if abs(placed - args.target) > TOLERANCE:
        print(f"FAIL utilization: placed {placed:.1%} lies over {TOLERANCE:.0%} from the {args.target:.0%} target")
        sys.exit(1)
    print("pass utilization")


if __name__ == "__main__":
    main()
