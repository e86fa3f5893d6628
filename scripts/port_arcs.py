#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def tables(path, pin):
    text = Path(path).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"port_arcs: no pin {pin} in {path}")
    end = text.find('pin("', start + 10)
    block = text[start:end if end > 0 else len(text)]
    found = []
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", block, re.S):
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
        for table in re.finditer(r"(\w+)\(template_\w+\)\s*\{\s*values\((.*?)\);", timing.group(1), re.S):
            values = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
            found.append((f"{related.group(1) if related else '-'} {kind.group(1) if kind else '-'} {table.group(1)}", values))
    if not found:
        sys.exit(f"port_arcs: no timing table at {pin} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "BEFORE", "AFTER"), required=True)
    args = parser.parse_args()
    for corner, before, after in args.corner:
        old = tables(before, args.pin)
        new = tables(after, args.pin)
        if [name for name, _ in old] != [name for name, _ in new]:
            sys.exit(f"port_arcs: the arcs at {args.pin} differ in kind at {corner}")
        for (name, a), (_, b) in zip(old, new):
            change = [y - x for x, y in zip(a, b)]
            print(f"{args.pin} {corner:8s} {name:38s} {len(a):3d} entries, change {min(change):+.2f} to {max(change):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
