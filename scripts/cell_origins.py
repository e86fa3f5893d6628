#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from utilization import lef_views, read_def

REPAIR = (r"(rebuffer|remap|load_slew|max_cap)\d+", "rebufferN, remapN, load_slewN, max_capN")
HOLD = (r"hold\d+", "holdN")

# a cell takes its origin from the first stage database that holds its name, and from the way that
# stage names the cells it adds; a name that no rule of its stage matches stops the count
RULES = {
    "2_floorplan": [
        ("taps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\S+", "TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*", None),
        ("floorplan repair", *REPAIR, None),
        ("floorplan repair", r"\S+_\d+", "tie cells named after the block or a load", ("CORE TIEHIGH", "CORE TIELOW")),
    ],
    "3_place": [
        ("port buffers", r"(input|output)\d+", "inputN, outputN", None),
        ("spare cells", r"spare_c\d+_(tie|[a-z0-9]+_\d+)", "spare_cNNN_KIND_N, spare_cNNN_tie", None),
        ("scan chains", r"scan_(in|out)_buffer_\d+|scan_enable_(inverted_)?\d+_\d+_buffer|scan_enable_inverted_buffer",
         "scan_in_buffer_N, scan_out_buffer_N, scan_enable_L_N_buffer, scan_enable_inverted_buffer and its tree", None),
        ("placement repair", *REPAIR, None),
    ],
    "4_cts": [
        ("clock tree", r"clkbuf_\S+|(clone_\d+_)?clk_packer_branch_buffer|\S+\.u_ram(_low|_high)?_clock_buffer",
         "clkbuf_*, clk_packer_branch_buffer and its clones, SRAM_clock_buffer", None),
        ("hold repair", *HOLD, None),
        ("clock-tree stage repair", *REPAIR, None),
    ],
    "5_1_grt": [
        ("hold repair", *HOLD, None),
        ("global-route repair", *REPAIR, None),
    ],
    "6_final": [
        ("ECO", r"(hold|rebuffer|remap|load_slew|max_cap|input)\d+", "holdN, rebufferN, remapN, load_slewN, max_capN, inputN", None),
    ],
}
ORIGINS = ["synthesis", "scan swap", "floorplan repair", "taps", "port buffers", "spare cells", "scan chains", "placement repair",
           "clock tree", "clock-tree stage repair", "hold repair", "global-route repair", "ECO"]
NAMING = {"synthesis": ["names of the netlist"], "scan swap": ["flop names of the netlist, DFFHQN now SDFH"]}
for rules in RULES.values():
    for origin, _, label, _ in rules:
        if label not in NAMING.setdefault(origin, []):
            NAMING[origin].append(label)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise ValueError(f"{path}: not a single flat module")
    body = text.split(";", 1)[1].replace("endmodule", "")
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ValueError(f"{path}: statement does not parse: {statement[:80]}")
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def origins_by_stage(netlist, stages, views):
    columns = {}
    netlist_cells = {name: master for name, master in netlist.items() if views[master]["class"] != "BLOCK"}
    columns["netlist"] = {"origins": dict.fromkeys(netlist_cells, "synthesis"), "fill": 0,
                          "macros": len(netlist) - len(netlist_cells), "added": len(netlist_cells), "removed": 0}
    previous = columns["netlist"]["origins"]

    for stage, path in stages:
        components = read_def(path)["components"]
        missing = sorted({master for _, master in components if master not in views})
        if missing:
            raise ValueError(f"{path}: no LEF view of {' '.join(missing[:10])}")
        origins = {}
        fill = macros = 0
        for name, master in components:
            kind = views[master]["class"]
            if kind == "CORE SPACER":
                fill += 1
                continue
            if kind == "BLOCK":
                macros += 1
                continue
            if name in previous:
                origin = previous[name]
                # the scan swap keeps the name of the flop it replaces
                if (origin == "synthesis" and stage == "2_floorplan" and master.startswith("SDFH")
                        and netlist[name].startswith("DFFHQN")):
                    origin = "scan swap"
                origins[name] = origin
                continue
            for origin, pattern, _, classes in RULES[stage]:
                if re.fullmatch(pattern, name) and (classes is None or kind in classes):
                    origins[name] = origin
                    break
            else:
                raise ValueError(f"{path}: no origin for {name} ({master}), new at {stage}")
        added = sum(1 for name in origins if name not in previous)
        removed = sum(1 for name in previous if name not in origins)
        columns[stage] = {"origins": origins, "fill": fill, "macros": macros, "added": added, "removed": removed}
        previous = origins
    return columns


def table(columns):
    stages = list(columns)
    width = max(len(stage) for stage in stages) + 2
    lines = [f"{'origin':<25}" + ''.join(f'{stage:>{width}}' for stage in stages) + '  named']

    def line(label, values, note=""):
        lines.append(f"{label:<25}{''.join(f'{value:>{width},}' for value in values)}  {note}".rstrip())

    counts = {stage: {} for stage in stages}
    for stage in stages:
        for origin in columns[stage]["origins"].values():
            counts[stage][origin] = counts[stage].get(origin, 0) + 1
    for origin in ORIGINS:
        line(origin, [counts[stage].get(origin, 0) for stage in stages], ", ".join(NAMING[origin]))
    lines.append("")
    line("cells", [len(columns[stage]["origins"]) for stage in stages])
    line("cells less taps", [len(columns[stage]["origins"]) - counts[stage].get("taps", 0) for stage in stages])
    line("new names", [columns[stage]["added"] for stage in stages], "since the column before")
    line("names gone", [columns[stage]["removed"] for stage in stages], "since the column before")
    line("fill, not counted", [columns[stage]["fill"] for stage in stages])
    line("macros, not counted", [columns[stage]["macros"] for stage in stages])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("STAGE", "DEF"),
                        help=f"stage database as DEF, in flow order, stage one of {' '.join(RULES)}")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        unknown = [stage for stage, _ in args.stage if stage not in RULES]
        if unknown:
            raise ValueError(f"no origin rules for stage {' '.join(unknown)}")
        views = lef_views(args.lef)
        netlist = read_netlist(args.netlist)
        missing = sorted({master for master in netlist.values() if master not in views})
        if missing:
            raise ValueError(f"{args.netlist}: no LEF view of {' '.join(missing[:10])}")
        columns = origins_by_stage(netlist, args.stage, views)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cell origins: {error}")

    lines = table(columns)
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
