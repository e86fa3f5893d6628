#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

MIN_LENGTH_UM = 20.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LIMITS = {"capacitance": 0.05, "resistance": 0.10}
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
KINDS = ("capacitance", "resistance")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_spef(path):
    text = Path(path).read_text()
    c_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not c_unit or not r_unit:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    c_scale = float(c_unit.group(1)) * UNITS[c_unit.group(2).upper()] / 1e-15
    r_scale = float(r_unit.group(1)) * UNITS[r_unit.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*D_NET", 1)[0], re.M))

    # total capacitance in fF and the sum of every resistor in ohm
    nets = {}
    for block in text.split("*D_NET")[1:]:
        head = block.split("\n", 1)[0].split()
        name = names.get(head[0], head[0]).replace("\\", "")
        capacitance = float(head[1]) * c_scale
        resistance = 0.0
        section = re.search(r"^\*RES\n(.*?)^\*END", block, re.S | re.M)
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) >= 4:
                    resistance += float(words[3]) * r_scale
        nets[name] = (capacitance, resistance)
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def via_cut_layer(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        raise ValueError(f"via {name}: its cut layer is not in its name")
    return f"V{min(int(match.group(1)), int(match.group(2)))}"


def routed_wiring(path):
    scale = None
    wiring = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "NETS":
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break

            if words[0] == "-":
                net = {"lengths": defaultdict(float), "vias": defaultdict(int), "routed": False}
                wiring[words[1].replace("\\", "")] = net
            if net is None:
                continue

            # one path of the wiring: a layer, points, and perhaps a via at the last point
            if "ROUTED" in words or words[0] == "NEW":
                start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                layer = words[start]
                net["routed"] = True
                previous = None
                index = start + 1
                while index < len(words):
                    word = words[index]
                    if word == "RECT":
                        index += 6
                        continue
                    if word == "(":
                        close = words.index(")", index)
                        x, y = words[index + 1], words[index + 2]
                        if previous is None:
                            point = (float(x), float(y))
                        else:
                            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                            net["lengths"][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                        index = close + 1
                        continue
                    if word in ("+", ";"):
                        break
                    if word == "VIRTUAL":
                        previous = None
                    if word in ORIENTATIONS or word in ("TAPER", "VIRTUAL"):
                        index += 1
                        continue
                    if word in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                        continue
                    if word[0].isalpha():
                        net["vias"][via_cut_layer(word)] += 1
                    index += 1
            if words[-1] == ";":
                net = None

    if scale is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    if not wiring:
        raise ValueError(f"{path}: no NETS section")
    routed = {}
    for name, net in wiring.items():
        if net["routed"]:
            lengths = {layer: length / scale for layer, length in net["lengths"].items()}
            routed[name] = {"lengths": lengths, "vias": dict(net["vias"])}
    if not routed:
        raise ValueError(f"{path}: no routed net")
    return routed


def dominant_layer(lengths):
    return max(lengths, key=lengths.get)


def correlate(estimate, extracted, wiring):
    # each net counts on the layer that carries most of its wire
    errors = {layer: {kind: [] for kind in KINDS} for layer in SIGNAL_LAYERS}
    skipped = 0
    for name, net in wiring.items():
        lengths = net["lengths"]
        if sum(lengths.values()) <= MIN_LENGTH_UM:
            continue
        if name not in estimate or name not in extracted:
            skipped += 1
            continue
        figures = errors.setdefault(dominant_layer(lengths), {kind: [] for kind in KINDS})
        for index, kind in enumerate(KINDS):
            reference = extracted[name][index]
            if reference > 0:
                figures[kind].append((estimate[name][index] - reference) / reference)
    return errors, skipped


def summarize(errors):
    rows = []
    for layer in sorted(errors, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        figures = errors[layer]
        row = {"layer": layer, "nets": len(figures["capacitance"]), "failed": []}
        for kind in KINDS:
            values = figures[kind]
            if not values:
                continue
            mean = sum(values) / len(values)
            row[kind] = (mean, math.sqrt(sum((value - mean) ** 2 for value in values) / len(values)))
            if abs(mean) > LIMITS[kind]:
                row["failed"].append(f"{layer} {kind} {mean:+.1%} (limit {LIMITS[kind]:.0%})")
        if not row["nets"]:
            row["failed"].append(f"{layer} has no net over {MIN_LENGTH_UM:g} um, so its correlation is not measured")
        row["verdict"] = "no nets" if not row["nets"] else "FAIL" if row["failed"] else "pass"
        rows.append(row)
    return rows


def read_all(estimate_path, extracted_path, def_path):
    estimate = read_spef(estimate_path)
    extracted = read_spef(extracted_path)
    wiring = routed_wiring(def_path)
    errors, skipped = correlate(estimate, extracted, wiring)
    if not any(figures["capacitance"] for figures in errors.values()):
        raise ValueError(f"no routed net over {MIN_LENGTH_UM:g} um is in both SPEF files")
    return summarize(errors), skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the layer of each net")
    parser.add_argument("--out", help="the correlation table")
    args = parser.parse_args()

    try:
        rows, skipped = read_all(args.estimate, args.extracted, args.def_file)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL rc_correlation: {error}")

    lines = [f"nets over {MIN_LENGTH_UM:g} um, each on the layer with most of its wire; {skipped} such nets changed after global routing and are left out",
             f"{'layer':<6} {'nets':>6} {'C mean':>8} {'C sd':>8} {'R mean':>8} {'R sd':>8}  verdict"]
    for row in rows:
        if not row["nets"]:
            lines.append(f"{row['layer']:<6} {0:>6} {'':>35}  no nets")
            continue
        lines.append(f"{row['layer']:<6} {row['nets']:>6} {row['capacitance'][0]:>+8.1%} {row['capacitance'][1]:>8.1%} "
                     f"{row['resistance'][0]:>+8.1%} {row['resistance'][1]:>8.1%}  {row['verdict']}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    failed = [line for row in rows for line in row["failed"]]
    for line in failed:
        print(f"FAIL rc_correlation: {line}")
    if failed:
        sys.exit(1)
    print("pass rc_correlation")


if __name__ == "__main__":
    main()
