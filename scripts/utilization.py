#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# flow/outline.tcl rounds the width to eight placement sites
WIDTH_SITES = 8


def lef_views(paths):
    views = {}
    for path in paths:
        name = None
        definitions = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[:1] == ["MACRO"]:
                name = words[1]
                views[name] = {"class": None, "area": None}
            elif not name:
                continue
            elif words[:1] == ["CLASS"] and views[name]["class"] is None:
                views[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["SIZE"]:
                views[name]["area"] = float(words[1]) * float(words[3])
            elif words == ["END", name]:
                name = None
    unsized = sorted(name for name, view in views.items() if view["area"] is None)
    if unsized:
        raise ValueError(f"no SIZE in the LEF of {' '.join(unsized)}")
    return views


def read_def(path):
    text = Path(path).read_text()

    # nothing past the components is read, which skips the routing of a routed layout
    end = text.find("\nEND COMPONENTS")
    if end >= 0:
        text = text[:end + len("\nEND COMPONENTS")]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")

    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise ValueError(f"{path}: a ROW line does not parse")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise ValueError(f"{path}: component does not parse: {item.strip()[:80]}")
        components.append((re.sub(r"\\(.)", r"\1", match.group(1)), match.group(2)))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, the header gives {section.group(1)}")
    return {"scale": int(units.group(1)), "rows": rows, "components": components}


def kind_of(view):
    if view["class"] == "BLOCK":
        return "macros"
    if view["class"] == "CORE WELLTAP":
        return "taps"
    if view["class"] == "CORE SPACER":
        return "fill"
    return "cells"


def measure(path, views, spares="spare_c*"):
    layout = read_def(path)
    scale = layout["scale"]
    rows = layout["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    steps = {step for _, _, _, step in rows}
    if len(heights) < 2 or len(steps) != 1:
        raise ValueError(f"{path}: rows give no single row height and site width")

    # core from the rows
    row_height = (heights[1] - heights[0]) / scale
    site = steps.pop() / scale
    width = (max(x + count * step for x, _, count, step in rows) - min(x for x, _, _, _ in rows)) / scale
    height = heights[-1] / scale + row_height - heights[0] / scale

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0, "spares": 0.0}
    missing = sorted({master for _, master in layout["components"] if master not in views})
    if missing:
        raise ValueError(f"{path}: no LEF view of {' '.join(missing[:10])}")
    for name, master in layout["components"]:
        areas[kind_of(views[master])] += views[master]["area"]
        if fnmatch.fnmatchcase(name, spares):
            areas["spares"] += views[master]["area"]
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return {"path": path, "areas": areas, "utilization": used / (width * height),
            "width": width, "height": height, "row_height": row_height, "site": site}


def config_value(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path}: no {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the floorplan database that placement starts from")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--final", help="DEF after routing and ECO")
    parser.add_argument("--config", required=True, help="flow settings with UTILIZATION")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="open items of the project; a miss listed there as utilization is open")
    parser.add_argument("--spares", default="spare_c*", help="names of the spare cells and their ties, which placement adds")
    args = parser.parse_args()

    try:
        target = config_value(args.config, "UTILIZATION")
        views = lef_views(args.lef)
        start = measure(args.start, views)
        later = [(label, measure(path, views, args.spares)) for label, path in (("placed", args.placed), ("final", args.final)) if path]
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL utilization: {error}")

    # one snapping step of the outline, a row of height or a grid step of width, taken where it moves the
    # figure most (the smaller outline)
    grid = WIDTH_SITES * start["site"]
    height_step = target * start["row_height"] / (start["height"] - start["row_height"])
    width_step = target * grid / (start["width"] - grid)
    tolerance = max(height_step, width_step)

    areas = start["areas"]
    print(f"start   {start['path']}: cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2 "
          f"in a core of {start['width']:.3f} x {start['height']:.3f} um: {start['utilization']:.2%}")
    print(f"snap    one row of {start['row_height']:.3f} um moves it {100 * height_step:.3f} points, "
          f"one width step of {grid:.3f} um {100 * width_step:.3f} points")
    for label, figures in later:
        print(f"{label:<7} {figures['path']}: {figures['utilization']:.2%} with fill left out (reported, not judged)")

    # the spare cells join after global placement, and count into the starting figure as cells of the base
    utilization = start["utilization"]
    if later:
        label, figures = later[0]
        spares = figures["areas"]["spares"]
        utilization += spares / (start["width"] * start["height"])
        print(f"spares  {figures['path']}: {spares:.1f} um2 of spare and tie cells, starting {start['utilization']:.2%} "
              f"without them and {utilization:.2%} with them")

    offset = utilization - target
    if abs(offset) > tolerance:
        listed = args.pending and any(line.split()[0] == "utilization" for line in open(args.pending) if line.strip())
        print(f"{'OPEN' if listed else 'FAIL'} utilization: starting {utilization:.2%} with spares lies {100 * abs(offset):.2f} "
              f"points from the {100 * target:g}% target, over the {100 * tolerance:.2f} points of one snapping step"
              + (f" (listed in {args.pending})" if listed else ""))
        sys.exit(0 if listed else 1)
    print(f"pass utilization: starting {utilization:.2%} with spares within {100 * tolerance:.2f} points of {100 * target:g}%")


if __name__ == "__main__":
    main()
