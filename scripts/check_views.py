#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("lef", "liberty", "sdc", "netlist", "gds")
BUDGET_CORNERS = ("slow", "fast")

# the view SPEF is the router's extraction, while the sign-off extracts the layout again and times it in
# its own timer, so the two worst slacks of a mode are allowed to differ by this much
WNS_TOLERANCE = 20.0
# the timing model holds no common path pessimism removal and interpolates over a coarse load grid, so it
# may read a port this much worse than the netlist does, but never better beyond rounding
PORT_PESSIMISM = 20.0
PORT_OPTIMISM = 2.0


class Failure(Exception):
    pass


def settings(path, flow_home):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            found[match.group(1)] = match.group(2).strip().replace("$(FLOW_HOME)", flow_home)
    return found


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse_liberty(text, path):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: Liberty ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            if name == ";":
                continue
            mark = take()
            if mark == ":":
                group.attrs[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                args = []
                while (token := take()) != ")":
                    if token != ",":
                        args.append(token.strip('"'))
                following = tokens[position] if position < len(tokens) else ";"
                if following == "{":
                    take()
                    group.groups.append(body(Group(name, args)))
                else:
                    if following == ";":
                        take()
                    group.complex[name] = args
            else:
                raise Failure(f"{path}: unexpected '{mark}' after '{name}' in {group.kind}({','.join(group.args)})")

    root = Group("root", [])
    while position < len(tokens):
        name = take()
        if take() != "(":
            raise Failure(f"{path}: no library group at the top")
        args = []
        while (token := take()) != ")":
            if token != ",":
                args.append(token.strip('"'))
        if take() != "{":
            raise Failure(f"{path}: library group without a body")
        root.groups.append(body(Group(name, args)))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def axis(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (x - x0) / (x1 - x0) * (values[segment + 1] - values[segment])


def lookup(library, table, **inputs):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    name = table.args[0] if table.args else "scalar"
    values = axis(table.complex["values"]) if len(table.complex["values"]) <= 1 else None
    rows = [axis([row]) for row in table.complex["values"]]
    if name == "scalar":
        return rows[0][0]
    template = templates.get(name)
    if template is None:
        raise Failure(f"Liberty table template {name} is not defined")
    variables, indexes = [], []
    for number in (1, 2):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            break
        key = f"index_{number}"
        index = axis(table.complex.get(key) or template.complex.get(key))
        if variable not in inputs:
            raise Failure(f"no value given for the table variable {variable}")
        variables.append(inputs[variable])
        indexes.append(index)
    if len(indexes) == 1:
        flat = values if values is not None else [row[0] for row in rows]
        return interpolate(indexes[0], flat, variables[0])
    column = [interpolate(indexes[1], row, variables[1]) for row in rows]
    return interpolate(indexes[0], column, variables[0])


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def capacitance(pin):
    return max(float(pin.attrs.get(key, 0)) for key in ("capacitance", "rise_capacitance", "fall_capacitance"))


def driver_delay(library, cell_name, load):
    cells = library.find("cell", cell_name)
    if not cells:
        return None
    arcs = [timing for pin in liberty_pins(cells[0]).values() if pin.attrs.get("direction") == "output" for timing in pin.find("timing")]
    if not arcs:
        raise Failure(f"{cell_name} has no delay arc")
    timing = arcs[0]

    def table(kind):
        return lookup(library, timing.find(kind)[0], input_net_transition=0.0, total_output_net_capacitance=load)

    rise, fall = table("cell_rise"), table("cell_fall")
    return {"late": max(rise, fall), "early": min(rise, fall), "rise": rise, "slew": max(table("rise_transition"), table("fall_transition"))}


# lef and def

def read_lef(path):
    text = read_text(path)
    macros = {}
    macro = pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": {}, "size": None, "class": None}
            macros[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "DIRECTION" and isinstance(pin, dict):
            pin["direction"] = words[1]
        elif words[0] == "USE" and isinstance(pin, dict):
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if pin == "OBS":
                macro["obs"].setdefault(layer, []).append(box)
            elif isinstance(pin, dict):
                pin["shapes"].add((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == macro["name"]:
                macro = None
            elif isinstance(pin, dict) or words[1] == "OBS":
                pin = None
    return macros


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def turn(box, origin, orient):
    x0, y0, x1, y1 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
               "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in corners:
        raise Failure(f"pin orientation {orient}")
    points = [corners[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if scale != 1000:
        raise Failure(f"{path}: {scale} database units a micron, 1000 expected")
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    pins = {}
    for item in def_section(text, "PINS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", item)
        if not name:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if item.count("+ PORT") > 1:
            raise Failure(f"{path}: pin {name.group(1)} has several ports")
        if not place:
            raise Failure(f"{path}: pin {name.group(1)} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": {(layer, turn(tuple(int(value) for value in box), origin, place.group(3))) for layer, *box in shapes},
        }
    components = [(name.replace("\\", ""), master)
                  for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", def_section(text, "COMPONENTS", path), re.M)]
    masters = {}
    for _, master in components:
        masters[master] = masters.get(master, 0) + 1
    nets = def_section(text, "NETS", path)
    net_names = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)", nets, re.M)}
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets))
    special = def_section(text, "SPECIALNETS", path)
    routed |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special))
    reach = list(die)
    for width, points in re.findall(r"(?:ROUTED|NEW) M\d+ (\d+) \+ SHAPE \w+ ((?:\( \S+ \S+ \) ?)+)", special):
        half = int(width) // 2
        coordinates = re.findall(r"\( (\S+) (\S+) \)", points)
        xs = [int(x) for x, _ in coordinates if x != "*"]
        ys = [int(y) for _, y in coordinates if y != "*"]
        if len(set(xs)) == 1:
            xs = [xs[0] - half, xs[0] + half]
        if len(set(ys)) == 1:
            ys = [ys[0] - half, ys[0] + half]
        reach = [min(reach[0], *xs), min(reach[1], *ys), max(reach[2], *xs), max(reach[3], *ys)]
    return {"design": design, "die": die, "pins": pins, "components": components, "masters": masters, "nets": net_names, "layers": routed,
            "supply_reach": tuple(reach)}


# sdc views

def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    sdc = {"period": {}, "uncertainty": {}, "derate": {}, "input": {}, "output": {}, "load": {}, "held": set(), "no_hold": set()}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        ports = [name for group in ports for name in group.split()]
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        if words[0] == "create_clock":
            sdc["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            sdc["uncertainty"][(words[-1], words[1].lstrip("-"))] = float(words[2])
        elif words[0] == "set_timing_derate" and len(words) == 3:
            sdc["derate"][words[1].lstrip("-")] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "input" if words[0] == "set_input_delay" else "output"
            bounds = [bound for bound in ("min", "max") if f"-{bound}" in words] or ["min", "max"]
            for port in ports:
                for bound in bounds:
                    sdc[side].setdefault(port, {})[bound] = (float(words[1]), clock.group(1) if clock else None)
        elif words[0] == "set_load":
            for port in ports:
                sdc["load"][port] = float(re.search(r"set_load (?:-pin_load )?(\S+)", line).group(1))
        elif words[0] == "set_case_analysis":
            sdc["held"].update(ports)
        elif words[0] == "set_false_path" and "-hold" in words and "-to" not in words:
            sdc["no_hold"].update(ports)
    if not sdc["period"]:
        raise Failure(f"{path}: no clock")
    return sdc


# verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[^\s\w]")


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = {}
    for statement in text.split(";"):
        tokens = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(statement)]
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = {"name": tokens[1], "ports": {}, "wires": set(), "instances": {}, "assigns": set()}
            modules[tokens[1]] = module
        elif tokens[0] in ("input", "output", "inout", "wire"):
            span = ""
            names = tokens[1:]
            if names[0] == "[":
                close = names.index("]")
                span = "".join(names[:close + 1])
                names = names[close + 1:]
            for name in [name for name in names if name != ","]:
                if tokens[0] == "wire":
                    module["wires"].add(name + span)
                else:
                    module["ports"][name] = tokens[0] + span
        elif tokens[0] == "assign":
            module["assigns"].add(" ".join(tokens[1:]))
        else:
            cell, name = tokens[0], tokens[1]
            connections = set()
            body = tokens[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth, start = 0, index + 2
                    for stop in range(start, len(body)):
                        depth += {"(": 1, ")": -1}.get(body[stop], 0)
                        if depth == 0:
                            break
                    connections.add((pin, "".join(body[start + 1:stop])))
                    index = stop + 1
                else:
                    index += 1
            module["instances"][name] = (cell, frozenset(connections))
    return modules


# abstract against the layout

def check_lef(context):
    check, layout = context["check"], context["layout"]
    macros = read_lef(context["args"].lef)
    macro = macros.get(layout["design"])
    check("lef:macro", len(macros) == 1 and macro is not None and macro["class"] == "BLOCK",
          f"macros {', '.join(macros)}, class {macro['class'] if macro else '-'}")
    if macro is None:
        return
    die = layout["die"]
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    check("lef:size", macro["size"] == (width, height) and die[:2] == (0, 0),
          f"SIZE {macro['size'][0]} x {macro['size'][1]} um, DEF die {width} x {height} um from {die[0] / 1000}, {die[1] / 1000}")

    names, expected = set(macro["pins"]), set(layout["pins"])
    check("lef:pin_names", names == expected,
          f"{len(names)} pins, {len(expected)} in the DEF" + (f"; only in the LEF {sorted(names - expected)[:4]}, only in the DEF {sorted(expected - names)[:4]}" if names != expected else ""))
    wrong = [name for name in names & expected
             if (macro["pins"][name]["direction"], macro["pins"][name]["use"]) != (layout["pins"][name]["direction"], layout["pins"][name]["use"])]
    check("lef:pin_direction", not wrong, f"{len(wrong)} pins differ in direction or use, such as {wrong[:3]}" if wrong else "direction and use of every pin as in the DEF")
    moved = [name for name in names & expected if macro["pins"][name]["shapes"] != layout["pins"][name]["shapes"]]
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    layers = sorted({layer for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]})
    detail = (f"{len(moved)} pins with other shapes than the DEF, such as {moved[:3]}" if moved
              else f"{shapes} pin shapes at the DEF's layers and positions, signal pins on {', '.join(layers)}")
    check("lef:pin_shapes", not moved, detail)

    blocked = set(macro["obs"])
    missing = sorted(layout["layers"] - blocked)
    check("lef:obstruction_layers", not missing,
          f"obstructions on {', '.join(sorted(blocked, key=layer_order))}" + (f"; DEF wiring on {', '.join(missing)} is not blocked" if missing else ""))
    boxes = [box for layer_boxes in macro["obs"].values() for box in layer_boxes]
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    reach = layout["supply_reach"]
    check("lef:obstruction_extent", extent[0] >= min(die[0], reach[0]) and extent[1] >= min(die[1], reach[1])
          and extent[2] <= max(die[2], reach[2]) and extent[3] <= max(die[3], reach[3]),
          f"obstructions span {box_text(extent)} um, the DEF die {box_text(die)} um and its supply wiring {box_text(reach)} um")


def layer_order(name):
    match = re.match(r"M(\d+)$", name)
    return (0, int(match.group(1))) if match else (1, name)


def box_text(box):
    return "(" + ", ".join(f"{value / 1000:g}" for value in box) + ")"


# timing views against the interface document, the clock report and the netlist

def interface_budgets(path):
    text = read_text(path)
    match = re.search(r"^Electrical budgets\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]{3,}\n|\Z)", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no section Electrical budgets")
    section = match.group(1)
    driver = re.search(r"driven by an? ``(\S+)``", section)
    load = re.search(r"drives\s+([\d.]+)\s*fF", section)
    if not driver or not load:
        raise Failure(f"{path}: the driver and the load are not stated in Electrical budgets")
    rows = []
    for row in re.split(r"^\s*\* - ", section, flags=re.M)[1:]:
        rows.append([cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)])
    header, body = rows[0], rows[1:]
    if [cell.lower() for cell in header] != ["ports", "input delay (max)", "output delay (max)", "hold (min)"]:
        raise Failure(f"{path}: the budget table has the columns {header}")

    def picoseconds(cell):
        value = re.match(r"([\d.]+)\s*(ps|ns)?", cell)
        if not value:
            raise Failure(f"{path}: no time in '{cell}'")
        return float(value.group(1)) * (1000 if value.group(2) == "ns" else 1)

    budgets = []
    for cells in body:
        pattern = re.search(r"``([^`]+)``", cells[0])
        if not pattern or len(cells) != 4:
            raise Failure(f"{path}: budget row {cells} not understood")
        mode = "shift" if "shift mode" in cells[0] else "func"
        budgets.append({"pattern": pattern.group(1), "mode": mode, "input": picoseconds(cells[1]),
                        "output": picoseconds(cells[2]), "hold": picoseconds(cells[3])})
    return budgets, driver.group(1), float(load.group(1))


def read_timing(path):
    found = {"wns": {}, "ports": {}, "clocks": {}, "annotation": None}
    for line in read_text(path).splitlines():
        words = line.split()
        number = lambda word: None if word == "none" else float(word)
        if words[:1] == ["wns"] and len(words) == 6:
            found["wns"][words[1]] = {"slack": number(words[2]), "start": words[3], "end": words[4], "sram": words[5] == "1"}
        elif words[:1] == ["port"] and len(words) == 6:
            found["ports"][words[1]] = {"direction": words[2], "setup": number(words[3]), "hold": number(words[4]), "sram": words[5] == "1"}
        elif words[:1] == ["annotation"] and len(words) == 3:
            found["annotation"] = (int(words[1]), int(words[2]))
        elif words[:1] == ["clock"] and len(words) == 5:
            found["clocks"][words[1]] = {"registers": int(words[2]), "early": float(words[3]), "late": float(words[4])}
        elif words:
            raise Failure(f"{path}: line not understood: {line}")
    if set(found["wns"]) != {"setup", "hold"} or not found["ports"] or not found["clocks"] or found["annotation"] is None:
        raise Failure(f"{path}: worst slacks, ports, clocks or annotation missing")
    return found


def kit_driver(context, corner, cell_name, load):
    args = context["args"]
    tech = settings(args.tech, args.flow_home)
    key = {"slow": "TECH_LIBS_SLOW", "fast": "TECH_LIBS_FAST", "typical": "TECH_LIBS_TYPICAL"}[corner]
    cache = context.setdefault("kit", {})
    for path in tech[key].split():
        if path not in cache:
            text = read_text(path)
            cache[path] = parse_liberty(text, path) if cell_name in text else None
        if cache[path] is not None:
            delay = driver_delay(cache[path], cell_name, load)
            if delay:
                return delay
    raise Failure(f"{cell_name} is in none of {key}")


def port_clock(pin):
    related = {timing.attrs.get("related_pin") for timing in pin.find("timing")
               if timing.attrs.get("timing_type") in ("setup_rising", "hold_rising", "rising_edge")}
    return related.pop() if len(related) == 1 else None


def port_slacks(library, pins, sdc, budget_of, period_of, arrivals, driver=None, load=0.0):
    # times count from the block's clock pin. The neighbour's register is clocked at the mean arrival of the
    # block's registers, late for a launch and early for a capture, as the view's derates make it. The driver
    # is taken into the pin's own load, at its latest for setup and its earliest for hold, the least delay
    # that the interface document's driver adds.
    late, early = sdc["derate"].get("late", 1.0), sdc["derate"].get("early", 1.0)
    slacks = {}
    for name, pin in pins.items():
        direction = pin.attrs.get("direction")
        clock = port_clock(pin)
        budget = budget_of(name)
        if clock is None or budget is None or clock not in arrivals:
            continue
        mean = arrivals[clock]
        period = period_of(budget, clock)
        uncertainty_setup = sdc["uncertainty"].get((clock, "setup"), 0.0)
        uncertainty_hold = sdc["uncertainty"].get((clock, "hold"), 0.0)
        timings = [timing for timing in pin.find("timing") if timing.attrs.get("related_pin") == clock]
        if direction == "input":
            drive = driver(capacitance(pin)) if driver else {"late": 0.0, "early": 0.0, "slew": 0.0}

            def constraint(kind, slew):
                found = [timing for timing in timings if timing.attrs.get("timing_type") == kind]
                if not found:
                    return None
                return max(lookup(library, found[0].find(table)[0], related_pin_transition=0.0,
                                  constrained_pin_transition=slew) for table in ("rise_constraint", "fall_constraint"))

            setup, hold = constraint("setup_rising", drive["slew"]), constraint("hold_rising", drive["slew"])
            slack_setup = None if setup is None else (
                period - uncertainty_setup - setup - (mean["late"] + budget["max"] + late * drive["late"]))
            slack_hold = None if hold is None else (
                mean["early"] + budget["min"] + early * drive["early"] - hold - uncertainty_hold)
        else:
            edges = [timing for timing in timings if timing.attrs.get("timing_type") == "rising_edge"]
            latest = [timing for timing in edges if "sdf_cond" not in timing.attrs]
            earliest = [timing for timing in edges if "sdf_cond" in timing.attrs] or latest
            if not latest:
                continue
            total = capacitance(pin) + load

            def delay(timing, pick):
                return pick(lookup(library, timing.find(table)[0], input_net_transition=0.0,
                                   total_output_net_capacitance=total) for table in ("cell_rise", "cell_fall"))

            slack_setup = period + mean["early"] - budget["max"] - uncertainty_setup - late * delay(latest[0], max)
            slack_hold = early * delay(earliest[0], min) - (mean["late"] + budget["min"] + uncertainty_hold)
        slacks[name] = {"setup": slack_setup, "hold": slack_hold}
    return slacks


def check_liberty(context):
    args, check, skip, layout = context["args"], context["check"], context["skip"], context["layout"]
    budgets, driver_cell, load = interface_budgets(args.interface)
    allowed = set()
    for item in tomllib.loads(read_text(args.signoff_config)).get("allow", []):
        if item.get("what") == "unread_input":
            allowed.update(item.get("names", []))
    for mode in ("func", "shift", "model"):
        if mode not in context["sdc_files"]:
            raise Failure(f"no SDC given for {mode}")
    sdc = {mode: read_sdc(path) for mode, path in context["sdc_files"].items()}
    clocks = set(sdc["func"]["period"])
    resets = sdc["func"]["no_hold"]
    sessions = {key: read_timing(path) for key, path in context["timing_files"].items()}
    on_sram = {name for session in sessions.values() for name, port in session["ports"].items() if port["sram"]}
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}

    def budget_for(name, mode):
        if name in clocks or name in resets:
            return None
        for budget in budgets:
            if budget["mode"] == mode and fnmatch.fnmatchcase(name, budget["pattern"]):
                return budget
        return None

    # the views' own constraints carry the document's budgets
    differ = []
    for mode in ("func", "shift"):
        for name in signal_pins:
            budget = budget_for(name, mode)
            if budget is None:
                continue
            side = "input" if signal_pins[name]["direction"] == "INPUT" else "output"
            given = sdc[mode][side].get(name)
            if given is None:
                if name not in sdc[mode]["held"] and name not in allowed:
                    differ.append(f"{name} ({mode}) has no {side} delay")
                continue
            wanted = {"max": budget[side], "min": budget["hold"]}
            for bound in ("max", "min"):
                if bound not in given or abs(given[bound][0] - wanted[bound]) > 1e-3:
                    differ.append(f"{name} ({mode}) {bound} {given.get(bound, ('none',))[0]} against {wanted[bound]}")
    check("liberty:budgets_in_sdc", not differ,
          f"{len(differ)} port delays differ from the interface document, such as {differ[:3]}" if differ
          else f"the func and shift views hold the document's {len(budgets)} budget rows at every port they name")

    for corner in ("slow", "typical", "fast"):
        path = context["liberty_files"].get(corner)
        if path is None:
            raise Failure(f"no Liberty view of the {corner} corner given")
        library = parse_liberty(read_text(path), path)
        cells = library.find("cell")
        if [cell.args[0] for cell in cells] != [layout["design"]]:
            check(f"liberty:{corner}:cell", False, f"cells {[cell.args[0] for cell in cells]}")
            continue
        pins = liberty_pins(cells[0])
        directions = {name: pin.attrs.get("direction", "").upper() for name, pin in pins.items()}
        wrong = sorted(name for name in signal_pins if directions.get(name) != signal_pins[name]["direction"])
        extra = sorted(set(pins) - set(signal_pins))
        check(f"liberty:{corner}:pins", not wrong and not extra,
              f"{len(pins)} pins at {library.attrs.get('nom_voltage')} V and {library.attrs.get('nom_temperature')} C"
              + (f"; differ from the DEF: {wrong[:4]} {extra[:4]}" if wrong or extra else ", names and directions as in the DEF"))

        # every port that the model's constraints time has its arcs
        missing = []
        for name, pin in pins.items():
            kinds = {timing.attrs.get("timing_type") for timing in pin.find("timing")}
            if name in clocks:
                needed = {"max_clock_tree_path", "min_clock_tree_path"}
            elif name in sdc["model"]["held"] or name in allowed:
                needed = set()
            elif directions[name] == "INPUT":
                needed = {"setup_rising"} if name in sdc["model"]["no_hold"] else {"setup_rising", "hold_rising"}
            else:
                needed = {"rising_edge"}
            if not needed <= kinds:
                missing.append(f"{name} without {', '.join(sorted(needed - kinds))}")
        untimed = sorted(name for name in pins if name in sdc["model"]["held"] or name in allowed)
        check(f"liberty:{corner}:arcs", not missing,
              "; ".join(missing[:4]) if missing else f"every timed port has its arcs; without arcs by intent: {', '.join(untimed)}")

        if corner not in BUDGET_CORNERS:
            skip(f"liberty:{corner}:budgets", "budgets are judged at the slow and fast corners, where sign-off times the ports; the typical view is checked for its pins and arcs")
            continue
        session = sessions.get(f"model_{corner}")
        if session is None:
            check(f"liberty:{corner}:budgets", False, f"no timing session of the model's constraints at the {corner} corner")
            continue
        arrivals = session["clocks"]

        # budgets of the interface document, each port against its own row, with the document's driver and load
        def doc_budget(name):
            budget = budget_for(name, "func") or budget_for(name, "shift")
            if budget is None:
                return None
            return {"max": budget["input"] if directions[name] == "INPUT" else budget["output"], "min": budget["hold"],
                    "mode": budget["mode"], "pattern": budget["pattern"]}

        def driver(pin_load, corner=corner):
            return kit_driver(context, corner, driver_cell, pin_load)

        judged = port_slacks(library, pins, sdc["func"], doc_budget, lambda budget, clock: sdc[budget["mode"]]["period"][clock],
                             arrivals, driver, load)
        for budget in budgets:
            names = sorted(name for name in judged if doc_budget(name)["pattern"] == budget["pattern"])
            if not names:
                check(f"liberty:{corner}:budget:{budget['pattern']}", False, "no port of the row has arcs")
                continue
            parts, passed = [], True
            for kind in ("setup", "hold"):
                values = [(judged[name][kind], name) for name in names if judged[name][kind] is not None]
                if not values:
                    continue
                worst, where = min(values)
                passed &= worst >= 0
                mark = " (estimate: an SRAM is on its path)" if where in on_sram else ""
                parts.append(f"{kind} {worst:+.1f} ps at {where}{mark}")
            period_text = f" at the {budget['mode']} period" if budget["mode"] != "func" else ""
            check(f"liberty:{corner}:budget:{budget['pattern']}", passed, f"{len(names)} ports{period_text}: " + ", ".join(parts))
        others = sorted(name for name in pins if name in resets)
        if others:
            skip(f"liberty:{corner}:budget:resets", f"{', '.join(others)} are asynchronous and bounded by a maximum delay from the pin, not by a budget of the interface document")
        unlisted = sorted(name for name in pins if name not in judged and name not in clocks and name not in resets
                          and name not in sdc["func"]["held"] and name not in allowed)
        check(f"liberty:{corner}:budget:unlisted", not unlisted,
              f"{len(unlisted)} ports with no row in the budgets or no arcs, such as {unlisted[:4]}" if unlisted
              else "every other port is judged against a row of the budgets")

        # the same arithmetic with the model's own constraints, ideal transitions and no driver, against the
        # netlist timed with those constraints
        def model_budget(name):
            if name in resets:
                return None
            given = sdc["model"]["input" if directions[name] == "INPUT" else "output"].get(name)
            if not given or "max" not in given or "min" not in given:
                return None
            return {"max": given["max"][0], "min": given["min"][0]}

        gaps = []
        for name, slack in port_slacks(library, pins, sdc["model"], model_budget, lambda budget, clock: sdc["model"]["period"][clock],
                                       arrivals, None, max(sdc["model"]["load"].values(), default=0.0)).items():
            timed = session["ports"].get(name)
            for kind in ("setup", "hold"):
                if slack[kind] is None:
                    continue
                reference = None if timed is None else timed[kind]
                gaps.append((float("-inf") if reference is None else slack[kind] - reference, name, kind, slack[kind], reference))
        worst, best = (min(gaps), max(gaps)) if gaps else (None, None)
        check(f"liberty:{corner}:netlist", bool(gaps) and worst[0] >= -PORT_PESSIMISM and best[0] <= PORT_OPTIMISM,
              f"{len(gaps)} port slacks from the Liberty against the netlist and SPEF timed in the router with the same constraints: "
              f"from {worst[0]:+.1f} ps ({worst[2]} at {worst[1]}) to {best[0]:+.1f} ps ({best[2]} at {best[1]}), "
              f"allowed {-PORT_PESSIMISM:+g} to {PORT_OPTIMISM:+g} ps" if gaps else "no port slack to compare")

        check_insertion(context, corner, library, pins, sdc["model"], driver_cell)


def check_insertion(context, corner, library, pins, sdc, driver_cell):
    check = context["check"]
    rows = [line.split("\t") for line in read_text(context["args"].clock_report).splitlines()]
    header, rows = rows[0], rows[1:]
    if header[:5] != ["clock", "period", "register", "early", "late"]:
        raise Failure(f"{context['args'].clock_report}: columns {header}")
    macros = context.get("macro_instances", set())
    # the report's late column is the slow corner and its early column the fast corner, derated and counted
    # from the input of the driving cell that the constraints put on the clock pin
    if corner == "slow":
        kind, column, derate, pick = "max_clock_tree_path", 4, sdc["derate"].get("late", 1.0), max
    else:
        kind, column, derate, pick = "min_clock_tree_path", 3, sdc["derate"].get("early", 1.0), min
    for clock in sorted(sdc["period"]):
        arrivals = [(float(row[column]), row[2]) for row in rows if row[0] == clock]
        timing = [timing for timing in pins[clock].find("timing") if timing.attrs.get("timing_type") == kind]
        if not arrivals or not timing:
            check(f"liberty:{corner}:insertion:{clock}", False, f"no {kind} in the Liberty or no {clock} in the clock report")
            continue
        drive = kit_driver(context, corner, driver_cell, capacitance(pins[clock]))
        table = timing[0].find("cell_rise")[0]
        low = derate * lookup(library, table, input_net_transition=0.0)
        high = derate * (drive["late"] + lookup(library, table, input_net_transition=drive["slew"]))
        reported, register = pick(arrivals)
        mark = " (estimate: the sink is an SRAM clock pin, loaded as its typical-only model says)" if register in macros else ""
        check(f"liberty:{corner}:insertion:{clock}", low <= reported <= high,
              f"the clock report {reported:.1f} ps at {register}{mark}; {kind} with the {derate:g} derate {low:.1f} ps from the pin, "
              f"{high:.1f} ps with the {driver_cell} at its whole load")


def check_sdc(context):
    check = context["check"]
    signoff = json.loads(read_text(context["args"].signoff_report))["figures"]
    for mode in ("func", "shift"):
        key = f"{mode}_slow"
        if key not in context["timing_files"]:
            check(f"sdc:{mode}", False, f"no timing session of {mode} at the slow corner")
            continue
        session = read_timing(context["timing_files"][key])
        if mode == "func":
            total, loaded = session["annotation"]
            check("sdc:spef", loaded == 0, f"{total} drivers without parasitics in the SPEF view, {loaded} of them with a load")
        for kind in ("setup", "hold"):
            reference = signoff.get(f"{kind}_slack_{mode}_SS_ns")
            found = session["wns"][kind]
            if reference is None or found["slack"] is None:
                check(f"sdc:{mode}:{kind}", False, f"no {kind} slack of {mode} in {'the sign-off report' if reference is None else 'the session'}")
                continue
            reference *= 1000
            mark = " (estimate: the path starts or ends at an SRAM)" if found["sram"] else ""
            check(f"sdc:{mode}:{kind}", abs(found["slack"] - reference) <= WNS_TOLERANCE,
                  f"WNS {found['slack']:+.1f} ps from {found['start']} to {found['end']}{mark}, sign-off {reference:+.1f} ps, "
                  f"apart by {found['slack'] - reference:+.1f} ps (at most {WNS_TOLERANCE:g})")


def check_netlist(context):
    args, check, layout = context["args"], context["check"], context["layout"]
    config = tomllib.loads(read_text(args.signoff_config))
    inputs = json.loads(read_text(args.signoff_report)).get("inputs", {})
    variables = config.get("vars", {})
    for kind, path in (("def", args.def_file), ("gds", args.gds)):
        name = config.get("files", {}).get(kind)
        for key, value in variables.items():
            name = name.replace(f"${key}", value) if name else name
        recorded = inputs.get(name)
        actual = sha256(path)
        check(f"netlist:signed_{kind}", recorded == actual,
              f"{path} is the {name} that the sign-off report read" if recorded == actual
              else f"{path} has sha256 {actual[:12]}, the sign-off report read {name} as {recorded[:12] if recorded else 'nothing'}")

    view = read_verilog(args.netlist).get(layout["design"])
    signed = read_verilog(args.signoff_netlist).get(layout["design"])
    if view is None or signed is None:
        check("netlist:signoff", False, f"no module {layout['design']} in {'the view' if view is None else 'the sign-off netlist'}")
        return
    differences = []
    for part in ("ports", "wires", "assigns"):
        if view[part] != signed[part]:
            differences.append(part)
    changed = [name for name in set(view["instances"]) | set(signed["instances"]) if view["instances"].get(name) != signed["instances"].get(name)]
    if changed:
        differences.append(f"{len(changed)} instances, such as {sorted(changed)[:3]}")
    check("netlist:signoff", not differences,
          f"differs from the sign-off run's netlist in {'; '.join(differences)}" if differences else
          f"equal to the sign-off run's netlist after ordering: {len(view['ports'])} ports, {len(view['wires'])} wires, {len(view['instances'])} instances")

    cells = {}
    for cell, _ in view["instances"].values():
        cells[cell] = cells.get(cell, 0) + 1
    physical = {master: count for master, count in layout["masters"].items() if master not in cells}
    differ = [master for master, count in cells.items() if layout["masters"].get(master) != count]
    check("netlist:def_cells", not differ,
          f"{len(differ)} cell types counted otherwise than in the DEF, such as {differ[:3]}" if differ else
          f"{len(view['instances'])} instances in {len(cells)} cell types as in the DEF, which adds {sum(physical.values())} "
          f"cells without logic ({', '.join(sorted(physical, key=lambda name: -physical[name])[:4])})")
    nets = set()
    for name, kind in view["ports"].items():
        span = re.search(r"\[(\d+):(\d+)\]", kind)
        if span:
            low, high = sorted((int(span.group(1)), int(span.group(2))))
            nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            nets.add(name)
    for _, connections in view["instances"].values():
        for _, net in connections:
            nets.update(part for part in net.strip("{}").split(",") if part and "'" not in part)
    missing, extra = sorted(layout["nets"] - nets), sorted(nets - layout["nets"])
    check("netlist:def_nets", not missing and not extra,
          f"{len(nets)} nets, {len(layout['nets'])} in the DEF" + (f"; only in the DEF {missing[:3]}, only in the netlist {extra[:3]}" if missing or extra else ", the same names"))


def check_gds(context):
    import klayout.db as db

    args, check, layout = context["args"], context["check"], context["layout"]
    layers = gds_layers(args.flow_home)
    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    check("gds:top", tops == [layout["design"]], f"top cells {', '.join(tops)}")
    if tops != [layout["design"]]:
        return
    top = gds.top_cell()
    scale = round(1 / gds.dbu / 1000)

    # outline, and the layers whose shapes cross it
    box = top.bbox()
    extent = tuple(round(value / scale) for value in (box.left, box.bottom, box.right, box.top))
    die, reach = layout["die"], layout["supply_reach"]
    beyond = {}
    for name, (number, datatype) in layers.items():
        if "." in name:
            continue
        index = gds.find_layer(number, datatype)
        if index is None or top.bbox(index).empty():
            continue
        shapes = top.bbox(index)
        over = max(die[0] - shapes.left / scale, die[1] - shapes.bottom / scale, shapes.right / scale - die[2], shapes.top / scale - die[3])
        if over > 0:
            beyond[name] = over
    crossing = ", ".join(f"{name} {over:g} nm" for name, over in sorted(beyond.items(), key=lambda item: layer_order(item[0])))
    check("gds:outline", extent == die,
          f"top cell spans {box_text(extent)} um, the DEF die {box_text(die)} um"
          + (f"; shapes reach past the outline on {crossing}, and the DEF's supply wiring spans {box_text(reach)} um" if beyond else ""))

    # the SRAMs stand where the DEF places them, as the cells that the chip fills with their layout
    macros = context.get("macro_masters", set())
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] = placed.get(name, 0) + 1
    expected = {name: count for name, count in layout["masters"].items() if name in macros}
    empty = sorted(name for name in placed if gds.cell(name).bbox().empty())
    check("gds:macros", placed == expected,
          ", ".join(f"{name} {placed.get(name, 0)} of {count}" for name, count in sorted(expected.items()))
          + (f"; {', '.join(empty)} hold no shapes, as the kit gives no layout for them" if empty else ""))

    # a label of each port's name stands on a pin shape of its layer, inside the port's shape in the DEF
    pin_regions, labels = {}, {}
    for name, (number, datatype) in layers.items():
        index = gds.find_layer(number, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            pin_regions[name[:-4]] = db.Region(top.shapes(index))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append((name[:-6], point.x, point.y))
    unlabelled = []
    for name, pin in layout["pins"].items():
        found = False
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            for label_layer, x, y in labels.get(name, []):
                inside = x0 * scale <= x <= x1 * scale and y0 * scale <= y <= y1 * scale
                probe = db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))
                if label_layer == layer and inside and not (pin_regions.get(layer, db.Region()) & probe).is_empty():
                    found = True
                    break
            if found:
                break
        if not found:
            unlabelled.append(name)
    strangers = sorted(set(labels) - set(layout["pins"]))
    check("gds:labels", not unlabelled and not strangers,
          f"{len(layout['pins']) - len(unlabelled)} of {len(layout['pins'])} DEF pins labelled on a pin shape of their layer inside their DEF shape"
          + (f"; unlabelled {unlabelled[:4]}" if unlabelled else "") + (f"; labels of no pin {strangers[:4]}" if strangers else ""))


def gds_layers(flow_home):
    path = Path(flow_home) / "platforms/asap7/KLayout/asap7.lyt"
    found = {}
    for name, layer, datatype in re.findall(r"'(M\d+(?:\.PIN|\.LABEL)?) : (\d+)/(\d+)'", read_text(path)):
        found[name] = (int(layer), int(datatype))
    if not any(name.endswith(".PIN") for name in found):
        raise Failure(f"no metal or pin layers in the layer map of {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for slow, typical and fast")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for func, shift and model, the constraints of the timing views")
    parser.add_argument("--timing", nargs="+", default=[], help="SESSION=FILE from flow/check_views.tcl for func_slow, shift_slow, model_slow and model_fast")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--signoff-netlist", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--checks", default=",".join(GROUPS))
    parser.add_argument("--report")
    args = parser.parse_args()

    results = []

    def check(item, passed, detail):
        results.append(("pass" if passed else "FAIL", item, detail))

    def skip(item, detail):
        results.append(("skip", item, detail))

    chosen = [group for group in args.checks.split(",") if group]
    unknown = [group for group in chosen if group not in GROUPS]
    if unknown:
        sys.exit(f"scripts/check_views.py: unknown checks {', '.join(unknown)}")

    def pairs(values, name):
        found = {}
        for value in values:
            key, _, path = value.partition("=")
            if not path:
                sys.exit(f"scripts/check_views.py: {name} takes KEY=FILE, not {value}")
            found[key] = path
        return found

    liberty_files = pairs(args.liberty, "--liberty")
    sdc_files = pairs(args.sdc, "--sdc")
    timing_files = pairs(args.timing, "--timing")
    runners = {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc, "netlist": check_netlist, "gds": check_gds}
    context = {"args": args, "liberty_files": liberty_files, "sdc_files": sdc_files, "timing_files": timing_files,
               "check": check, "skip": skip}
    try:
        context["layout"] = read_def(args.def_file)
        tech = settings(args.tech, args.flow_home)
        masters = {name for path in tech["TECH_MACRO_LEFS"].split() for name in read_lef(path)}
        context["macro_masters"] = masters
        context["macro_instances"] = {name for name, master in context["layout"]["components"] if master in masters}
    except (Failure, OSError, KeyError) as error:
        check("def", False, str(error))
        chosen = []
    for group in chosen:
        try:
            runners[group](context)
        except (Failure, OSError, KeyError, ValueError, IndexError) as error:
            check(group, False, f"could not be checked: {type(error).__name__} {error}")

    failed = [item for item in results if item[0] == "FAIL"]
    skipped = [item for item in results if item[0] == "skip"]
    lines = [f"checks: {', '.join(chosen) if chosen else 'none'}"]
    lines += [f"{status:4}  {item}  {detail}" for status, item, detail in results]
    closing = f"{len(results) - len(failed) - len(skipped)} passed, {len(failed)} failed"
    lines.append(closing + (f", {len(skipped)} skipped" if skipped else ""))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if failed or not chosen else 0)


if __name__ == "__main__":
    main()
