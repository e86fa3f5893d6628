#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MIN_LENGTH_UM = 20.0
LIMITS = {"capacitance": 0.05, "resistance": 0.10}
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    text = Path(path).read_text()
    c_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not c_unit or not r_unit:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    c_scale = float(c_unit.group(1)) * UNITS[c_unit.group(2).upper()] / 1e-15
    r_scale = float(r_unit.group(1)) * UNITS[r_unit.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*D_NET", 1)[0], re.M))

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


def routed_lengths(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    lengths = {}
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if not name or "ROUTED" not in item:
            continue
        by_layer = defaultdict(float)
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", item)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0])
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                by_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
        lengths[name.group(1).replace("\\", "")] = dict(by_layer)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the layer of each net")
    parser.add_argument("--out", help="the correlation record")
    args = parser.parse_args()

    try:
        estimate = read_spef(args.estimate)
        extracted = read_spef(args.extracted)
        lengths = routed_lengths(args.def_file)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"FAIL rc_correlation: {error}")

    # each net counts on the layer that carries most of its wire
    errors = defaultdict(lambda: {"capacitance": [], "resistance": []})
    skipped = 0
    for name, by_layer in lengths.items():
        total = sum(by_layer.values())
        if total <= MIN_LENGTH_UM:
            continue
        if name not in estimate or name not in extracted:
            skipped += 1
            continue
        layer = max(by_layer, key=by_layer.get)
        for index, kind in enumerate(("capacitance", "resistance")):
            reference = extracted[name][index]
            if reference > 0:
                errors[layer][kind].append((estimate[name][index] - reference) / reference)
    if not errors:
        sys.exit("FAIL rc_correlation: no routed net over 20 um is in both SPEF files")

    lines = [f"nets over {MIN_LENGTH_UM:g} um, each on the layer with most of its wire; {skipped} such nets changed after global routing and are left out",
             f"{'layer':<6} {'nets':>6} {'C mean':>8} {'C |mean|':>9} {'R mean':>8} {'R |mean|':>9}  verdict"]
    failed = []
    for layer in sorted(errors, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        figures = errors[layer]
        means = {kind: sum(values) / len(values) for kind, values in figures.items() if values}
        spreads = {kind: sum(abs(value) for value in values) / len(values) for kind, values in figures.items() if values}
        bad = [kind for kind, mean in means.items() if abs(mean) > LIMITS[kind]]
        failed += [f"{layer} {kind} {means[kind]:+.1%} (limit {LIMITS[kind]:.0%})" for kind in bad]
        lines.append(f"{layer:<6} {len(figures['capacitance']):>6} {means.get('capacitance', 0):>+8.1%} {spreads.get('capacitance', 0):>9.1%} "
                     f"{means.get('resistance', 0):>+8.1%} {spreads.get('resistance', 0):>9.1%}  {'FAIL' if bad else 'pass'}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    for line in failed:
        print(f"FAIL rc_correlation: {line}")
    if failed:
        sys.exit(1)
    print("pass rc_correlation")


if __name__ == "__main__":
    main()
