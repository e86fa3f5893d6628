#!/usr/bin/env python3
import argparse
import collections
import json
import os
import random
import re
import statistics
import subprocess
import sys
import zlib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
REGISTER = re.compile(r"(SDF|DFF)")
MACRO = re.compile(r"fakeram_")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
LMEM = re.compile(r"u_lmem\d\.u_ram$")
LSU = re.compile(r"u_lsu\.")
DMA = re.compile(r"u_dma\.")
HOLD = re.compile(r"hold\d+$")
WRITE_PINS = {"ce_in", "we_in", "addr_in", "wd_in"}
# clock and scan pins are no data path, and the scan chain is stitched again after any move
NON_DATA_PINS = {"CLK", "SE", "SI", "clk"}
PAIR_SAMPLE = 2000


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    cells = {}
    name = pin = None
    for path in paths:
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": None, "outputs": set(), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif words[0] == "RECT" and pin and pin not in cells[name]["pins"]:
                x1, y1, x2, y2 = (float(word) for word in words[-5:-1])
                cells[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def route_length(text):
    text = text.split("RECT")[0]
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)
    length = 0
    previous = None
    for x, y in points:
        if previous:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            length += abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)
    return length


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    lengths = {}
    seen = set()
    section = None
    net = port = None
    connecting = False
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            words = stripped.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                seen.add(section)
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if match:
                    components[unescape(match.group(1))] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5), match.group(1))
            elif section == "PINS":
                if stripped.startswith("- "):
                    port = unescape(words[1])
                    direction = re.search(r"DIRECTION (\w+)", stripped)
                    ports[port] = {"direction": direction.group(1) if direction else None, "at": None}
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if port and match and ports[port]["at"] is None:
                    ports[port]["at"] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = unescape(words[1])
                    nets[net] = {"name": words[1], "pins": []}
                    lengths[net] = 0
                    connecting = True
                    stripped = stripped[len(words[1]) + 2:]
                if net is None:
                    continue
                if connecting:
                    head, plus, tail = stripped.partition("+")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[net]["pins"].append((unescape(inst), unescape(pin)))
                    if plus:
                        connecting = False
                        stripped = plus + tail
                if not connecting:
                    for piece in re.split(r"\bROUTED\b|\bNEW\b", stripped)[1:]:
                        lengths[net] += route_length(piece)
                if stripped.endswith(";"):
                    net = None
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise Failure(f"{path} has no {section} section")
    return components, ports, nets, lengths


def read_power(folder):
    table = need(os.path.join(folder, "power", "instances.tsv"))
    power = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "switching_w", "internal_w", "total_w"):
            if column not in header:
                raise Failure(f"{table} has no column {column}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            power[row["instance"]] = {key: float(row[key]) for key in ("switching_w", "internal_w", "total_w")}
    report = need(os.path.join(folder, "report.json"))
    figures = json.load(open(report)).get("figures", {})
    for key in ("switching_power_mw", "power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report} has no figure {key}")
    return power, figures


class Design:
    def __init__(self, components, ports, nets, lefs):
        self.components = components
        self.ports = ports
        self.lefs = lefs
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, record in nets.items():
            for inst, pin in record["pins"]:
                if inst == "PIN":
                    direction = ports.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.drivers[net] = (inst, pin)
                    elif direction == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    continue
                if inst not in components:
                    raise Failure(f"net {net} reaches {inst}, which has no placement in the DEF")
                cell = components[inst][0]
                if cell not in lefs:
                    raise Failure(f"cell {cell} of {inst} is in no LEF read")
                if pin in lefs[cell]["outputs"]:
                    self.drivers[net] = (inst, pin)
                    self.outputs[inst].append(net)
                elif not (self.sequential(inst) and pin in NON_DATA_PINS):
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
        self.start_memo = {}
        self.end_memo = {}

    def cell(self, inst):
        return self.components[inst][0]

    def sequential(self, inst):
        return inst == "PIN" or bool(SEQUENTIAL.match(self.cell(inst)) or MACRO.match(self.cell(inst)))

    def register(self, inst):
        return inst != "PIN" and bool(REGISTER.match(self.cell(inst)))

    def starts(self, net):
        if net in self.start_memo:
            if self.start_memo[net] is None:
                raise Failure(f"combinational loop through net {net}")
            return self.start_memo[net]
        self.start_memo[net] = None
        driver = self.drivers.get(net)
        if driver is None:
            result = frozenset()
        elif self.sequential(driver[0]) or not self.inputs[driver[0]]:
            result = frozenset([driver])
        else:
            result = frozenset().union(*(self.starts(source) for source in self.inputs[driver[0]]))
        self.start_memo[net] = result
        return result

    def ends(self, net):
        if net in self.end_memo:
            if self.end_memo[net] is None:
                raise Failure(f"combinational loop through net {net}")
            return self.end_memo[net]
        self.end_memo[net] = None
        result = set()
        for inst, pin in self.loads[net]:
            if self.sequential(inst):
                result.add((inst, pin))
            else:
                for target in self.outputs[inst]:
                    result |= self.ends(target)
        self.end_memo[net] = frozenset(result)
        return self.end_memo[net]

    def cone(self, nets, forward):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if forward:
                for inst, _ in self.loads[net]:
                    if not self.sequential(inst):
                        stack.extend(self.outputs[inst])
            else:
                driver = self.drivers.get(net)
                if driver and not self.sequential(driver[0]):
                    stack.extend(self.inputs[driver[0]])
        return found

    def position(self, key):
        inst, pin = key
        if inst == "PIN":
            return self.ports.get(pin, {}).get("at")
        cell, x, y, orient, _ = self.components[inst]
        width, height = self.lefs[cell]["size"]
        if MACRO.match(cell):
            px, py = self.lefs[cell]["pins"][pin]
            px = width - px if orient in ("S", "FN") else px
            py = height - py if orient in ("S", "FS") else py
            return (x / 1000 + px, y / 1000 + py)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / 1000 + width / 2, y / 1000 + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (f"{min(xs):.1f}..{max(xs):.1f}", f"{min(ys):.1f}..{max(ys):.1f}",
            f"({statistics.mean(xs):.1f}, {statistics.mean(ys):.1f})")


def print_table(title, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    print(f"\n{title}")
    for index, row in enumerate(cells):
        print("  ".join(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(row)))
        if index == 0:
            print("  ".join("-" * width for width in widths))


def corner_libraries(sdc, corner):
    with open(need(sdc)) as handle:
        for line in handle:
            if line.startswith("# libraries:"):
                names = [item.split()[0] for item in line.split(":", 1)[1].split(",") if f"-corner {corner}" in item]
                if names:
                    return [need(os.path.join(PLATFORM, "lib", "NLDM", name)) for name in names]
    raise Failure(f"{sdc} names no {corner}-corner libraries in its header")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sta_run(args, groups, cap_nets, corner):
    os.makedirs(args.build, exist_ok=True)
    files = {}
    for label, items in groups.items():
        files[label] = os.path.join(args.build, f"{label}.txt")
        write_lines(files[label], items)
    nets_file = os.path.join(args.build, "nets.txt")
    write_lines(nets_file, cap_nets)
    libraries = " ".join("{" + path + "}" for path in corner_libraries(os.path.join(args.run, "6_final.sdc"), corner))
    delays = "max min" if corner == "slow" else "min"
    sdc = os.path.join(args.run, "6_final.sdc")
    if corner == "fast":
        # the run's SDC names the slow library of its driving cell, which the fast corner does not load
        text = re.sub(r"(-library \S+)_SS_", r"\1_FF_", open(sdc).read())
        sdc = os.path.join(args.build, "6_final_fast.sdc")
        with open(sdc, "w") as handle:
            handle.write("# the run's 6_final.sdc with fast driving-cell libraries, written by scripts/lsu_nets.py\n" + text)
    script = os.path.join(args.build, f"lsu_nets_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"""# generated by scripts/lsu_nets.py
proc lines {{file}} {{
  set handle [open $file]
  set result [lsearch -all -inline -not [split [read $handle] \\n] {{}}]
  close $handle
  return $result
}}

proc objects {{kind file}} {{
  set result {{}}
  foreach name [lines $file] {{
    set found [get_$kind -quiet $name]
    if {{[llength $found] != 1}} {{ error "no single $kind $name" }}
    lappend result $found
  }}
  return $result
}}

proc worst {{label delay args}} {{
  set ends [find_timing_paths {{*}}$args -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {{[llength $ends] == 0}} {{
    puts "path\\t$label\\t$delay\\tnone"
    return
  }}
  set end [lindex $ends 0]
  puts "path\\t$label\\t$delay\\t[get_property $end slack]\\t[get_full_name [get_property $end startpoint]]\\t[get_full_name [get_property $end endpoint]]"
}}

foreach library [list {libraries}] {{ read_liberty $library }}
read_verilog {{{args.run}/6_final.v}}
link_design hauyne_vpu
read_spef {{{args.run}/6_final.spef}}
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]

set lsu_starts [objects cells {{{files['lsu_starts']}}}]
set dma_starts [objects cells {{{files['dma_starts']}}}]
set lsu_captures [objects cells {{{files['lsu_captures']}}}]
set dma_captures [objects cells {{{files['dma_captures']}}}]
set enable_pins [objects pins {{{files['enable_pins']}}}]
set address_pins [objects pins {{{files['address_pins']}}}]
set data_pins [objects pins {{{files['data_pins']}}}]
set read_pins [objects pins {{{files['read_pins']}}}]

foreach delay {{{delays}}} {{
  worst block $delay
  worst lsu_enable $delay -from $lsu_starts -to $enable_pins
  worst lsu_address $delay -from $lsu_starts -to $address_pins
  worst lsu_data $delay -from $lsu_starts -to $data_pins
  worst dma_lmem $delay -from $dma_starts -to [concat $enable_pins $address_pins $data_pins]
  worst lmem_lsu $delay -through $read_pins -to $lsu_captures
  worst lmem_dma $delay -through $read_pins -to $dma_captures
}}

if {{"{corner}" eq "slow"}} {{
  set scene [sta::cmd_scene]
  foreach name [lines {{{nets_file}}}] {{
    set net [get_nets -quiet $name]
    if {{[llength $net] != 1}} {{
      puts "cap\\t$name\\tmissing"
      continue
    }}
    puts "cap\\t$name\\t[$net pin_capacitance $scene max]\\t[$net wire_capacitance $scene max]"
  }}
}}
puts "done"
""")
    log = os.path.join(args.build, f"sta_{corner}.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sta", "-threads", "2", "-no_init", "-no_splash", "-exit", script],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"OpenSTA ran past {args.timeout} s, see {log}")
    lines = [line.rstrip("\n").split("\t") for line in open(log)]
    if code != 0 or ["done"] not in lines:
        raise Failure(f"OpenSTA failed at the {corner} corner (exit {code}), see {log}")
    paths = {}
    caps = {}
    for fields in lines:
        if fields[0] == "path":
            if fields[3] == "none":
                raise Failure(f"OpenSTA found no {fields[2]} path for {fields[1]} at the {corner} corner, see {log}")
            paths[(fields[1], fields[2], corner)] = (float(fields[3]), fields[4], fields[5])
        elif fields[0] == "cap":
            if fields[2] == "missing":
                raise Failure(f"OpenSTA has no net {fields[1]}")
            caps[unescape(fields[1])] = (float(fields[2]) * 1e15, float(fields[3]) * 1e15)
    return paths, caps


def pair_means(design, net, pin_moves, unit_moves):
    sources = sorted(key for key in design.starts(net) if design.position(key))
    sinks = sorted(key for key in design.ends(net) if design.position(key))
    if not sources or not sinks:
        return 0.0, 0.0, 0.0
    if len(sources) * len(sinks) <= PAIR_SAMPLE:
        pairs = [(source, sink) for source in sources for sink in sinks]
    else:
        chooser = random.Random(zlib.crc32(net.encode()))
        pairs = [(chooser.choice(sources), chooser.choice(sinks)) for _ in range(PAIR_SAMPLE)]
    before = pins = unit = 0.0
    for source, sink in pairs:
        start, end = design.position(source), design.position(sink)
        now = distance(start, end)
        before += now
        pins += distance(pin_moves.get(source[0], start), pin_moves.get(sink[0], end))
        # a pair inside the load/store unit keeps its length when the whole unit moves
        if LSU.match(source[0]) and LSU.match(sink[0]):
            unit += now
        else:
            unit += distance(unit_moves.get(source[0], start), unit_moves.get(sink[0], end))
    return before / len(pairs), pins / len(pairs), unit / len(pairs)


def main():
    parser = argparse.ArgumentParser(
        description="nets between the load/store unit and the local-store macros of a routed run: wire, power, placement, timing")
    parser.add_argument("run", help="run results folder with 6_final.def, .v, .spef and .sdc")
    parser.add_argument("power", help="folder of the sign-off power check of that layout")
    parser.add_argument("--build", required=True, help="folder for the generated OpenSTA script and its log")
    parser.add_argument("--name", help="run name printed with the figures, by default the folder above the results")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    run_name = args.name or os.path.basename(os.path.dirname(os.path.abspath(args.run)))

    for file in ("6_final.def", "6_final.v", "6_final.spef", "6_final.sdc"):
        need(os.path.join(args.run, file))
    power, figures = read_power(args.power)
    lefs = read_lefs([os.path.join(PLATFORM, "lef", file) for file in LEFS])
    components, ports, nets, lengths = read_def(os.path.join(args.run, "6_final.def"))
    macros = sorted(inst for inst in components if LMEM.search(inst))
    if len(macros) != 4:
        raise Failure(f"expected four local-store macros u_lmem0..3.u_ram in the DEF, found {len(macros)}")
    design = Design(components, ports, nets, lefs)

    # local-store pins
    write_pins = {}
    read_nets = set()
    for net, record in nets.items():
        for inst, pin in record["pins"]:
            if inst in macros and pin.split("[")[0] in WRITE_PINS:
                write_pins[(inst, pin)] = net
            elif inst in macros and pin.startswith("rd_out"):
                read_nets.add(net)
    if not write_pins or not read_nets:
        raise Failure("the local-store macros have no connected ce_in/we_in/addr_in/wd_in or rd_out pins")

    # nets on the write paths
    write_nets = set()
    for net in design.cone(set(write_pins.values()), forward=False):
        if design.ends(net) & write_pins.keys() and any(
                design.register(inst) and (LSU.match(inst) or DMA.match(inst)) for inst, _ in design.starts(net)):
            write_nets.add(net)

    # nets on the read paths
    read_keys = {design.drivers[net] for net in read_nets}
    captures = set()
    other_ends = collections.Counter()
    path_read_nets = set()
    for net in design.cone(read_nets, forward=True):
        taken = {key for key in design.ends(net) if design.register(key[0]) and (LSU.match(key[0]) or DMA.match(key[0]))}
        if taken:
            path_read_nets.add(net)
            captures |= {key[0] for key in taken}
        for inst, _ in design.ends(net):
            if not (LSU.match(inst) or DMA.match(inst)):
                other_ends[inst.split(".")[0]] += 1
    lmem_nets = write_nets | path_read_nets
    if not write_nets or not path_read_nets:
        raise Failure("found no path between the load/store or DMA registers and the local-store macros")

    # registers at either end
    lsu_starts = sorted({inst for net in write_nets for inst, _ in design.starts(net) if design.register(inst) and LSU.match(inst)})
    dma_starts = sorted({inst for net in write_nets for inst, _ in design.starts(net) if design.register(inst) and DMA.match(inst)})
    lsu_captures = sorted(inst for inst in captures if LSU.match(inst))
    dma_captures = sorted(inst for inst in captures if DMA.match(inst))
    if not lsu_starts or not lsu_captures:
        raise Failure("no u_lsu register drives or takes a local-store pin")

    def pins_reached(inst):
        reached = set()
        for net in design.outputs[inst]:
            reached |= design.ends(net) & write_pins.keys()
        for net in design.inputs[inst]:
            reached |= design.starts(net) & read_keys
        return reached

    # new places of the load/store registers
    lsu_all = sorted(inst for inst in components if LSU.match(inst) and design.sequential(inst))
    pin_moves = {}
    for inst in lsu_starts + lsu_captures:
        points = [design.position(key) for key in pins_reached(inst)]
        pin_moves[inst] = (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))
    cluster = (statistics.mean(p[0] for p in pin_moves.values()), statistics.mean(p[1] for p in pin_moves.values()))
    unit_moves = {inst: pin_moves.get(inst, cluster) for inst in lsu_all}

    # nets that follow the load/store registers
    lsu_outputs = {net for inst in lsu_all for net in design.outputs[inst]}
    lsu_inputs = {net for inst in lsu_all for net in design.inputs[inst]}
    follow_nets = (design.cone(lsu_outputs, forward=True) | design.cone(lsu_inputs, forward=False)) - lmem_nets

    # timing and net capacitance
    by_pin = collections.defaultdict(list)
    for inst, pin in write_pins:
        by_pin[{"ce_in": "enable_pins", "we_in": "enable_pins", "addr_in": "address_pins"}.get(pin.split("[")[0], "data_pins")].append(
            f"{components[inst][4]}/{pin}")
    groups = {
        "lsu_starts": [components[inst][4] for inst in lsu_starts],
        "dma_starts": [components[inst][4] for inst in dma_starts],
        "lsu_captures": [components[inst][4] for inst in lsu_captures],
        "dma_captures": [components[inst][4] for inst in dma_captures],
        "read_pins": sorted(f"{components[inst][4]}/{pin}" for inst, pin in read_keys),
        **{label: sorted(items) for label, items in by_pin.items()},
    }
    for label in ("dma_starts", "dma_captures", "enable_pins", "address_pins", "data_pins"):
        if not groups.get(label):
            raise Failure(f"no {label.replace('_', ' ')} on the local-store paths")
    drivers = {design.drivers[net][0] for net in lmem_nets | follow_nets if net in design.drivers}
    cap_nets = sorted({nets[net]["name"] for inst in drivers if inst != "PIN" for net in design.outputs[inst]})
    paths, caps = sta_run(args, groups, cap_nets, "slow")
    paths.update(sta_run(args, groups, [], "fast")[0])

    # switching power by net
    def switching(inst):
        if inst not in power:
            raise Failure(f"instance {inst} is not in the power table")
        return power[inst]["switching_w"] * 1e3

    def net_power(net):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return 0.0, 0.0
        siblings = design.outputs[driver[0]]
        total = sum(sum(caps[sibling]) for sibling in siblings)
        pin_cap, wire_cap = caps[net]
        share = (pin_cap + wire_cap) / total if total else 1 / len(siblings)
        whole = switching(driver[0]) * share
        return whole, whole * wire_cap / (pin_cap + wire_cap) if pin_cap + wire_cap else 0.0

    switching_total = figures["switching_power_mw"]
    power_total = figures["power_mw"]

    def summary(label, selection):
        drivers_here = {design.drivers[net][0] for net in selection if design.drivers.get(net, ("PIN",))[0] != "PIN"}
        logic = [inst for inst in drivers_here if not design.sequential(inst)]
        hold = [inst for inst in logic if HOLD.match(inst)]
        buffers = [inst for inst in logic if BUFFER.match(design.cell(inst)) and inst not in hold]
        watts = sum(switching(inst) for inst in drivers_here)
        wire = sum(net_power(net)[1] for net in selection)
        return [label, len(selection), len(buffers), len(hold), len(logic) - len(buffers) - len(hold),
                f"{sum(lengths[net] for net in selection) / 1000:.0f}", f"{watts:.3f}", f"{wire:.3f}",
                f"{100 * watts / switching_total:.1f}", f"{100 * watts / power_total:.2f}"]

    lsu_write = {net for net in write_nets if any(LSU.match(inst) for inst, _ in design.starts(net))}
    dma_write = {net for net in write_nets if any(DMA.match(inst) for inst, _ in design.starts(net))}
    lsu_read = {net for net in path_read_nets if any(LSU.match(inst) for inst, _ in design.ends(net))}
    dma_read = {net for net in path_read_nets if any(DMA.match(inst) for inst, _ in design.ends(net))}
    print(f"run {run_name}: {args.run}")
    print(f"block switching power {switching_total:.3f} mW, total power {power_total:.3f} mW (typical corner, workload activity)")
    print_table(
        "1. nets between the load/store unit and the local-store macros",
        ["paths", "nets", "buffers", "hold buffers", "logic cells", "wire um", "switching mW", "of it wire mW",
         "% of switching", "% of total"],
        [summary("u_lsu registers to lmem pins", lsu_write),
         summary("u_dma registers through the bank mux", dma_write),
         summary("lmem rd_out to u_lsu E3 registers", lsu_read),
         summary("lmem rd_out to u_dma capture", dma_read),
         summary("all, each net once", lmem_nets)])
    print(f"registers: {len(lsu_starts)} u_lsu and {len(dma_starts)} u_dma drive lmem pins, "
          f"{len(lsu_captures)} u_lsu and {len(dma_captures)} u_dma take rd_out")
    if other_ends:
        print("rd_out also reaches " + ", ".join(f"{unit} ({count})" for unit, count in other_ends.most_common()))

    # placement
    registers = [design.position((inst, None)) for inst in lsu_all if design.register(inst)]
    rows = [["all u_lsu registers", len(registers), *box(registers)],
            ["u_lsu registers at lmem pins", len(lsu_starts) + len(lsu_captures),
             *box([design.position((inst, None)) for inst in lsu_starts + lsu_captures])],
            ["u_dma registers at lmem pins", len(dma_starts) + len(dma_captures),
             *box([design.position((inst, None)) for inst in dma_starts + dma_captures])],
            ["lmem ce/we/addr/wd pins", len(write_pins), *box([design.position(key) for key in write_pins])],
            ["lmem rd_out pins", len(read_keys), *box([design.position(key) for key in read_keys])]]
    print_table("2. placement (um)", ["group", "count", "x", "y", "centroid"], rows)

    rows = []
    for label, members in (("u_lsu registers to lmem pins", lsu_starts), ("u_dma registers to lmem pins", dma_starts),
                           ("lmem rd_out to u_lsu registers", lsu_captures), ("lmem rd_out to u_dma registers", dma_captures)):
        now = []
        after = []
        for inst in members:
            here = design.position((inst, None))
            for key in pins_reached(inst):
                now.append(distance(here, design.position(key)))
                after.append(distance(pin_moves.get(inst, here), design.position(key)))
        rows.append([label, len(now), f"{statistics.mean(now):.1f}", f"{max(now):.1f}", f"{statistics.mean(after):.1f}"])
    print_table("mean Manhattan distance from a register to the lmem pins it connects to (um)",
                ["pairs", "count", "mean now", "largest now", "mean, u_lsu moved"], rows)

    # timing
    labels = [("block", "whole block"), ("lsu_enable", "u_lsu to lmem ce_in/we_in"), ("lsu_address", "u_lsu to lmem addr_in"),
              ("lsu_data", "u_lsu to lmem wd_in"), ("dma_lmem", "u_dma through the bank mux to lmem"),
              ("lmem_lsu", "lmem rd_out to u_lsu"), ("lmem_dma", "lmem rd_out to u_dma")]
    rows = []
    for key, label in labels:
        setup = paths[(key, "max", "slow")]
        rows.append([label, f"{setup[0]:.1f}", f"{paths[(key, 'min', 'slow')][0]:.1f}",
                     f"{paths[(key, 'min', 'fast')][0]:.1f}", setup[1], setup[2]])
    print_table("3. timing, propagated clocks and the derates of the run's SDC (ps)",
                ["paths", "setup slow", "hold slow", "hold fast", "worst setup startpoint", "worst setup endpoint"], rows)

    rows = []
    for label, selection in (("u_lsu registers to lmem pins only", lsu_write - dma_write),
                             ("u_dma registers to lmem pins only", dma_write - lsu_write),
                             ("bank mux outputs, shared", lsu_write & dma_write),
                             ("lmem rd_out to the capture registers", path_read_nets)):
        holds = {design.drivers[net][0] for net in selection if HOLD.match(design.drivers.get(net, ("",))[0])}
        rows.append([label, len(holds), f"{sum(power[inst]['total_w'] for inst in holds) * 1e3:.4f}"])
    print_table("hold buffers (holdN) on these paths", ["segment", "count", "total power mW"], rows)

    # estimate
    def estimate(selection):
        wire = pins = unit = 0.0
        for net in selection:
            part = net_power(net)[1]
            before, pins_after, unit_after = pair_means(design, net, pin_moves, unit_moves)
            wire += part
            pins += part * (pins_after / before if before > 1.0 else 1.0)
            unit += part * (unit_after / before if before > 1.0 else 1.0)
        return wire, pins, unit

    def unit_of(inst):
        if inst == "PIN":
            return "ports"
        return re.sub(r"(\[\d+\]|\d+)$", "", inst.split(".")[0])

    groups = {"nets at the lmem pins": lmem_nets}
    for net in sorted(follow_nets):
        far = collections.Counter(unit_of(inst) for inst, _ in design.starts(net) | design.ends(net) if not LSU.match(inst))
        label = f"u_lsu to {min(far, key=lambda unit: (-far[unit], unit))}" if far else "inside u_lsu"
        groups.setdefault(label, set()).add(net)
    rows = []
    pins_change = unit_change = 0.0
    for label, selection in sorted(groups.items(), key=lambda item: (item[0] != "nets at the lmem pins", -len(item[1]))):
        wire, pins, unit = estimate(selection)
        pins_change += pins - wire
        unit_change += unit - wire
        rows.append([label, len(selection), f"{sum(lengths[net] for net in selection) / 1000:.0f}", f"{wire:.3f}",
                     f"{pins:.3f}", f"{pins - wire:+.3f}", f"{unit:.3f}", f"{unit - wire:+.3f}"])
    rows.append(["net change", "", "", "", "", f"{pins_change:+.3f}", "", f"{unit_change:+.3f}"])
    print_table("4. wire part of switching power with the u_lsu registers beside the local store (mW)",
                ["nets", "count", "wire um", "now", "E1/E3 moved", "change", "whole u_lsu moved", "change"], rows)
    for label, change in (("E1/E3 registers moved", pins_change), ("whole u_lsu moved", unit_change)):
        print(f"{label}: {change:+.3f} mW, {100 * change / switching_total:+.1f} % of switching, "
              f"{100 * change / power_total:+.2f} % of total power")
    repeaters = {design.drivers[net][0] for net in lmem_nets if design.drivers.get(net, ("PIN",))[0] != "PIN"}
    repeaters = [inst for inst in repeaters if BUFFER.match(design.cell(inst)) and not HOLD.match(inst)]
    print(f"buffers and inverters on the lmem paths, not counted above: {len(repeaters)}, "
          f"{sum(power[inst]['total_w'] for inst in repeaters) * 1e3:.3f} mW total power")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"lsu_nets: {error}", file=sys.stderr)
        sys.exit(1)
