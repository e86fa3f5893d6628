#!/usr/bin/env python3
"""Table of an ECO round's touched nets: worst setup and hold through each, on the base and on the round, under
each grade's constraints, from the files that flow/eco_paths.tcl writes (make eco-paths)."""
import argparse
import sys
from pathlib import Path


def read(path):
    rows, design = {}, None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("# design"):
            design = fields[1:3]
        elif line and not line.startswith("#"):
            if len(fields) != 4:
                sys.exit(f"{path}: unreadable line '{line}'")
            rows[fields[0]] = fields[1:]
    if design is None:
        sys.exit(f"{path}: no design line")
    return rows, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "BASE", "ROUND"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    for name, base_file, round_file in args.grade:
        base, base_design = read(base_file)
        after, after_design = read(round_file)
        if set(base) != set(after):
            sys.exit(f"{base_file} and {round_file} name different nets")
        lines.append(f"grade {name}: worst of the slow and fast corners, ps ('-': no path through the net)")
        lines.append(f"{'net':<44} {'setup':>9} {'hold':>9} {'setup':>9} {'hold':>9}  worst setup endpoint on the round")
        lines.append(f"{'':<44} {'base':>9} {'base':>9} {'round':>9} {'round':>9}")
        worst = [None, None]
        for net in sorted(base):
            b, a = base[net], after[net]
            lines.append(f"{net:<44} {b[0]:>9} {b[1]:>9} {a[0]:>9} {a[1]:>9}  {a[2]}")
            for index in (0, 1):
                if a[index] != "-":
                    value = float(a[index])
                    worst[index] = value if worst[index] is None else min(worst[index], value)
        lines.append(f"{'whole design':<44} {base_design[0]:>9} {base_design[1]:>9} {after_design[0]:>9} {after_design[1]:>9}")
        lines.append(f"touched nets on the round, worst: setup {worst[0]}, hold {worst[1]}")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
