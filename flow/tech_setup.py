#!/usr/bin/env python3
import argparse
import filecmp
import gzip
import json
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

GENERATOR = "flow/tech_setup.py"

VT_BASE = "LVT"
VT_OTHERS = ["RVT", "SLVT"]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# cells barred on this node beyond the platform's own list
NODE_DONT_USE = {
    "DFFHQx4_*": "Q output and no scan twin, so the scan swap would invert the register",
    "DFFASRHQN*": "asynchronous set and clear, which no scan flop of the kit has",
}
NODE_DONT_USE.update({f"DFFHQN*_ASAP7_75t_{VT_TAGS[vt]}": "flops stay in the base vt" for vt in VT_OTHERS})

DERATE = 0.05
ROUTING_LAYERS = ("M2", "M7")


def platform_settings(platform):
    text = (platform / "config.mk").read_text()
    templates = sorted(set(re.findall(r"asap7sc7p5t_\w+?_PLACEHOLDERVT_[A-Z]{2}_nldm_\d+\.lib(?:\.gz)?", text)))
    dont_use = []
    for line in text.splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            dont_use += match.group(1).split()
    layers = {}
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        match = re.search(rf"export\s+{name}\s*\??=\s*(\S+)", text)
        layers[name] = match.group(1)
    return templates, dont_use, layers


def liberty_files(platform, templates, vt, corner):
    files = []
    for template in templates:
        if f"_{corner}_" not in template:
            continue
        path = platform / "lib" / "NLDM" / template.replace("PLACEHOLDER", VT_TAGS[vt])
        if not path.exists():
            sys.exit(f"{GENERATOR}: {path} named by the platform is not installed")
        files.append(path)
    if not files:
        sys.exit(f"{GENERATOR}: no {vt} {corner} Liberty in the platform")
    return files


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", handle.read(), re.M)


def routing_layers(tech_lef):
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", tech_lef.read_text(), re.M)


def block_dont_use(path):
    patterns = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            sys.exit(f"{GENERATOR}: {path}:{number}: a dont-use pattern needs its reason")
        patterns[fields[0]] = fields[1].strip()
    return patterns


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", help="the block's limits, by default signoff/<top>.limits.toml")
    parser.add_argument("--block-dont-use", default="flow/block_dont_use.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--committed", default="flow/generated")
    parser.add_argument("--update", action="store_true", help="copy the generated files over the committed ones")
    parser.add_argument("--product", default="",
                        help="a derivative's name: its macro views and derates are committed as tech_NAME.mk and derates_NAME.sdc")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    templates, platform_dont_use, platform_layers = platform_settings(platform)
    design = json.loads(Path(args.design).read_text())
    macros = design.get("macros") or []
    limits_path = Path(args.limits or f"signoff/{design['top']}.limits.toml")

    # liberty by corner, base vt first
    libs = {}
    for role, corner in CORNERS.items():
        libs[role] = []
        for vt in [VT_BASE] + VT_OTHERS:
            libs[role] += liberty_files(platform, templates, vt, corner)
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in [VT_BASE] + VT_OTHERS]
    macro_libs = [platform / "lib" / "NLDM" / f"{name}.lib" for name in macros]
    macro_lefs = [platform / "lef" / f"{name}.lef" for name in macros]
    for path in [tech_lef] + cell_lefs + macro_libs + macro_lefs:
        if not path.exists():
            sys.exit(f"{GENERATOR}: {path} is not installed")

    # cell lists by vt
    cells = {}
    for vt in [VT_BASE] + VT_OTHERS:
        names = set()
        for path in liberty_files(platform, templates, vt, CORNERS["slow"]):
            names.update(liberty_cells(path))
        cells[vt] = sorted(names)
    every_cell = sorted(set().union(*cells.values()))

    # dont use: the platform's patterns, the node's and the block's, expanded to cells
    reasons = {pattern: f"the platform's list ({pattern})" for pattern in platform_dont_use}
    own = NODE_DONT_USE | block_dont_use(Path(args.block_dont_use))
    for pattern, reason in own.items():
        reasons.setdefault(pattern, reason)
    barred = {}
    for cell in every_cell:
        for pattern, reason in reasons.items():
            if fnmatchcase(cell, pattern):
                barred[cell] = reason
                break
    unmatched = [pattern for pattern in own if not any(fnmatchcase(cell, pattern) for cell in every_cell)]
    if unmatched:
        sys.exit(f"{GENERATOR}: dont-use patterns match no cell: {' '.join(unmatched)}")

    # routing layers, held inside the platform's range and the specification's top layer
    layers = routing_layers(tech_lef)
    limits = tomllib.loads(limits_path.read_text())
    top_layer = limits["routing"]["top_layer"]
    low, high = ROUTING_LAYERS
    if layers.index(high) > layers.index(top_layer):
        sys.exit(f"{GENERATOR}: top routing layer {high} lies above the specification's {top_layer}")
    if layers.index(low) < layers.index(platform_layers["MIN_ROUTING_LAYER"]) or \
       layers.index(high) > layers.index(platform_layers["MAX_ROUTING_LAYER"]):
        sys.exit(f"{GENERATOR}: routing layers {low}-{high} widen the platform's range")

    header = f"# generated by {GENERATOR} (make tech-update) from the installed kit, do not edit"
    generated = {}
    generated["dont_use.txt"] = [header] + [f"{cell} {reason}" for cell, reason in barred.items()]
    for vt in [VT_BASE] + VT_OTHERS:
        generated[f"cells_{vt.lower()}.txt"] = [header] + [cell for cell in cells[vt] if cell not in barred]
    generated["derates.sdc"] = [
        header,
        f"set_timing_derate -early -cell_delay {1 - DERATE:.2f}",
        f"set_timing_derate -late -cell_delay {1 + DERATE:.2f}",
        f"set_timing_derate -early -net_delay {1 - DERATE:.2f}",
        f"set_timing_derate -late -net_delay {1 + DERATE:.2f}",
    ]
    if macros:
        macro_cells = " ".join("*/" + name for name in macros)
        generated["derates.sdc"] += [
            "# the macros have only a typical view, so they get twice the cell derate",
            f"set_timing_derate -early -cell_delay {1 - 2 * DERATE:.2f} [get_lib_cells {{{macro_cells}}}]",
            f"set_timing_derate -late -cell_delay {1 + 2 * DERATE:.2f} [get_lib_cells {{{macro_cells}}}]",
        ]
    def kit(paths):
        return " ".join(str(path).replace(str(platform), "$(FLOW_HOME)/platforms/asap7") for path in paths)

    generated["tech.mk"] = [
        header,
        f"TECH_VT_BASE = {VT_BASE}",
        f"TECH_VT = {' '.join([VT_BASE] + VT_OTHERS)}",
        f"TECH_VT_TAG_BASE = {VT_TAGS[VT_BASE]}",
        f"TECH_LIBS_SLOW = {kit(libs['slow'])}",
        f"TECH_LIBS_TYPICAL = {kit(libs['typical'])}",
        f"TECH_LIBS_FAST = {kit(libs['fast'])}",
        f"TECH_LEF = {kit([tech_lef])}",
        f"TECH_CELL_LEFS = {kit(cell_lefs)}",
        f"TECH_MACRO_LIBS = {kit(macro_libs)}",
        f"TECH_MACRO_LEFS = {kit(macro_lefs)}",
        f"TECH_DONT_USE = {' '.join(barred)}",
        f"TECH_MIN_ROUTING_LAYER = {low}",
        f"TECH_MAX_ROUTING_LAYER = {high}",
    ]
    for name, lines in generated.items():
        write(out / name, lines)

    # committed copies
    committed = Path(args.committed)
    stale = []
    for name in generated:
        kept = name
        if args.product and name in ("tech.mk", "derates.sdc"):
            kept = f"{Path(name).stem}_{args.product}{Path(name).suffix}"
        if args.update:
            committed.mkdir(parents=True, exist_ok=True)
            (committed / kept).write_text((out / name).read_text())
        elif not (committed / kept).exists() or not filecmp.cmp(out / name, committed / kept, shallow=False):
            stale.append(kept)
    print(f"{GENERATOR}: {len(barred)} cells barred, {sum(len(cells[vt]) for vt in cells) - len(barred)} usable, "
          f"routing {low}-{high}, derate {DERATE:.0%}")
    if stale:
        sys.exit(f"{GENERATOR}: {', '.join(stale)} in {committed} differ from {out}; run make tech-update and review the change")


if __name__ == "__main__":
    main()
