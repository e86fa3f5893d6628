#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# limits of the spare-cell plan
SHARE_MIN = 0.01
SHARE_MAX = 0.02
REACH_MAX = 30.0

FLOP_PREFIXES = ("SDFH", "SDFL", "DFF")
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV",)
SPARE_NAME = re.compile(r"(spare_c\d{3})_(.+)$")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}


class CheckError(Exception):
    pass


# make settings

def read_make(path):
    settings = {}
    text = Path(path).read_text()
    for statement in re.sub(r"\\\n", " ", text).splitlines():
        statement = statement.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", statement)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def setting(settings, name, known):
    if name not in settings:
        raise CheckError(f"flow settings: no {name}")
    value = re.sub(r"\$\((\w+)\)", lambda match: known.get(match.group(1), match.group(0)), settings[name])
    if "$(" in value:
        raise CheckError(f"flow settings: {name} = {settings[name]} holds a make reference that is not known here")
    return value


def spare_mix(value):
    mix = []
    for item in value.split():
        parts = item.split(":")
        if len(parts) != 3 or not parts[2].isdigit() or int(parts[2]) < 1:
            raise CheckError(f"SPARE_MIX: '{item}' is not kind:cell:count")
        mix.append((parts[0], parts[1], int(parts[2])))
    kinds = [kind for kind, _, _ in mix]
    if len(set(kinds)) != len(kinds) or not mix:
        raise CheckError(f"SPARE_MIX: kinds {' '.join(kinds)} are empty or repeated")
    if sum(1 for _, cell, _ in mix if cell.startswith(FLOP_PREFIXES)) != 1:
        raise CheckError("SPARE_MIX: the mix must hold exactly one kind of flop")
    return mix


# cell and macro views

def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        definitions = port = obstruction = False
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif site:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
            elif words[0] == "SITE" and not macro:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": None, "size": None, "origin": (0.0, 0.0), "site": None, "pins": {}}
            elif not macro:
                continue
            elif pin:
                view = macros[macro]["pins"][pin]
                if words == ["END", pin]:
                    pin = None
                elif port:
                    if words == ["END"]:
                        port = False
                    elif words[0] == "RECT":
                        values = words[3:7] if words[1] == "MASK" else words[1:5]
                        view["rects"].append(tuple(float(value) for value in values))
                elif words[0] == "PORT":
                    port = True
                elif words[0] == "DIRECTION":
                    view["direction"] = words[1]
                elif words[0] == "USE":
                    view["use"] = words[1]
            elif obstruction:
                obstruction = words != ["END"]
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif words[0] == "CLASS" and macros[macro]["class"] is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macros[macro]["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SITE":
                macros[macro]["site"] = words[1]
            elif words == ["END", macro]:
                macro = None
        if macro or pin or site:
            raise CheckError(f"{path}: ends inside {macro or site}")
    unsized = sorted(name for name, view in macros.items() if view["size"] is None or view["class"] is None)
    if unsized:
        raise CheckError(f"LEF: no SIZE or CLASS for {' '.join(unsized[:5])}")
    return macros, sites


# layout

def read_def(path):
    lines = Path(path).read_text().split("\n")
    layout = {"scale": None, "die": None, "rows": [], "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    seen = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        key = words[0]
        if key == "END" and words[1:] == ["DESIGN"]:
            seen.add("END DESIGN")
            break
        if key in ("COMPONENTS", "PINS", "NETS") or key in SKIPPED_SECTIONS:
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {key}":
                end += 1
            if end == len(lines):
                raise CheckError(f"{path}: {key} has no END {key}")
            if key in ("COMPONENTS", "PINS", "NETS"):
                body = "\n".join(lines[index + 1:end])
                read_section(path, key, int(words[1]), body, layout)
                seen.add(key)
            index = end + 1
            continue
        if key not in HEADER_STATEMENTS or words[-1] != ";":
            raise CheckError(f"{path}:{index + 1}: unexpected statement '{lines[index].strip()[:80]}'")
        if key == "UNITS":
            layout["scale"] = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise CheckError(f"{path}:{index + 1}: DIEAREA is not a rectangle")
            layout["die"] = tuple(numbers)
        elif key == "ROW":
            match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                 " ".join(words))
            if not match or match.group(5) not in ORIENTATIONS:
                raise CheckError(f"{path}:{index + 1}: ROW does not parse")
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            if int(count_y) != 1:
                raise CheckError(f"{path}:{index + 1}: ROW {name} is more than one row high")
            layout["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                   "count": int(count_x), "step": int(step_x)})
        index += 1
    missing = {"COMPONENTS", "PINS", "NETS", "END DESIGN"} - seen
    if missing or layout["scale"] is None or not layout["rows"]:
        raise CheckError(f"{path}: no {' '.join(sorted(missing) or ['UNITS or ROW'])}")
    return layout


def read_section(path, key, count, body, layout):
    statements = [item for item in body.split(";") if item.strip()]
    if len(statements) != count:
        raise CheckError(f"{path}: {len(statements)} statements in {key}, the header gives {count}")
    reader = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}[key]
    for statement in statements:
        try:
            reader(statement, layout)
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path}: {key} statement does not parse ({error}): {' '.join(statement.split())[:120]}")


def read_component(statement, layout):
    words = statement.split()
    if words[0] != "-" or len(words) < 3:
        raise ValueError("no name and master")
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'{words[index]}' where an option was expected")
        option = words[index + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise ValueError("placement is not ( x y ) orient")
            component.update(status=option, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
            index += 7
        elif option == "UNPLACED":
            index += 2
        elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif option in ("HALO", "ROUTEHALO"):
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ValueError(f"component option {option}")
    if name in layout["components"]:
        raise ValueError(f"component {name} twice")
    layout["components"][name] = component


def read_port(statement, layout):
    words = statement.split()
    if words[0] != "-":
        raise ValueError("no pin name")
    unknown = {words[index + 1] for index, word in enumerate(words[:-1]) if word == "+"} - PIN_OPTIONS
    if unknown:
        raise ValueError(f"pin option {' '.join(sorted(unknown))}")
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    layout["ports"][words[1]] = direction


def read_net(statement, layout):
    option = re.search(r"(?:^|\s)\+\s", statement)
    head = statement[:option.start()] if option else statement
    words = head.split()
    if words[0] != "-" or len(words) < 2 or (len(words) - 2) % 4:
        raise ValueError("connections are not ( component pin ) groups")
    name = words[1]
    connections = []
    for index in range(2, len(words), 4):
        group = words[index:index + 4]
        if group[0] != "(" or group[3] != ")" or "*" in group[1:3]:
            raise ValueError(f"connection {' '.join(group)}")
        connections.append((group[1], group[2]))
    if option:
        unknown = set(re.findall(r"(?:^|\s)\+\s+(\S+)", statement[option.start():])) - NET_OPTIONS
        if unknown:
            raise ValueError(f"net option {' '.join(sorted(unknown))}")
    if name in layout["nets"]:
        raise ValueError(f"net {name} twice")
    layout["nets"][name] = connections
    for connection in connections:
        if connection in layout["pin_net"]:
            raise ValueError(f"{connection[0]} {connection[1]} on two nets")
        layout["pin_net"][connection] = name


# plan and chains

def read_plan(path):
    plan = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not re.fullmatch(r"spare_c\d{3}", fields[0]) or fields[5] not in ("site", "dense", "shifted"):
            raise CheckError(f"{path}:{number}: plan line does not parse")
        try:
            plan[fields[0]] = {"x": float(fields[1]), "y": float(fields[2]), "density": float(fields[3]),
                               "registers": int(fields[4]), "site": fields[5], "cells": int(fields[6])}
        except ValueError:
            raise CheckError(f"{path}:{number}: plan line does not parse")
    if not plan:
        raise CheckError(f"{path}: no cluster in the plan")
    return plan


def read_chains(path):
    members, chains = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: chain line does not parse")
        chain, position = int(fields[0]), int(fields[1])
        if fields[2] in members:
            raise CheckError(f"{path}:{number}: {fields[2]} is on the chains twice")
        members[fields[2]] = (chain, position, fields[3])
        chains.setdefault(chain, {})[position] = fields[2]
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} has gaps in its positions")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return members, {chain: [positions[index] for index in range(len(positions))] for chain, positions in chains.items()}


# geometry

def cell_box(component, view, scale):
    width, height = view["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / scale, component["y"] / scale
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def placed_point(point, size, orient):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def grown(box, west, south, east, north):
    return (box[0] - west, box[1] - south, box[2] + east, box[3] + north)


def pin_side(component, view, box):
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in view["pins"].values():
        if pin["direction"] not in ("INPUT", "OUTPUT") or pin["use"] not in ("SIGNAL", "CLOCK") or not pin["rects"]:
            continue
        rect = pin["rects"][0]
        local = ((rect[0] + rect[2]) / 2 - view["origin"][0], (rect[1] + rect[3]) / 2 - view["origin"][1])
        x, y = placed_point(local, view["size"], component["orient"])
        x, y = box[0] + x, box[1] + y
        gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        votes[min(gaps, key=gaps.get)] += 1
    if not any(votes.values()):
        raise CheckError(f"LEF of {component['master']}: no signal pin to find the pin side from")
    return max(votes, key=votes.get), votes


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


# checks

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--plan", required=True, help="spare plan of the placement stage")
    parser.add_argument("--config", required=True, help="flow settings with SPARE_MIX and the keep-out")
    parser.add_argument("--tech", help="technology settings, for make references in the flow settings")
    parser.add_argument("--chains", required=True, help="scan chains of the layout")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port")
    parser.add_argument("--scan-in", default="scan_in", help="name of the scan-in port bus")
    parser.add_argument("--scan-out", default="scan_out", help="name of the scan-out port bus")
    parser.add_argument("--report", help="full report")
    args = parser.parse_args()

    results = []
    notes = []

    def check(item, passed, summary, details=()):
        results.append((item, bool(passed), summary, list(details)))

    def finish():
        failed = [result for result in results if not result[1]]
        lines = [f"spare cells of {args.def_file}",
                 f"read: {args.def_file}, {args.plan}, {args.chains}, {args.config}"
                 + (f", {args.tech}" if args.tech else "") + f", {len(args.lef)} LEFs", ""]
        for item, passed, summary, details in results:
            lines.append(f"{'pass' if passed else 'FAIL'} {item}: {summary}")
            lines.extend(f"    {detail}" for detail in details)
        lines.extend([""] + notes)
        summary = f"{len(results) - len(failed)} passed, {len(failed)} failed"
        lines.append(summary)
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        for item, _, text, _ in failed:
            print(f"FAIL {item}: {text}")
        print(summary)
        sys.exit(1 if failed else 0)

    try:
        settings = read_make(args.config)
        known = read_make(args.tech) if args.tech else {}
        mix = spare_mix(setting(settings, "SPARE_MIX", known))
        tie_master = setting(settings, "SPARE_TIE", known)
        clearance = float(setting(settings, "SPARE_MACRO_CLEARANCE", known))
        pin_clearance = float(setting(settings, "SPARE_PIN_CLEARANCE", known))
        halo_x = float(setting(settings, "MACRO_ROWS_HALO_X", known))
        halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y", known))
        core_clock = setting(settings, "SCAN_CORE_CLOCK", known)
        views, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        plan = read_plan(args.plan)
        chain_members, chains = read_chains(args.chains)
    except (OSError, ValueError, CheckError) as error:
        check("inputs", False, str(error))
        finish()

    scale = layout["scale"]
    components = layout["components"]
    nets = layout["nets"]
    pin_net = layout["pin_net"]
    ports = layout["ports"]
    unknown = sorted({component["master"] for component in components.values()} - set(views))
    if unknown:
        check("inputs", False, f"no LEF view of {' '.join(unknown[:5])}")
        finish()
    master_of = {name: component["master"] for name, component in components.items()}
    strangers = [f"{component}/{pin}" for component, pin in pin_net
                 if (component == "PIN" and pin not in ports)
                 or (component != "PIN" and (component not in components or pin not in views[master_of[component]]["pins"]))]
    if strangers:
        check("inputs", False, f"{len(strangers)} net connections to no component pin or port of the layout, "
              f"{' '.join(strangers[:4])} first")
        finish()

    def is_standard(name):
        return views[master_of[name]]["class"].startswith("CORE")

    def direction(connection):
        component, pin = connection
        if component == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), ports.get(pin))
        view = views[master_of[component]]["pins"].get(pin)
        return view["direction"] if view else None

    def drivers(net):
        return [connection for connection in nets[net] if direction(connection) in ("OUTPUT", "INOUT")]

    def input_pins(component):
        return [pin for pin, view in views[master_of[component]]["pins"].items()
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]

    def output_pins(component):
        return [pin for pin, view in views[master_of[component]]["pins"].items() if view["direction"] == "OUTPUT"]

    # spares by cluster and kind
    clusters = {}
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    expected = {f"{kind}_{number}": (kind, cell) for kind, cell, count in mix for number in range(count)}
    flop_kind = next(kind for kind, cell, _ in mix if cell.startswith(FLOP_PREFIXES))
    flop_cell = next(cell for _, cell, _ in mix if cell.startswith(FLOP_PREFIXES))
    flop_family = re.match(r"[A-Z]+", flop_cell).group(0)
    cells_per_cluster = sum(count for _, _, count in mix) + 1

    missing = sorted(set(plan) - set(clusters))
    extra = sorted(set(clusters) - set(plan))
    check("clusters", not missing and not extra,
          f"{len(plan)} clusters in the plan, {len(clusters)} in the layout"
          + (f", missing from the layout: {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}" if missing else "")
          + (f", not in the plan: {' '.join(extra[:8])}{' ...' if len(extra) > 8 else ''}" if extra else ""),
          [f"{cluster} of the plan is not in the layout" for cluster in missing]
          + [f"{cluster} is in the layout but not in the plan" for cluster in extra])

    faults, resized = [], []
    for cluster in sorted(clusters):
        members = clusters[cluster]
        if plan.get(cluster, {}).get("cells", cells_per_cluster) != cells_per_cluster:
            faults.append(f"{cluster}: the plan gives {plan[cluster]['cells']} cells, the mix {cells_per_cluster}")
        for role in sorted(set(expected) - set(members) - {"tie"}):
            faults.append(f"{cluster}: no {role} ({expected[role][1]})")
        if "tie" not in members:
            faults.append(f"{cluster}: no tie cell")
        elif master_of[members["tie"]] != tie_master:
            faults.append(f"{cluster}: tie cell is {master_of[members['tie']]}, not {tie_master}")
        for role, name in sorted(members.items()):
            if role == "tie":
                continue
            if role not in expected:
                faults.append(f"{name}: not a spare of SPARE_MIX")
                continue
            kind, cell = expected[role]
            master = master_of[name]
            if kind == flop_kind and master != cell and master.startswith(flop_family):
                resized.append(f"{name}: {cell} resized to {master}")
            elif master != cell:
                faults.append(f"{name}: {master}, not {cell}")
    mix_text = " ".join(f"{kind}x{count}" for kind, _, count in mix)
    check("mix", not faults,
          f"{len(clusters)} clusters checked for {mix_text} and a {tie_master}"
          + (f", {len(faults)} faults: {faults[0]}" if faults else "")
          + f", {len(resized)} spare flops resized within {flop_family}*", faults + resized)

    spare_names = {name for members in clusters.values() for name in members.values()}
    tie_names = {members["tie"] for members in clusters.values() if "tie" in members}
    spare_cells = spare_names - tie_names
    flops = sorted(members[role] for members in clusters.values()
                   for role in members if role in expected and expected[role][0] == flop_kind)
    placed = [name for name, component in components.items()
              if is_standard(name) and component["status"] in ("PLACED", "FIXED")]
    unplaced = sum(1 for name, component in components.items() if is_standard(name) and component["status"] not in ("PLACED", "FIXED"))
    taps = sum(1 for name in placed if master_of[name].startswith(TAP_PREFIX))
    fill = sum(1 for name in placed if master_of[name].startswith(FILL_PREFIXES))
    logic = sum(1 for name in placed if not master_of[name].startswith((TAP_PREFIX,) + FILL_PREFIXES)
                and name not in spare_names)
    share = len(spare_cells) / logic if logic else 0.0
    check("share", logic and SHARE_MIN <= share <= SHARE_MAX,
          f"{len(spare_cells)} spare cells, {len(spare_names)} with the {len(tie_names)} tie cells, against {logic} placed "
          f"standard cells without taps, fill and spares: {share:.2%}, limits {SHARE_MIN:.0%} to {SHARE_MAX:.0%}",
          [f"{len(placed)} placed standard cells: {taps} taps, {fill} fill and decap cells, {len(spare_names)} spare and tie "
           f"cells, {logic} others; {unplaced} standard cells not placed"])

    # tie state
    tie_nets = {}
    faults = []
    for cluster, members in sorted(clusters.items()):
        tie = members.get("tie")
        outputs = output_pins(tie) if tie else []
        net = pin_net.get((tie, outputs[0])) if len(outputs) == 1 else None
        if tie and net is None:
            faults.append(f"{tie}: output not on a net")
        if net:
            if drivers(net) != [(tie, outputs[0])]:
                faults.append(f"{net}: driven by {' '.join(f'{c}/{p}' for c, p in drivers(net))}, not only {tie}")
            if net != f"{cluster}_tie_lo":
                faults.append(f"{tie}: drives {net}, not {cluster}_tie_lo")
            foreign = [f"{c}/{p}" for c, p in nets[net] if c not in members.values()]
            if foreign:
                faults.append(f"{net}: reaches {' '.join(foreign[:4])} outside {cluster}")
            tie_nets[cluster] = net
    floating = []
    for cluster, members in sorted(clusters.items()):
        for role, name in sorted(members.items()):
            inputs = input_pins(name)
            floating.extend(f"{name}/{pin}" for pin in inputs if (name, pin) not in pin_net)
            if role == "tie" or role not in expected:
                continue
            tied = inputs if expected[role][0] != flop_kind else [pin for pin in inputs if pin == "D"]
            if expected[role][0] == flop_kind and "D" not in inputs:
                faults.append(f"{name}: no D input")
            for pin in tied:
                net = pin_net.get((name, pin))
                if net is None or net != tie_nets.get(cluster):
                    faults.append(f"{name}/{pin}: on {net or 'no net'}, not on the tie net of {cluster}")
    tied_count = sum(len(input_pins(name)) for name in spare_cells if not master_of[name].startswith(FLOP_PREFIXES))
    check("tie_state", not faults,
          f"{tied_count} combinational spare inputs and {len(flops)} flop D pins checked against their cluster's tie net"
          + (f", {len(faults)} faults: {faults[0]}" if faults else ""), faults)
    check("floating", not floating,
          f"{len(floating)} spare or tie inputs on no net" + (f": {' '.join(floating[:6])}" if floating else ""), floating)

    # the trees of the clock and scan-enable ports: nets reached through buffers and inverters, with the
    # number of inversions on the way; a clock gate ends the walk, so a gated net is not on the clock tree
    def tree(port):
        start = pin_net.get(("PIN", port))
        if start is None:
            raise CheckError(f"port {port} is on no net")
        found, queue = {start: 0}, [start]
        while queue:
            net = queue.pop()
            for component, pin in nets[net]:
                if component == "PIN" or direction((component, pin)) != "INPUT":
                    continue
                master = master_of[component]
                if not master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                    continue
                for output in output_pins(component):
                    following = pin_net.get((component, output))
                    if following and following not in found:
                        found[following] = found[net] ^ master.startswith(INVERTER_PREFIXES)
                        queue.append(following)
        return found

    registers = [name for name in components if is_standard(name) and master_of[name].startswith(FLOP_PREFIXES)]
    others = [name for name in registers if name not in spare_names]
    try:
        clock_nets = tree(core_clock)
        enable_nets = tree(args.scan_enable)
    except CheckError as error:
        check("inputs", False, str(error))
        finish()

    # a spare flop is on the core clock tree when its CLK net is reached from the clock port through buffers and
    # an even number of inverters, and the same tree clocks the other registers; a leaf that clocks spares only
    # is listed but passes, because its buffer hangs on that tree like any other leaf
    clocked = {}
    for name in others:
        net = pin_net.get((name, "CLK"))
        if clock_nets.get(net) == 0:
            clocked[net] = clocked.get(net, 0) + 1
    faults, lone = [], {}
    for name in flops:
        net = pin_net.get((name, "CLK"))
        if net not in clock_nets:
            faults.append(f"{name}/CLK: on {net or 'no net'}, not on the ungated tree of {core_clock}")
        elif clock_nets[net]:
            faults.append(f"{name}/CLK: on {net}, inverted on the tree of {core_clock}")
        elif not clocked.get(net):
            lone.setdefault(net, []).append(name)
    if not clocked:
        faults.append(f"the tree of {core_clock} clocks no other register")
    leaves = {pin_net.get((name, "CLK")) for name in flops} & set(clock_nets)
    check("flop_clock", not faults,
          f"{len(flops)} spare flops on {len(leaves)} nets of the ungated {core_clock} tree, which has {len(clock_nets)} nets "
          f"and clocks {sum(clocked.values())} other registers"
          + (f", {sum(len(names) for names in lone.values())} of them on {len(lone)} leaf nets that clock spares only" if lone else "")
          + (f", {len(faults)} faults: {faults[0]}" if faults else ""),
          faults + [f"{net} clocks spares only: {' '.join(names)}" for net, names in sorted(lone.items())])

    enabled = sum(1 for name in others if enable_nets.get(pin_net.get((name, "SE"))) == 0)
    faults = []
    for name in flops:
        net = pin_net.get((name, "SE"))
        if net not in enable_nets:
            faults.append(f"{name}/SE: on {net or 'no net'}, not on the tree of {args.scan_enable}")
        elif enable_nets[net]:
            faults.append(f"{name}/SE: on {net}, inverted on the tree of {args.scan_enable}")
    if not enabled:
        faults.append(f"the tree of {args.scan_enable} reaches the SE pin of no other register")
    check("flop_scan_enable", not faults,
          f"{len(flops)} spare flops on the tree of port {args.scan_enable}, which has {len(enable_nets)} nets "
          f"and reaches {enabled} SE pins of other registers" + (f", {len(faults)} faults: {faults[0]}" if faults else ""),
          faults)

    # scan links: through buffers and pairs of inverters to the previous flop's QN, and from QN to the next
    # flop's SI or a scan-out port; repair may rebuffer a link with inverters, and an odd count inverts it
    def passes(component):
        return component != "PIN" and master_of[component].startswith(BUFFER_PREFIXES + INVERTER_PREFIXES)

    def inverts(component):
        return master_of[component].startswith(INVERTER_PREFIXES)

    def source(net, depth=0, inverted=False):
        found = drivers(net)
        if len(found) != 1 or depth > 64:
            return None
        component, pin = found[0]
        if passes(component):
            inputs = input_pins(component)
            upstream = pin_net.get((component, inputs[0])) if len(inputs) == 1 else None
            return source(upstream, depth + 1, inverted != inverts(component)) if upstream else None
        return (component, pin + " inverted") if inverted else found[0]

    def sinks(net, depth=0, inverted=False):
        found = []
        for component, pin in nets[net]:
            if direction((component, pin)) != "INPUT":
                continue
            if passes(component) and depth < 64:
                outputs = output_pins(component)
                downstream = pin_net.get((component, outputs[0])) if len(outputs) == 1 else None
                found.extend(sinks(downstream, depth + 1, inverted != inverts(component)) if downstream
                             else [(component, f"{pin}, a buffer with no load")])
            else:
                found.append((component, pin + " inverted" if inverted else pin))
        return found

    faults, qn_faults = [], []
    not_in_layout = [name for name in chain_members if name not in components]
    if not_in_layout:
        faults.append(f"{len(not_in_layout)} chain members are not in the layout, {not_in_layout[0]} first")
    for name in flops:
        if name not in chain_members:
            faults.append(f"{name}: not on a chain of {args.chains}")
            continue
        chain, position, clock = chain_members[name]
        if clock != core_clock:
            faults.append(f"{name}: chain {chain} gives clock {clock}")
        net = pin_net.get((name, "SI"))
        origin = source(net) if net else None
        previous = (chains[chain][position - 1], "QN") if position else None
        if position and origin != previous:
            faults.append(f"{name}/SI: from {'/'.join(origin) if origin else 'no single driver'}, "
                          f"not from {previous[0]}/QN (chain {chain} position {position})")
        if not position and not (origin and origin[0] == "PIN" and origin[1].startswith(args.scan_in)):
            faults.append(f"{name}/SI: first of chain {chain} but not fed from a {args.scan_in} port")
        net = pin_net.get((name, "QN"))
        reached = sinks(net) if net else []
        following = (chains[chain][position + 1], "SI") if position + 1 < len(chains[chain]) else None
        if following and following not in reached:
            faults.append(f"{name}/QN: does not reach {following[0]}/SI (chain {chain} position {position + 1})")
        scan_out = [pin for component, pin in reached if component == "PIN" and pin.startswith(args.scan_out)]
        if not following and not scan_out:
            faults.append(f"{name}/QN: last of chain {chain} but reaches no {args.scan_out} port")
        for component, pin in reached:
            link = (component == "PIN" and ports.get(pin) == "OUTPUT" and pin.startswith(args.scan_out)) or \
                   (pin == "SI" and component in chain_members)
            if not link:
                qn_faults.append(f"{name}/QN: reaches {component}/{pin}, which is not a scan link")
        if not reached:
            qn_faults.append(f"{name}/QN: on {net or 'no net'} with no load")
    check("flop_chain", not faults,
          f"{len(flops)} spare flops checked against {args.chains}: SI from the previous member, QN to the next"
          + (f", {len(faults)} faults: {faults[0]}" if faults else ""), faults)

    # outputs
    faults = []
    for name in sorted(spare_cells):
        if name in flops:
            continue
        faults.extend(f"{name}/{pin}: on {pin_net[(name, pin)]}" for pin in output_pins(name) if (name, pin) in pin_net)
    check("outputs", not faults,
          f"{len(spare_cells) - len(flops)} combinational spare outputs on no net"
          + (f", {len(faults)} connected: {faults[0]}" if faults else ""), faults)
    check("flop_qn", not qn_faults,
          f"{len(flops)} spare flop QN pins reach only SI pins of chain flops or a scan-out port"
          + (f", {len(qn_faults)} faults: {qn_faults[0]}" if qn_faults else ""), qn_faults)

    # placement
    placed_spares = {name for name in spare_names if components[name]["status"] in ("PLACED", "FIXED")}
    faults = [f"{name}: {components[name]['status']}" for name in sorted(spare_names - placed_spares)]
    check("placed", not faults, f"{len(placed_spares)} of {len(spare_names)} spare and tie cells placed or fixed", faults)

    rows = {}
    for row in layout["rows"]:
        rows.setdefault(row["y"], []).append(row)
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    faults = []
    bottom = min(rows)
    for row in layout["rows"]:
        if row["site"] not in sites:
            faults.append(f"row {row['name']}: site {row['site']} is in no LEF")
            continue
        width, height = (round(value * scale) for value in sites[row["site"]])
        if row["step"] != width or (row["y"] - bottom) % height:
            faults.append(f"row {row['name']}: step {row['step']} or y {row['y']} off the {width} x {height} site")
    used = sorted({row["site"] for row in layout["rows"]})
    for name in sorted(placed_spares):
        component = components[name]
        width = round(views[component["master"]]["size"][0] * scale)
        fits = [row for row in rows.get(component["y"], [])
                if row["x"] <= component["x"] and component["x"] + width <= row["x"] + row["count"] * row["step"]]
        if not fits:
            faults.append(f"{name}: ({component['x'] / scale:.3f}, {component['y'] / scale:.3f}) on no row")
        elif not any((component["x"] - row["x"]) % row["step"] == 0 for row in fits):
            faults.append(f"{name}: x {component['x'] / scale:.3f} off the site grid of {fits[0]['name']}")
        elif not any(component["orient"] in (row["orient"], flipped.get(row["orient"])) for row in fits):
            faults.append(f"{name}: orientation {component['orient']} on row {fits[0]['name']} ({fits[0]['orient']})")
    check("row_grid", not faults, f"{len(placed_spares)} spare and tie cells on a row, on the site grid and in the row's orientation"
          f" ({len(layout['rows'])} rows of {' '.join(f'{site} {sites[site][0]:g} x {sites[site][1]:g} um' for site in used if site in sites)})"
          + (f", {len(faults)} faults: {faults[0]}" if faults else ""), faults)

    boxes = {name: cell_box(components[name], views[master_of[name]], scale) for name in placed_spares}
    macros = {name: component for name, component in components.items()
              if views[component["master"]]["class"].startswith("BLOCK") and component["status"] != "UNPLACED"}
    halos, keep_outs, sides = {}, {}, []
    try:
        for name, component in sorted(macros.items()):
            box = cell_box(component, views[component["master"]], scale)
            halos[name] = grown(box, halo_x, halo_y, halo_x, halo_y)
            side, votes = pin_side(component, views[component["master"]], box)
            margins = {edge: pin_clearance if edge == side else clearance for edge in ("west", "south", "east", "north")}
            keep_outs[name] = grown(box, margins["west"], margins["south"], margins["east"], margins["north"])
            sides.append(f"{name} {component['orient']}: pins on the {side} side "
                         f"({' '.join(f'{edge} {count}' for edge, count in votes.items() if count)}), keep-out "
                         + " ".join(f"{value:.3f}" for value in keep_outs[name]))
    except CheckError as error:
        check("inputs", False, str(error))
        finish()
    for item, areas, rule in (("halo", halos, f"macro boxes grown by {halo_x:g} x {halo_y:g} um"),
                              ("keep_out", keep_outs, f"macro boxes grown by {clearance:g} um, {pin_clearance:g} um on the pin side")):
        faults, depths = [], {}
        for name in sorted(boxes):
            for macro, area in areas.items():
                if overlaps(boxes[name], area):
                    depth = min(boxes[name][2] - area[0], area[2] - boxes[name][0], boxes[name][3] - area[1], area[3] - boxes[name][1])
                    faults.append(f"{name}: {depth:.3f} um into the area of {macro}")
                    depths[name] = max(depth, depths.get(name, 0.0))
        deepest = max(depths, key=depths.get) if depths else None
        check(item, not faults, f"{len(boxes)} spare and tie cells against {len(areas)} {rule}: "
              + (f"{len(depths)} cells of {len({SPARE_NAME.match(name).group(1) for name in depths})} clusters inside, "
                 f"deepest {deepest} by {depths[deepest]:.3f} um" if depths else "none inside"),
              faults + (sides if item == "keep_out" else []))

    # spread and reach
    spreads = {}
    extremes = {}
    for cluster, members in clusters.items():
        points = [centre(boxes[name]) for name in members.values() if name in boxes]
        if not points:
            continue
        spreads[cluster] = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in points for b in points)
        complete = {expected[role][0] for role in members if role in expected} == {kind for kind, _, _ in mix}
        if complete and len(points) == len(members):
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            extremes[cluster] = (max(sums), min(sums), max(differences), min(differences))
    if spreads:
        ordered = sorted(spreads.values())
        widest = max(spreads, key=spreads.get)
        notes.append(f"spread: largest cell-to-cell Manhattan distance in a cluster, median {percentile(ordered, 0.5):.3f} um, "
                     f"worst {spreads[widest]:.3f} um ({widest}), reported but not judged")
        notes.append("cluster     plan x    plan y  centre x  centre y  spread um")
        for cluster in sorted(spreads):
            points = [centre(boxes[name]) for name in clusters[cluster].values() if name in boxes]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            planned = plan.get(cluster, {"x": float("nan"), "y": float("nan")})
            notes.append(f"{cluster} {planned['x']:9.3f} {planned['y']:9.3f} {x:9.3f} {y:9.3f} {spreads[cluster]:10.3f}")
        notes.append("")

    reach = {}
    for name in others:
        component = components[name]
        if component["status"] not in ("PLACED", "FIXED"):
            continue
        x, y = centre(cell_box(component, views[component["master"]], scale))
        best = None
        for cluster, (high_sum, low_sum, high_difference, low_difference) in extremes.items():
            distance = max(high_sum - (x + y), (x + y) - low_sum, high_difference - (x - y), (x - y) - low_difference)
            if best is None or distance < best[0]:
                best = (distance, cluster)
        if best:
            reach[name] = best
    unplaced_registers = len(others) - sum(1 for name in others if components[name]["status"] in ("PLACED", "FIXED"))
    if not reach:
        check("reach", False, f"no complete cluster or no placed register ({len(others)} registers, {len(extremes)} complete clusters)")
    else:
        worst = max(reach, key=lambda name: reach[name][0])
        distances = [distance for distance, _ in reach.values()]
        over = sorted((name for name in reach if reach[name][0] > REACH_MAX), key=lambda name: -reach[name][0])
        check("reach", reach[worst][0] <= REACH_MAX and not unplaced_registers,
              f"worst register {worst} is {reach[worst][0]:.3f} um from {reach[worst][1]}, limit {REACH_MAX:g} um "
              f"({len(reach)} registers, {len(extremes)} complete clusters"
              + (f", {len(over)} over the limit" if over else "")
              + (f", {unplaced_registers} registers not placed" if unplaced_registers else "") + ")",
              [f"percentiles: 50% {percentile(distances, 0.5):.3f}, 90% {percentile(distances, 0.9):.3f}, "
               f"99% {percentile(distances, 0.99):.3f}, max {max(distances):.3f} um"]
              + [f"{name}: {reach[name][0]:.3f} um from {reach[name][1]}" for name in over])
        notes.append("reach of the registers, Manhattan distance to the farthest cell of the nearest complete cluster")
        top = int(max(distances) // 5 + 1) * 5
        for low in range(0, top, 5):
            count = sum(1 for distance in distances if low <= distance < low + 5)
            notes.append(f"{low:3d} to {low + 5:3d} um {count:6d}  {'#' * round(60 * count / len(distances))}")
        notes.append("")

    finish()


if __name__ == "__main__":
    main()
