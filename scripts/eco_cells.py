#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

GENERATOR = "scripts/eco_cells.py"
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_def(path):
    places = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    widths = {name: int(high) - int(low) + 1 if high else 1
              for _, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)}
    directions = {name: kind for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M)}
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{GENERATOR}: {path} has assign statements, which the patch cannot carry")
    return cells, widths, directions


def flat_bit(reference, widths, shapes):
    # port[a][b] of a packed [A][B] port is bit a*B+b of the written netlist
    match = re.fullmatch(r"(\w+)((?:\[\d+\])*)", reference)
    name, indices = match.group(1), [int(i) for i in re.findall(r"\[(\d+)\]", match.group(2))]
    inner = shapes.get(name, [])
    bit = 0
    for position, index in enumerate(indices):
        bit += index * math.prod(inner[position + 1:]) if position + 1 < len(inner) else index
    return f"{name}[{bit}]" if widths[name] > 1 else name


def read_ports(path, widths, shapes):
    ports = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        port, reference, _ = line.split("\t")
        ports[flat_bit(port, widths, shapes)] = reference
    missing = [f"{name}[{bit}]" if widths[name] > 1 else name for name in widths for bit in range(widths[name])
               if (f"{name}[{bit}]" if widths[name] > 1 else name) not in ports]
    if missing:
        sys.exit(f"{GENERATOR}: ports without a base reference: {' '.join(missing[:8])}")
    return ports


def packed_shapes(source):
    shapes = {}
    for dims, name in re.findall(r"^\s*(?:input|output)\s+logic\s+((?:\[\d+:\d+\])+)\s+(\w+)", Path(source).read_text(), re.M):
        shapes[name] = [int(high) - int(low) + 1 for high, low in re.findall(r"\[(\d+):(\d+)\]", dims)]
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="the synthesized logic of the change")
    parser.add_argument("--source", required=True, help="its RTL, for the shapes of packed ports")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed base")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--prefix", default="eco_sat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, widths, directions = read_netlist(args.logic)
    ports = read_ports(args.ports, widths, packed_shapes(args.source))
    places = read_def(args.def_file)
    base_text = Path(args.base_netlist).read_text()
    base_pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", base_text, re.M | re.S):
        base_pins[match.group(2).lstrip("\\")] = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))

    def register(name):
        found = [cell for cell in base_pins if cell.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"{GENERATOR}: register {name} matches {len(found)} cells of the base")
        return found[0]

    # spare flops for the registers of the change, each the free one nearest to what its D logic reads
    spares = sorted((name, x, y) for name, (cell, x, y) in places.items() if re.fullmatch(r"spare_c\d+_dff_0", name))
    flops = sorted({reference[5:] for reference in ports.values() if reference.startswith("FLOP:")})

    def driver_place(net):
        for cell, pins in base_pins.items():
            for pin, value in pins.items():
                if value == net and pin in OUTPUTS and cell in places:
                    return places[cell][1:]
        return None

    net_places = {}

    def base_net(reference):
        kind, _, value = reference.partition(":")
        if kind == "NET":
            return value
        if kind == "REG":
            return base_pins[register(value)]["QN"]
        return None

    def anchors(output):
        # base nets that reach an output through the logic
        seen, frontier, found = set(), [output], []
        drivers = {pins[pin]: name for name, (cell, pins) in cells.items() for pin in pins if pin in OUTPUTS}
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports and directions[re.sub(r"\[\d+\]$", "", net)] == "input":
                value = base_net(ports[net].replace("~", ""))
                if value:
                    found.append(value)
                continue
            if net in drivers:
                frontier += [value for pin, value in cells[drivers[net]][1].items() if pin not in OUTPUTS]
        return found

    taken = {}
    for flop in flops:
        output = next(port for port, reference in ports.items() if reference == f"FLOP:{flop}" and port.split("[")[0].endswith("_next"))
        points = [net_places.setdefault(net, driver_place(net)) for net in anchors(output)]
        points = [point for point in points if point]
        if not points:
            sys.exit(f"{GENERATOR}: nothing of the base reaches {flop}")
        cx, cy = sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
        free = [(math.hypot(x - cx, y - cy), name) for name, x, y in spares if name not in taken.values()]
        taken[flop] = min(free)[1]

    # patch lines
    lines = [f"# Generated by {GENERATOR} from {args.logic} and {args.ports} on the base {args.def_file}; make it again",
             "# whenever the base, the logic or the port map changes. New cells are placed by the round; the registers",
             "# of the change take spare flops, each keeping its scan link and clock.", ""]
    lines.append("# registers on spare flops: " + ", ".join(f"{flop} {spare}" for flop, spare in taken.items()))
    for flop, spare in taken.items():
        lines += [f"disconnect {spare}/D"]
    lines.append("")

    prefix = args.prefix
    local = {}

    def net_of(value):
        if value in ports:
            reference = ports[value]
            kind, _, target = reference.partition(":")
            if kind == "NET" and target.startswith("~"):
                return local.setdefault(value, f"{prefix}_not{len(local)}")
            if kind in ("NET", "REG"):
                return base_net(reference)
            if kind == "FLOP":
                spare = taken[target]
                return f"{spare}_qn" if value.split("[")[0].endswith("_n") else local.setdefault(value, f"{prefix}_{spare}_d")
            if kind == "PINS":
                return local.setdefault(value, f"{prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', value)}")
        if re.fullmatch(r"1'b[01]", value):
            sys.exit(f"{GENERATOR}: the logic ties a pin to {value}; the patch takes no constants")
        return local.setdefault(value, f"{prefix}_n{value.strip('_')}")

    body = []
    for name, (cell, pins) in cells.items():
        instance = f"{prefix}_{name.strip('_')}"
        body.append(f"cell {instance} {cell}")
        for pin, value in pins.items():
            body.append(f"connect {instance}/{pin} {net_of(value)}")
    complements = []
    for port, reference in ports.items():
        if reference.startswith("NET:~") and port in local:
            instance = f"{prefix}_inv{len(complements)}"
            complements += [f"cell {instance} INVx1_ASAP7_75t_R", f"connect {instance}/A {reference[5:]}",
                            f"connect {instance}/Y {local[port]}"]
    tails = []
    for port, reference in ports.items():
        kind, _, target = reference.partition(":")
        if kind == "FLOP" and port.split("[")[0].endswith("_next"):
            tails.append(f"connect {taken[target]}/D {local[port]}")
        elif kind == "PINS":
            name, _, pin_list = target.partition(":")
            cell = register(name)
            data = base_pins[cell]["D"]
            load = next(c for c, pins in base_pins.items() if pins.get("Y") == data)
            for pin in pin_list.split(","):
                tails += [f"disconnect {load}/{pin}", f"connect {load}/{pin} {local[port]}"]
    nets = sorted(set(local.values()))
    lines += [f"net {net}" for net in nets] + [""] + body + [""] + complements + [""] + tails
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{GENERATOR}: {len(cells) + len(complements) // 3} new cells, {len(taken)} spare flops, {len(nets)} new nets -> {args.out}")


if __name__ == "__main__":
    main()
