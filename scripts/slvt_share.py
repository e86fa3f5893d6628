#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.35
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    body = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|\w*fakeram\w*)\s+\\?\S+\s*\(", body, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--by-unit", metavar="FILE", help="also write the share of each unit (a netlist only), with each "
                        "cell in the unit of the registers that its output reaches, as the power breakdown counts them")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
        masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL slvt_share: {path} unread: {error}")

    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"FAIL slvt_share: no standard cell found in {path}")
    share = counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1%}, limit {args.limit:.0%})")
    if share > args.limit:
        print(f"FAIL slvt_share: {share:.1%} of the cells are SLVT")
        sys.exit(1)
    if args.by_unit:
        by_unit(path, args.by_unit)
    print("pass slvt_share")


def by_unit(path, out):
    import power_breakdown
    cells = power_breakdown.read_netlist(path)
    units = power_breakdown.assign_units(cells)
    counts = {}
    for name, (master, _) in cells.items():
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        unit = units.get(name, "other")
        counts.setdefault(unit, Counter())[match.group(1)] += 1
    order = [unit for unit, _ in power_breakdown.UNITS] + ["other"]
    lines = [f"{'unit':<20}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'SLVT share':>12}"]
    for unit in sorted(counts, key=lambda unit: order.index(unit) if unit in order else len(order)):
        row = counts[unit]
        total = sum(row.values())
        lines.append(f"{unit:<20}{total:>8}{row['L']:>8}{row['R']:>8}{row['SL']:>8}{row['SL'] / total:>12.1%}")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
