#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        axes = [[float(x) for x in values.split(",")] for values in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[name] = axes
    return found


def points(axes, values):
    # each value keyed by its place on the table's axes, rounded to 0.1 so that both views meet
    if len(axes) == 1:
        return {(round(a, 1),): v for a, v in zip(axes[0], values)}
    width = len(axes[1])
    return {(round(axes[0][i // width], 1), round(axes[1][i % width], 1)): v for i, v in enumerate(values)}


def tables(path, pin):
    text = Path(path).read_text()
    shapes = templates(text)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"port_arcs: no pin {pin} in {path}")
    end = text.find('pin("', start + 10)
    block = text[start:end if end > 0 else len(text)]
    found = []
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", block, re.S):
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
        for table in re.finditer(r"(\w+)\((template_\w+)\)\s*\{\s*values\((.*?)\);", timing.group(1), re.S):
            values = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(3))]
            name = f"{related.group(1) if related else '-'} {kind.group(1) if kind else '-'} {table.group(1)}"
            found.append((name, points(shapes[table.group(2)], values)))
    if not found:
        sys.exit(f"port_arcs: no timing table at {pin} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "BEFORE", "AFTER"), required=True)
    parser.add_argument("--others", action="store_true", help="also the largest change at any other pin")
    args = parser.parse_args()
    for corner, before, after in args.corner:
        old = tables(before, args.pin)
        new = tables(after, args.pin)
        if [name for name, _ in old] != [name for name, _ in new]:
            sys.exit(f"port_arcs: the arcs at {args.pin} differ in kind at {corner}")
        for (name, a), (_, b) in zip(old, new):
            common = sorted(set(a) & set(b))
            if not common:
                sys.exit(f"port_arcs: {name} at {args.pin} shares no point of its axes at {corner}")
            change = [b[point] - a[point] for point in common]
            print(f"{args.pin} {corner:8s} {name:38s} {len(common):3d} of {len(a):3d} points, change {min(change):+.2f} to {max(change):+.2f} ps")
        if args.others:
            worst = (0.0, "-", "-")
            for pin in sorted(set(re.findall(r'pin\("([^"]+)"\)', Path(before).read_text())) - {args.pin}):
                if 'pin("' + pin + '")' not in Path(after).read_text() or "timing()" not in Path(before).read_text():
                    continue
                try:
                    pairs = zip(tables(before, pin), tables(after, pin))
                except SystemExit:
                    continue
                for (name, a), (_, b) in pairs:
                    for point in set(a) & set(b):
                        if abs(b[point] - a[point]) > worst[0]:
                            worst = (abs(b[point] - a[point]), pin, name)
            print(f"other pins {corner:8s} largest change {worst[0]:.2f} ps, at {worst[1]} ({worst[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
