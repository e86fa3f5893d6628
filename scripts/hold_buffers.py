#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from cell_origins import HOLD
from utilization import read_def

# buffers that a chain of hold buffers runs through: any holdN, and the plain buffers the flow adds for repair,
# port buffering and scan stitching
CHAIN = re.compile(HOLD[0])
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew|input|output)\d+|scan_(in|out)_buffer_\d+")
BUFFER_MASTER = re.compile(r"(BUF|HB)\w*")
INVERTER_MASTER = re.compile(r"INV\w*")
SCAN_FLOP = re.compile(r"SDF[HL]\w*")
SCAN_IN = "SI"
CLASSES = ["bank inputs", "scan links", "port inputs", "others"]
RULE = [
    "each holdN is traced forward through further buffers (holdN, and BUF*/HB* cells named rebufferN, load_slewN,",
    "inputN, outputN, scan_in_buffer_N, scan_out_buffer_N) to the sink pins its chain reaches, and back through the",
    "same buffers to the chain's driver; a sink is a bank input if it is an input pin of a macro, else a scan link if",
    "it is the SI pin of a scan flop, else a port input if the chain's driver is a top-level input port, else other;",
    "a buffer counts in the first class, in that order, that one of its sinks takes; the second column lets the",
    "chain run through inverters of any name as well",
]
COLUMNS = ["buffers", "through inverters"]


def read_liberty(paths):
    token = re.compile(r'/\*.*?\*/|[{}]|\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)|\bdirection\s*:\s*"?(\w+)', re.S)
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        header = None
        found = 0
        for match in token.finditer(text):
            word = match.group(0)
            if word == "{":
                stack.append(header)
                header = None
            elif word == "}":
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(1) == "cell":
                header = ("cell", match.group(2).strip())
                cells.setdefault(header[1], {})
                found += 1
            elif match.group(1):
                header = ("pin", [name.strip() for name in match.group(2).split(",")])
            elif match.group(3) and stack and stack[-1] and stack[-1][0] == "pin":
                cell = next((group[1] for group in reversed(stack) if group and group[0] == "cell"), None)
                if cell is None:
                    raise ValueError(f"{path}: pin outside a cell")
                for name in stack[-1][1]:
                    cells[cell].setdefault(name, match.group(3))
        if stack:
            raise ValueError(f"{path}: unbalanced braces")
        if not found:
            raise ValueError(f"{path}: no cell read")
    return cells


class Netlist:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
    CONSTANT = re.compile(r"(\d*)'")

    def __init__(self, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.aliases = {}
        self.cells = {}
        self.parse()

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise ValueError(f"{self.path}: {message} near '{near}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, word):
        if self.next() != word:
            self.position -= 1
            self.fail(f"'{word}' expected")

    def peek(self, ahead=0):
        position = self.position + ahead
        return self.tokens[position] if position < len(self.tokens) else ""

    def name(self):
        word = self.next()
        if word.startswith("\\"):
            return word[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", word):
            self.position -= 1
            self.fail("name expected")
        return word

    def number(self):
        word = self.next()
        if not word.isdigit():
            self.position -= 1
            self.fail("number expected")
        return int(word)

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    # netlist statements
    def parse(self):
        if self.tokens.count("module") != 1:
            raise ValueError(f"{self.path}: not a single flat module")
        while self.next() != "module":
            pass
        self.name()
        while self.next() != ";":
            pass
        while True:
            word = self.peek()
            if not word:
                self.fail("no endmodule")
            if word == "endmodule":
                self.next()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        if self.position != len(self.tokens):
            self.fail("text after endmodule")
        if not self.cells:
            raise ValueError(f"{self.path}: no cells")

    def declaration(self):
        kind = self.next()
        bits = self.range()
        while True:
            name = self.name()
            if bits:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                for index in (self.span(*bits) if bits else [None]):
                    self.ports[(name, index)] = kind
            word = self.next()
            if word == ";":
                return
            if word != ",":
                self.position -= 1
                self.fail("',' or ';' expected")

    def assignment(self):
        self.next()
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        for target, source in zip(left, right):
            if target is None:
                self.fail("assign to a constant")
            self.aliases[target] = source

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameterized instance")
        name = self.name()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.next() != ".":
                self.position -= 1
                self.fail("named connection expected")
            pin = self.name()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            self.fail(f"instance {name} twice")
        self.cells[name] = (master, pins)

    # connection expressions, one entry per bit from the most significant, None for a constant bit
    def expression(self):
        word = self.peek()
        if word == "{":
            self.next()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                self.expect("{")
                bits = self.expression()
                self.expect("}")
                self.expect("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                word = self.next()
                if word == "}":
                    return bits
                if word != ",":
                    self.position -= 1
                    self.fail("',' or '}' expected")
        constant = self.CONSTANT.match(word)
        if constant:
            self.next()
            return [None] * int(constant.group(1) or 1)
        name = self.name()
        if self.peek() == "[":
            self.next()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.next()
                lsb = self.number()
            self.expect("]")
            return [(name, index) for index in self.span(msb, lsb)]
        if name in self.vectors:
            return [(name, index) for index in self.span(*self.vectors[name])]
        return [(name, None)]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise ValueError(f"{self.path}: assign loop at {net_name(net)}")
            seen.add(net)
            net = self.aliases[net]
        return net


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def module_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top level)"


class Design:
    def __init__(self, netlist, liberty, macros):
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        self.macros = set()
        missing = set()

        # pins of the cells
        for instance, (master, pins) in netlist.cells.items():
            self.masters[instance] = master
            if master not in liberty:
                missing.add(master)
                continue
            if master in macros:
                self.macros.add(instance)
            directions = liberty[master]
            self.inputs[instance] = []
            self.outputs[instance] = []
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ValueError(f"{netlist.path}: {master} has no pin {pin} in the Liberty, at {instance}")
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.resolve(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin))
                        self.outputs[instance].append(net)
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, pin))
                        self.inputs[instance].append(net)
                    else:
                        raise ValueError(f"{netlist.path}: pin {master}/{pin} is {direction}, at {instance}")
        if missing:
            raise ValueError(f"{netlist.path}: no Liberty cell for {' '.join(sorted(missing)[:10])}")

        # top-level ports
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, net_name(port)))
            else:
                self.loads.setdefault(net, []).append((None, net_name(port)))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise ValueError(f"{netlist.path}: net {net_name(net)} has {len(drivers)} drivers")

    def chained(self, instance, inverters):
        if instance is None:
            return False
        if CHAIN.fullmatch(instance):
            return True
        master = self.masters[instance]
        if inverters and INVERTER_MASTER.fullmatch(master):
            return True
        return bool(REPAIR_BUFFER.fullmatch(instance) and BUFFER_MASTER.fullmatch(master))

    def sinks(self, start, inverters):
        seen = {start}
        nets = list(self.outputs[start])
        sinks = []
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                if instance in seen:
                    continue
                if self.chained(instance, inverters):
                    seen.add(instance)
                    nets += self.outputs[instance]
                else:
                    sinks.append((instance, pin))
        return sinks

    def driver(self, start, inverters):
        seen = {start}
        instance = start
        while True:
            if len(self.inputs[instance]) != 1:
                raise ValueError(f"buffer {instance} has {len(self.inputs[instance])} connected inputs")
            drivers = self.drivers.get(self.inputs[instance][0], [])
            if not drivers:
                return None, None
            instance, pin = drivers[0]
            if not self.chained(instance, inverters) or instance in seen:
                return instance, pin
            seen.add(instance)

    def sink_class(self, sink, driver):
        instance, pin = sink
        if instance in self.macros:
            return "bank inputs"
        if instance is not None and pin == SCAN_IN and SCAN_FLOP.fullmatch(self.masters[instance]):
            return "scan links"
        if driver[0] is None and driver[1] is not None:
            return "port inputs"
        return "others"


def classify(design, buffers, inverters):
    rows = []
    for buffer in buffers:
        sinks = design.sinks(buffer, inverters)
        driver = design.driver(buffer, inverters)
        classes = {design.sink_class(sink, driver) for sink in sinks} or {"others"}
        first = next(name for name in CLASSES if name in classes)
        rows.append({"buffer": buffer, "class": first, "classes": classes, "sinks": sinks, "driver": driver})
    return rows


def label(parts):
    return " + ".join(sorted(set(parts))) or "(no sink)"


def breakdowns(rows, design):
    sections = {}
    members = {name: [row for row in rows if row["class"] == name] for name in CLASSES}
    sections["mixed"] = Counter(" + ".join(name for name in CLASSES if name in row["classes"]) for row in rows
                                if len(row["classes"]) > 1)

    # bank inputs by bank and pin
    sections["bank inputs by bank"] = Counter(
        label(module_of(instance) for instance, _ in row["sinks"] if instance in design.macros)
        for row in members["bank inputs"])
    sections["bank inputs by macro pin"] = Counter(
        label(pin for instance, pin in row["sinks"] if instance in design.macros) for row in members["bank inputs"])

    # port inputs by port
    sections["port inputs by port"] = Counter(re.sub(r"\[\d+\]$", "", row["driver"][1])
                                              for row in members["port inputs"])

    # others by endpoint and driver
    sections["others by endpoint pin"] = Counter(
        label("(output port)" if instance is None else pin for instance, pin in row["sinks"])
        for row in members["others"])
    sections["others by endpoint module"] = Counter(
        label("(output port)" if instance is None else module_of(instance) for instance, _ in row["sinks"])
        for row in members["others"])
    sections["others by endpoint cell"] = Counter(
        label("(output port)" if instance is None else design.masters[instance].split("_ASAP7")[0]
              for instance, _ in row["sinks"])
        for row in members["others"])
    sections["others by chain driver"] = Counter(
        "(undriven)" if row["driver"] == (None, None) else "input port" if row["driver"][0] is None
        else f"{design.masters[row['driver'][0]].split('_ASAP7')[0]}/{row['driver'][1]}"
        for row in members["others"])
    return Counter(row["class"] for row in rows), sections


def report(results, netlist_path):
    total = sum(results[0][0].values())
    lines = [f"hold buffers of {netlist_path}: {total:,} instances named holdN", ""]
    lines += ["rule: " + RULE[0]] + ["      " + line for line in RULE[1:]]
    lines.append("")

    def row(key, values, share=False):
        cells = "".join(f"{value:>12,}" + (f"{value / total:>7.1%}" if share else " " * 7) for value in values)
        lines.append(f"  {key:<38}{cells}".rstrip())

    lines.append(f"{'class':<40}" + "".join(f"{column:>19}" for column in COLUMNS))
    for name in CLASSES:
        row(name, [counts[name] for counts, _ in results], share=True)
    row("total", [sum(counts.values()) for counts, _ in results])

    for title in results[0][1]:
        keys = set().union(*(sections[title] for _, sections in results))
        lines.append("")
        if title == "mixed":
            lines.append("mixed: buffers whose sinks fall in more than one class, counted in the first")
        else:
            lines.append(title)
        if not keys:
            lines.append("  none")
        for key in sorted(keys, key=lambda key: (-results[0][1][title][key], key)):
            row(key, [sections[title][key] for _, sections in results])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the hold buffers it places")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="Liberty of the bank macros")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        macro_cells = read_liberty(args.macro_liberty)
        liberty = read_liberty(args.liberty)
        liberty.update(macro_cells)
        netlist = Netlist(args.netlist)
        buffers = sorted((name for name in netlist.cells if CHAIN.fullmatch(name)),
                         key=lambda name: int(re.sub(r"\D", "", name)))
        if not buffers:
            raise ValueError(f"no hold buffers (holdN) in {args.netlist}")
        placed = {name for name, _ in read_def(args.def_path)["components"] if CHAIN.fullmatch(name)}
        if placed != set(buffers):
            raise ValueError(f"{len(buffers):,} hold buffers in the netlist, {len(placed):,} in the DEF, "
                             f"{len(placed ^ set(buffers)):,} names in only one")
        design = Design(netlist, liberty, set(macro_cells))
        if not design.macros:
            raise ValueError(f"no instance of {' '.join(sorted(macro_cells))} in {args.netlist}")
        if not any(pin == SCAN_IN and SCAN_FLOP.fullmatch(design.masters[instance])
                   for loads in design.loads.values() for instance, pin in loads if instance):
            raise ValueError(f"no scan flop with a connected {SCAN_IN} pin in {args.netlist}")
        results = [breakdowns(classify(design, buffers, inverters), design) for inverters in (False, True)]
        for column, (counts, sections) in zip(COLUMNS, results):
            if sum(counts.values()) != len(buffers):
                raise ValueError(f"class counts add up to {sum(counts.values()):,}, not {len(buffers):,} ({column})")
            for title, breakdown in sections.items():
                name = next((name for name in CLASSES if title.startswith(name)), None)
                if name and sum(breakdown.values()) != counts[name]:
                    raise ValueError(f"{title} adds up to {sum(breakdown.values()):,}, not {counts[name]:,} ({column})")
        lines = report(results, args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL hold_buffers: {error}")

    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
