#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys


def read_def(path):
    places = {}
    nets = {}
    section = None
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[words[1]] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
            elif section == "NETS" and words[0] == "-":
                nets[words[1]] = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)]
    if not places or not nets:
        raise ValueError(f"{path}: no placed components or no nets on one line each")
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--clusters", type=int, default=12)
    parser.add_argument("--reach", type=float, default=60.0, help="least distance in um from a spare to its new net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        places, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL eco_far_loads: {error}")

    # signal nets of three to eight base cells, away from the spares
    centres = {}
    for name, cells in nets.items():
        if not 3 <= len(cells) <= 8 or any(cell.startswith("spare_") or cell not in places for cell in cells):
            continue
        centres[name] = (sum(places[cell][0] for cell in cells) / len(cells), sum(places[cell][1] for cell in cells) / len(cells))
    clusters = sorted({name.split("_")[1] for name in places if re.match(r"spare_c\d+_nand2_1$", name)})
    if len(clusters) < args.clusters:
        sys.exit(f"FAIL eco_far_loads: {len(clusters)} spare clusters, {args.clusters} asked")

    # each picked cluster's spare NAND2 and NOR2 inputs become loads of nets across the core
    generator = random.Random(args.seed)
    lines = []
    for cluster in clusters[::len(clusters) // args.clusters][:args.clusters]:
        x, y = places[f"spare_{cluster}_nand2_1"]
        far = sorted(name for name, (cx, cy) in centres.items() if args.reach <= math.hypot(cx - x, cy - y) <= 1.3 * args.reach)
        if not far:
            sys.exit(f"FAIL eco_far_loads: no net {args.reach:g} um from spare_{cluster}")
        for spare in (f"spare_{cluster}_nand2_1", f"spare_{cluster}_nor2_0"):
            lines += [f"disconnect {spare}/A", f"connect {spare}/A {generator.choice(far)}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(lines) // 2} spare inputs of {args.clusters} clusters tied to nets {args.reach:g} um away")


if __name__ == "__main__":
    main()
