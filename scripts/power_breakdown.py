#!/usr/bin/env python3
"""Power of a final layout by unit and by class, from the sign-off power check's instance table."""

import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"fakeram_\w+")
REGISTER = re.compile(r"(SDF|DFF)\w+")
CLOCK_GATE = re.compile(r"ICG\w+")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*")
HOLD = re.compile(r"hold\d+$")
CLOCK_BUFFER = re.compile(r"clkbuf_\w+|clk_packer_branch_buffer|.*_clock_buffer$")

# units by the first part of a register's name
UNITS = [
    ("thread contexts", r"gen_thread\["),
    ("register banks", r"gen_bank\["),
    ("multiply-add 0", r"u_mac0\."),
    ("multiply-add 1", r"u_mac1\."),
    ("shuffle", r"u_shuffle\."),
    ("load/store", r"u_lsu\."),
    ("slot packer", r"u_packer\."),
    ("DMA port", r"u_dma\."),
    ("dispatch", r"u_dispatch\."),
    ("fetch", r"u_fetch\d\."),
    ("register port", r"u_cfg_|u_core_reset_sync|u_cfg_\w*reset_sync"),
    ("instruction banks", r"u_imem\d\."),
    ("local store", r"u_lmem\d\."),
]
CLASSES = ["macros", "clock tree", "clock gates", "registers", "hold buffers", "combinational"]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    cells = {}
    statement = []
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", joined)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                pins[pin] = net.strip().lstrip("\\").strip()
        cells[name] = (match.group(1), pins)
    return cells


def assign_units(cells):
    """each cell without a unit of its own takes that of the registers and macros its output reaches"""
    loads = collections.defaultdict(list)
    drives = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in OUTPUT_PINS or (MACRO.fullmatch(cell) and base == "rd_out"):
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    units = {}
    for name, (cell, _) in cells.items():
        if REGISTER.fullmatch(cell) or MACRO.fullmatch(cell) or CLOCK_GATE.fullmatch(cell):
            unit = unit_of(name)
            if unit:
                units[name] = unit
    memo = {}

    def reach(start):
        counts = collections.Counter()
        seen = {start}
        frontier = [start]
        depth = 0
        while frontier and depth < 40:
            following = []
            for name in frontier:
                for net in drives.get(name, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units:
                            counts[units[load]] += 1
                        elif load in memo:
                            counts[memo[load]] += 1
                        else:
                            following.append(load)
            if counts:
                break
            frontier = following
            depth += 1
        return counts.most_common(1)[0][0] if counts else "other"

    for name, (cell, _) in cells.items():
        if name in units or PHYSICAL.fullmatch(cell):
            continue
        own = unit_of(name)
        memo[name] = own if own else reach(name)
    units.update(memo)
    return units


def class_of(name, cell):
    if MACRO.fullmatch(cell):
        return "macros"
    if CLOCK_GATE.fullmatch(cell):
        return "clock gates"
    if REGISTER.fullmatch(cell):
        return "registers"
    if CLOCK_BUFFER.fullmatch(name):
        return "clock tree"
    if HOLD.fullmatch(name):
        return "hold buffers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", required=True, help="sign-off limits with the power added to each macro")
    parser.add_argument("--run", required=True, help="name of the run, printed in the report")
    parser.add_argument("--signoff", help="report.json of the grade's sign-off run that made the instance table")
    parser.add_argument("--period", type=float, help="the grade's clk period in ps, which the sign-off run must have judged")
    parser.add_argument("--outside-max", type=float, help="the grade's limit on the power outside the macros, in mW")
    parser.add_argument("--out")
    args = parser.parse_args()

    # the grade: the sign-off run must be the grade's, so that its workload ran at the grade's clock
    grade_lines = []
    if args.signoff:
        try:
            figures = json.load(open(args.signoff))["figures"]
            period_ps = 1000.0 * float(figures["period_clk_ns"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"FAIL power_breakdown: no clk period in {args.signoff}: {error}")
        if args.period is not None and abs(period_ps - args.period) > 0.5:
            sys.exit(f"FAIL power_breakdown: {args.signoff} judged clk at {period_ps:g} ps, the grade's period is {args.period:g} ps")
        grade_lines.append(f"sign-off run {args.signoff}, clk at {period_ps:g} ps, power {float(figures.get('power_mw', float('nan'))):.3f} mW")

    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    cells = read_netlist(args.netlist)
    units = assign_units(cells)
    rows = []
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL power_breakdown: unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"FAIL power_breakdown: short line in {args.instances}: {line.strip()}")
            name, cell = fields[0], fields[1]
            if PHYSICAL.fullmatch(re.sub(r"_ASAP7\w*", "", cell)) or PHYSICAL.match(cell):
                continue
            if name not in cells:
                sys.exit(f"FAIL power_breakdown: {name} is not in the netlist {args.netlist}")
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows.append((name, cell, units.get(name, "other"), class_of(name, cell), internal, switching, leakage))
    if not rows:
        sys.exit(f"FAIL power_breakdown: no instance with power in {args.instances}")

    lines = [f"power by unit and class, run {args.run} (mW, typical corner, workload activity)", ""]
    table = collections.defaultdict(float)
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = collections.Counter()
    for name, cell, unit, kind, internal, switching, leakage in rows:
        table[unit, kind] += internal + switching + leakage
        for index, value in enumerate((internal, switching, leakage)):
            parts[kind][index] += value
        counts[unit, kind] += 1
    macro_added = 0.0
    for row in rows:
        if row[3] == "macros":
            if row[1] not in macro_mw:
                sys.exit(f"FAIL power_breakdown: the limits give no power for macro {row[1]}")
            macro_added += macro_mw[row[1]]
    unit_names = [unit for unit, _ in UNITS] + ["other"]
    width = max(len(unit) for unit in unit_names) + 2
    lines.append("unit".ljust(width) + "".join(kind.rjust(15) for kind in CLASSES) + "total".rjust(10))
    totals = collections.defaultdict(float)
    for unit in unit_names:
        values = [table[unit, kind] for kind in CLASSES]
        if not any(values):
            continue
        for kind, value in zip(CLASSES, values):
            totals[kind] += value
        lines.append(unit.ljust(width) + "".join(f"{value:15.3f}" for value in values) + f"{sum(values):10.3f}")
    lines.append("total".ljust(width) + "".join(f"{totals[kind]:15.3f}" for kind in CLASSES) + f"{sum(totals.values()):10.3f}")
    lines.append("")
    lines.append("class".ljust(16) + "cells".rjust(8) + "internal".rjust(10) + "switching".rjust(11) + "leakage".rjust(9) + "total".rjust(9))
    for kind in CLASSES:
        internal, switching, leakage = parts[kind]
        cells_of_kind = sum(count for (unit, other), count in counts.items() if other == kind)
        lines.append(kind.ljust(16) + f"{cells_of_kind:8d}{internal:10.3f}{switching:11.3f}{leakage:9.3f}{internal + switching + leakage:9.3f}")
    total = sum(sum(values) for values in parts.values())
    lines.append("")
    lines.append(f"cells with power {len(rows)}, total from cells {total:.3f} mW, "
                 f"added to the macros by the sign-off limits {macro_added:.1f} mW, total {total + macro_added:.3f} mW")
    outside = total - totals['macros']
    lines.append(f"outside the macros {outside:.3f} mW")
    lines.extend(grade_lines)
    failed = False
    if args.outside_max is not None:
        failed = outside > args.outside_max
        lines.append(f"{'FAIL' if failed else 'pass'} power_outside_macros: {outside:.3f} mW, at most {args.outside_max:g} mW")
    lines.append("")
    lines.append("macro".ljust(22) + "internal".rjust(10) + "switching".rjust(11) + "leakage".rjust(9))
    for name, cell, unit, kind, internal, switching, leakage in sorted(rows):
        if kind == "macros":
            lines.append(name.ljust(22) + f"{internal:10.3f}{switching:11.3f}{leakage:9.3f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
