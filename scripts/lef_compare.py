#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# pin groups of the interface, in the order of the integration notes
GROUPS = [
    ("dma_req_*", r"dma_req_"), ("dma_rsp_*", r"dma_rsp_"),
    ("disp_launch_*", r"disp_launch_"), ("disp_retire_*", r"disp_retire_"),
    ("clk", r"clk$"), ("rst_n", r"rst_n$"), ("cfg_clk", r"cfg_clk$"), ("cfg_rst_n", r"cfg_rst_n$"),
    ("cfg_* (register port)", r"cfg_(?!clk$|rst_n$)"), ("scan_*", r"scan_"),
    ("VDD, VSS", r"V(DD|SS)$"),
]


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2))]
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", pin.group(2))))
        if not rects:
            raise ValueError(f"{path}: pin {pin.group(1)} has no shape")
        first = rects[0]
        pins[pin.group(1)] = {"x": (first[0] + first[2]) / 2, "y": (first[1] + first[3]) / 2,
                              "layers": layers, "shapes": len(rects)}
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def edge(pin, size):
    if pin["y"] <= 0.5:
        return "south"
    if pin["y"] >= size[1] - 0.5:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="two abstracts of the block compared by size and pin group")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    try:
        name_before, size_before, before = read_lef(args.before)
        name_after, size_after, after = read_lef(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL lef_compare: {error}")
    if name_before != name_after:
        sys.exit(f"FAIL lef_compare: macro {name_before} against {name_after}")
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"FAIL lef_compare: the pin lists differ in {len(missing)} pins, such as {missing[:4]}")

    first, second = args.labels
    print(f"size    {first} {size_before[0]:.3f} x {size_before[1]:.3f} um ({size_before[0] * size_before[1]:,.0f} um2), "
          f"{second} {size_after[0]:.3f} x {size_after[1]:.3f} um ({size_after[0] * size_after[1]:,.0f} um2)")
    print(f"{'group':<22} {'pins':>5} {'edge':<6} {first + ' x, um':>18} {second + ' x, um':>18} {'shift, um':>16} {'layers'}")
    grouped = set()
    for label, pattern in GROUPS:
        names = sorted(name for name in before if re.match(pattern, name) and name not in grouped)
        if not names:
            sys.exit(f"FAIL lef_compare: no pin of group {label}")
        grouped.update(names)
        if label == "VDD, VSS":
            shapes = lambda pins: sum(pins[name]["shapes"] for name in names)
            layers = sorted({layer for name in names for layer in after[name]["layers"]})
            print(f"{label:<22} {len(names):>5} {'grid':<6} {shapes(before):>11} shapes {shapes(after):>11} shapes "
                  f"{'':>16} {','.join(layers)}")
            continue
        edges = sorted({edge(after[name], size_after) for name in names} | {edge(before[name], size_before) for name in names})
        shifts = [after[name]["x"] - before[name]["x"] for name in names]
        span = lambda pins: f"{min(pins[name]['x'] for name in names):8.3f} - {max(pins[name]['x'] for name in names):8.3f}"
        layers = sorted({layer for name in names for layer in after[name]["layers"]})
        moved_layers = [name for name in names if before[name]["layers"] != after[name]["layers"]]
        print(f"{label:<22} {len(names):>5} {'/'.join(edges):<6} {span(before):>18} {span(after):>18} "
              f"{min(shifts):+7.3f} {max(shifts):+7.3f} {','.join(layers)}"
              + (f" ({len(moved_layers)} pins changed layer)" if moved_layers else ""))
    left = sorted(set(before) - grouped)
    if left:
        sys.exit(f"FAIL lef_compare: pins in no group: {left[:5]}")
    changed_edge = [name for name in before if edge(before[name], size_before) != edge(after[name], size_after)]
    print(f"pins that changed edge: {len(changed_edge)}" + (f", such as {changed_edge[:4]}" if changed_edge else ""))


if __name__ == "__main__":
    main()
