#!/usr/bin/env python3
"""Where the pre-route resistance error of one layer's nets sits.

Each net that rc_correlation.py counts on the layer is split on both sides into wire on each layer and vias:
- estimate: the global-route wire length on each layer and the cut count on each via layer, taken from the
  component estimates of flow/grt_components.tcl, priced at the values the layout was made with;
- extraction: the routed DEF's wire length on each layer priced at the kit's extraction rules, and the rest of
  the extracted resistance, which is the vias'.
The mean error of the layer is then the sum of parts: the per-unit value of each layer's wire, the difference
of wire length on the layer itself and on the others, and the difference of the vias.
"""
import argparse
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

import rc_correlation as rc
from fit_layer_rc import invert

LAYERS = ["M1"] + rc.SIGNAL_LAYERS
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
# session units of set_layer_rc on this kit: kohm per um and per cut, fF per um
OHM_PER_UNIT = 1000.0
# the estimate rebuilt from its parts must meet the flow's own within this share on every counted net
REBUILD_TOLERANCE = 0.01
CLOCK_PINS = {"CLK", "clk"}


def read_values(paths):
    """set_layer_rc values in the order the flow sources the files; later files win."""
    layers, vias = {}, {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = shlex.split(line, comments=True)
            if words[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                layers[options["-layer"]] = float(options["-resistance"]) * OHM_PER_UNIT
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"]) * OHM_PER_UNIT
    missing = [name for name in LAYERS if name not in layers] + [name for name in VIAS if name not in vias]
    if missing:
        raise ValueError(f"no set_layer_rc for {' '.join(missing)} in {' '.join(map(str, paths))}")
    return layers, vias


def read_rules(path):
    """resistance per um of each metal at its least width and spacing, from the extraction rules"""
    lines = Path(path).read_text().splitlines()
    values = {}
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0\s*$", line)
        if match and index + 2 < len(lines) and lines[index + 1].startswith("DIST"):
            values[f"M{match.group(1)}"] = float(lines[index + 2].split()[3]) * OHM_PER_UNIT
    missing = [name for name in LAYERS if name not in values]
    if missing:
        raise ValueError(f"{path}: no RESOVER table for {' '.join(missing)}")
    return values


def read_components(folder):
    folder = Path(folder)
    scale = float((folder / "scale.txt").read_text().split()[0])
    floor = rc.read_spef(folder / "floor.spef")
    lengths, cuts, c_lengths = {}, {}, {}
    for name in LAYERS:
        spef = rc.read_spef(folder / f"R_{name}.spef")
        lengths[name] = {net: (value[1] - floor[net][1]) / (scale * OHM_PER_UNIT) for net, value in spef.items()}
        spef = rc.read_spef(folder / f"C_{name}.spef")
        c_lengths[name] = {net: (value[0] - floor[net][0]) / scale for net, value in spef.items()}
    for name in VIAS:
        spef = rc.read_spef(folder / f"R_{name}.spef")
        cuts[name] = {net: (value[1] - floor[net][1]) / (scale * OHM_PER_UNIT) for net, value in spef.items()}
    return lengths, cuts, c_lengths


def net_pins(path):
    """clock-pin nets and nets that the DEF marks as clock"""
    leaves, clocks = set(), set()
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                name = words[1].replace("\\", "")
            if name is None:
                continue
            for pin in re.findall(r"\(\s*\S+\s+(\S+)\s*\)", line):
                if pin in CLOCK_PINS:
                    leaves.add(name)
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clocks.add(name)
            if words[-1] == ";":
                name = None
    return leaves, clocks


def extraction_vias(wiring, extracted, rules):
    """resistance per cut of each via layer in the extraction: least squares over every long net of what the
    extracted resistance holds beyond its wire at the rules' values"""
    rows, rest = [], []
    for name, net in wiring.items():
        routed = net["lengths"]
        if sum(routed.values()) <= rc.MIN_LENGTH_UM or name not in extracted:
            continue
        rows.append([net["vias"].get(via, 0) for via in VIAS[:6]])
        rest.append(extracted[name][1] - sum(rules[layer] * length for layer, length in routed.items()))
    if len(rows) < 100:
        raise ValueError("fewer than 100 long nets to fit the extraction's via resistance")
    size = len(VIAS[:6])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(rows, rest)) for i in range(size)]
    inverse = invert(normal)
    values = [sum(inverse[i][j] * right[j] for j in range(size)) for i in range(size)]
    residual = (sum((sum(a * b for a, b in zip(row, values)) - value) ** 2 for row, value in zip(rows, rest)) / len(rows)) ** 0.5
    return dict(zip(VIAS[:6], values)), residual


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def split(args):
    estimate = rc.read_spef(args.estimate)
    extracted = rc.read_spef(args.extracted)
    wiring = rc.routed_wiring(args.def_file)
    layers, vias = read_values(args.values)
    rules = read_rules(args.rules)
    lengths, cuts, _ = read_components(args.components)
    leaves, clocks = net_pins(args.def_file)
    ext_cut, cut_residual = extraction_vias(wiring, extracted, rules)

    nets = []
    rebuilt_worst = 0.0
    for name, net in wiring.items():
        routed = net["lengths"]
        if sum(routed.values()) <= rc.MIN_LENGTH_UM or rc.dominant_layer(routed) != args.layer:
            continue
        if name not in estimate or name not in extracted or name not in lengths["M2"]:
            continue
        ext = extracted[name][1]
        est = estimate[name][1]
        grt = {layer: lengths[layer][name] for layer in LAYERS}
        grt_cuts = {via: cuts[via][name] for via in VIAS}
        est_wire = {layer: layers[layer] * grt[layer] for layer in LAYERS}
        est_vias = sum(vias[via] * grt_cuts[via] for via in VIAS)
        rebuilt = sum(est_wire.values()) + est_vias
        rebuilt_worst = max(rebuilt_worst, abs(rebuilt - est) / est)
        ext_wire = {layer: rules[layer] * routed.get(layer, 0.0) for layer in LAYERS}
        # the vias' share of the extraction is what its wire leaves; the fitted values per cut split it by layer
        ext_vias = ext - sum(ext_wire.values())
        drt_cuts = {via: net["vias"].get(via, 0) for via in VIAS[:6]}
        kind = "clock leaf" if name in leaves else "clock trunk" if name in clocks or name.startswith("clknet_") else "signal"
        nets.append({
            "name": name, "kind": kind, "est": est, "ext": ext, "est_wire": est_wire, "est_vias": est_vias,
            "ext_wire": ext_wire, "ext_vias": ext_vias, "grt": grt, "drt": {layer: routed.get(layer, 0.0) for layer in LAYERS},
            "grt_cuts": sum(grt_cuts.values()), "drt_cuts": sum(net["vias"].values()),
            # parts of (estimate - extraction) / extraction
            "unit": {layer: (layers[layer] - rules[layer]) * grt[layer] / ext for layer in LAYERS},
            "length": {layer: rules[layer] * (grt[layer] - routed.get(layer, 0.0)) / ext for layer in LAYERS},
            "vias": (est_vias - ext_vias) / ext,
            "via_unit": sum((vias[via] - ext_cut[via]) * drt_cuts[via] for via in VIAS[:6]) / ext,
            "via_count": sum(vias[via] * (grt_cuts[via] - drt_cuts[via]) for via in VIAS[:6]) / ext,
            "cuts_by_layer": {via: (grt_cuts[via], drt_cuts[via]) for via in VIAS[:6]},
        })
    if not nets:
        raise ValueError(f"no net over {rc.MIN_LENGTH_UM:g} um has most of its wire on {args.layer}")
    if rebuilt_worst > REBUILD_TOLERANCE:
        raise ValueError(f"the estimate rebuilt from its components is {rebuilt_worst:.1%} off the flow's on one net, "
                         "so the components are not of this layout")
    return nets, layers, rules, vias, rebuilt_worst, ext_cut, cut_residual


def reassignment(args):
    """how many long nets the detailed router puts on another layer than the global router"""
    wiring = rc.routed_wiring(args.def_file)
    lengths, _, _ = read_components(args.components)
    table = defaultdict(int)
    for name, net in wiring.items():
        routed = net["lengths"]
        if sum(routed.values()) <= rc.MIN_LENGTH_UM or name not in lengths["M2"]:
            continue
        grt = max(rc.SIGNAL_LAYERS, key=lambda layer: lengths[layer][name])
        table[(grt, rc.dominant_layer(routed))] += 1
    return table


def report(args):
    nets, layers, rules, vias, rebuilt_worst, ext_cut, cut_residual = split(args)
    layer = args.layer
    lower = [name for name in LAYERS if name != layer]
    lines = [f"{len(nets)} nets over {rc.MIN_LENGTH_UM:g} um with most of their routed wire on {layer}; estimate rebuilt "
             f"from its components within {rebuilt_worst:.2%} on every net",
             f"values of the estimate (ohm/um): " + " ".join(f"{name} {layers[name]:.2f}" for name in rc.SIGNAL_LAYERS)
             + "; per cut: " + " ".join(f"{name} {vias[name]:.1f}" for name in VIAS[:6]),
             f"extraction rules (ohm/um):       " + " ".join(f"{name} {rules[name]:.2f}" for name in rc.SIGNAL_LAYERS)
             + "; per cut, fitted to the extraction of every long net: " + " ".join(f"{name} {ext_cut[name]:.1f}" for name in VIAS[:6])
             + f" (rms {cut_residual:.1f} ohm)",
             "",
             f"{'class':<12} {'nets':>5} {'R err':>7} | {'share of extracted R':^22} | {'share of estimated R':^22} | "
             f"{'parts of the error, points':^47} | {layer + ' um':^11} | {'all um':^11} | {'cuts':^11} | {'sens':>5}",
             f"{'':<12} {'':>5} {'':>7} | {layer:>6} {'other':>7} {'vias':>7} | {layer:>6} {'other':>7} {'vias':>7} | "
             f"{layer + ' val':>7} {layer + ' len':>7} {'oth val':>7} {'oth len':>7} {'vias':>7} {'sum':>7} | "
             f"{'GRT':>5} {'DRT':>5} | {'GRT':>5} {'DRT':>5} | {'GRT':>5} {'DRT':>5} |"]
    classes = [("all", nets)] + [(kind, [net for net in nets if net["kind"] == kind])
                                 for kind in ("clock leaf", "clock trunk", "signal")]
    for label, group in classes:
        if not group:
            continue
        error = mean([(net["est"] - net["ext"]) / net["ext"] for net in group])
        parts = [mean([net["unit"][layer] for net in group]), mean([net["length"][layer] for net in group]),
                 mean([sum(net["unit"][name] for name in lower) for net in group]),
                 mean([sum(net["length"][name] for name in lower) for net in group]),
                 mean([net["vias"] for net in group])]
        lines.append(
            f"{label:<12} {len(group):>5} {error:>+7.1%} | "
            f"{mean([net['ext_wire'][layer] / net['ext'] for net in group]):>6.0%} "
            f"{mean([sum(net['ext_wire'][name] for name in lower) / net['ext'] for net in group]):>7.0%} "
            f"{mean([net['ext_vias'] / net['ext'] for net in group]):>7.0%} | "
            f"{mean([net['est_wire'][layer] / net['est'] for net in group]):>6.0%} "
            f"{mean([sum(net['est_wire'][name] for name in lower) / net['est'] for net in group]):>7.0%} "
            f"{mean([net['est_vias'] / net['est'] for net in group]):>7.0%} | "
            + " ".join(f"{100 * part:>+7.1f}" for part in parts) + f" {100 * sum(parts):>+7.1f} | "
            f"{mean([net['grt'][layer] for net in group]):>5.1f} {mean([net['drt'][layer] for net in group]):>5.1f} | "
            f"{mean([sum(net['grt'].values()) for net in group]):>5.1f} {mean([sum(net['drt'].values()) for net in group]):>5.1f} | "
            f"{mean([net['grt_cuts'] for net in group]):>5.1f} {mean([net['drt_cuts'] for net in group]):>5.1f} | "
            f"{mean([net['est_wire'][layer] / net['ext'] for net in group]):>5.2f}")
    lines += ["", f"wire length per layer of the {len(nets)} nets (um, mean): global route / detailed route",
              "  " + "  ".join(f"{name} {mean([net['grt'][name] for net in nets]):.1f}/{mean([net['drt'][name] for net in nets]):.1f}"
                               for name in rc.SIGNAL_LAYERS)]
    lines += [f"cuts per via layer (mean): global route / detailed route",
              "  " + "  ".join(f"{name} {mean([net['cuts_by_layer'][name][0] for net in nets]):.1f}/"
                               f"{mean([net['cuts_by_layer'][name][1] for net in nets]):.1f}" for name in VIAS[:6])]
    lines += [f"the vias' part {100 * mean([net['vias'] for net in nets]):+.1f} points: per-cut values "
              f"{100 * mean([net['via_unit'] for net in nets]):+.1f}, cut count {100 * mean([net['via_count'] for net in nets]):+.1f}"]
    lines += ["", "parts of the error: the per-unit value of the layer's wire (val) and the wire length that the global",
              "route puts on it against the detailed route (len), on this layer and on the others, and the vias;",
              "sum equals the error to within the rules' fit of the extraction. sens: points of error per point of",
              f"{layer}'s own value."]

    table = reassignment(args)
    lines += ["", "long nets by the layer with most of their wire, global route (rows) against detailed route (columns)",
              f"{'':<6}" + "".join(f"{name:>7}" for name in rc.SIGNAL_LAYERS) + f"{'same':>8}"]
    same = total = 0
    for grt in rc.SIGNAL_LAYERS:
        row = [table[(grt, drt)] for drt in rc.SIGNAL_LAYERS]
        same += table[(grt, grt)]
        total += sum(row)
        lines.append(f"{grt:<6}" + "".join(f"{count:>7}" for count in row)
                     + f"{table[(grt, grt)] / sum(row) if sum(row) else 0:>8.0%}")
    lines.append(f"{same} of {total} long nets ({same / total:.0%}) keep the layer of the global route")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--components", required=True, help="folder of flow/grt_components.tcl")
    parser.add_argument("--estimate", required=True, help="the flow's global-route estimate")
    parser.add_argument("--extracted", required=True, help="the kit's extraction of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--values", nargs="+", required=True, help="set_layer_rc files in the order the flow sources them")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        lines = report(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"FAIL rc_split: {error}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
