#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import re
import sys
from pathlib import Path


def spare_mix(config):
    text = Path(config).read_text().replace("\\\n", " ")
    match = re.search(r"^export SPARE_MIX = (.*)$", text, re.M)
    if not match:
        sys.exit(f"spare_fit: no SPARE_MIX in {config}")
    return {cell: (kind, int(count)) for kind, cell, count in (item.split(":") for item in match.group(1).split())}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    barred = commands.add_parser("dont-use", help="every cell of the libraries but the logic spares")
    barred.add_argument("--libs", nargs="+", required=True)
    barred.add_argument("--config", required=True)
    fit = commands.add_parser("report", help="the logic mapped onto spares against the clusters of the base")
    fit.add_argument("--netlist", required=True)
    fit.add_argument("--config", required=True)
    fit.add_argument("--plan", required=True, help="the spare plan of the base")
    fit.add_argument("--flops", type=int, required=True, help="registers of the change")
    args = parser.parse_args()

    mix = spare_mix(args.config)
    if args.command == "dont-use":
        cells = set()
        for path in args.libs:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
        print(" ".join(sorted(cells - {cell for cell, (kind, _) in mix.items() if kind != "dff"})))
        return 0

    used = collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(args.netlist).read_text(), re.M))
    clusters = sum(1 for line in Path(args.plan).read_text().splitlines() if line.startswith("spare_c"))
    rows = [f"logic of the change on spare kinds: {sum(used.values())} cells; {clusters} clusters in the base"]
    needed = 0
    for cell, (kind, count) in sorted(mix.items(), key=lambda item: item[1][0]):
        number = args.flops if kind == "dff" else used.get(cell, 0)
        share = math.ceil(number / count) if number else 0
        needed = max(needed, share)
        rows.append(f"  {kind:6s} {cell:24s} {number:4d} needed, {count} per cluster, {share:3d} clusters")
    other = [cell for cell in used if cell not in mix]
    if other:
        rows.append(f"  cells that no cluster holds: {' '.join(other)}")
    rows.append(f"clusters needed at least: {needed} of {clusters}")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
