#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def flat_regions(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", help="the kit's layer properties (.lyp), for the layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    if args.names:
        text = open(args.names).read()
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>([^<]*)</name>", block)
            source = re.search(r"<source>(\d+)/(\d+)", block)
            if name and source and name.group(1).strip():
                label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
                names.setdefault((int(source.group(1)), int(source.group(2))), label.replace(" ", "_") or "-")
    before, dbu = flat_regions(args.before)
    after, _ = flat_regions(args.after)
    rows = []
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, kdb.Region())
        new = after.get(key, kdb.Region())
        difference = (old ^ new).area() * dbu * dbu
        name = names.get(key, "-")
        rows.append(f"{key[0]:>4} {key[1]:>4}  {name:<16} {old.area() * dbu * dbu:14.3f} {new.area() * dbu * dbu:14.3f} {difference:12.3f}")
        if difference > 0:
            changed.append(f"{name} ({key[0]}/{key[1]})" if name != "-" else f"{key[0]}/{key[1]}")
    with open(args.out, "w") as handle:
        handle.write(f"layers of {args.after} against {args.before}: merged area in um2 and the area of their XOR\n\n")
        handle.write(f"{'layer':>4} {'type':>4}  {'name':<16} {'before':>14} {'after':>14} {'changed':>12}\n")
        handle.write("\n".join(rows) + "\n\n")
        handle.write(f"{len(changed)} of {len(rows)} layers changed: {', '.join(changed) or 'none'}\n")
    print(f"{len(changed)} of {len(rows)} layers changed: {', '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
