#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

import hv_isa as isa

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*$")
NUMBER = re.compile(r"-?(0[xX][0-9A-Fa-f]+|[0-9]+)$")
REGISTER = re.compile(r"r([0-7])$")
ADDRESS_REGISTER = re.compile(r"a([0-3])$")
MNEMONIC = re.compile(r"([a-z0-9]+)(?:\.([01]))?$")


class AsmError(Exception):
    def __init__(self, errors):
        super().__init__("\n".join(errors))
        self.errors = errors


class LineError(Exception):
    pass


@dataclass
class Launch:
    thread: int
    start: int
    argument: int
    group: int
    line: int

    @property
    def message(self):
        return (self.thread & 7) | (self.start << 8) | ((self.argument & isa.MASK32) << 16)


@dataclass
class Program:
    filename: str
    imem: list = field(default_factory=lambda: [dict(), dict()])
    source: dict = field(default_factory=dict)
    data: dict = field(default_factory=dict)
    launches: list = field(default_factory=list)
    labels: dict = field(default_factory=dict)

    def image(self, bank):
        return [self.imem[bank].get(address, 0) for address in range(isa.IMEM_WORDS)]

    def lmem_words(self):
        words = [0] * isa.LMEM_WORDS
        for lane, value in self.data.items():
            words[lane // 4] |= (value & isa.MASK16) << (16 * (lane % 4))
        return words


def parse_number(text):
    text = text.strip()
    if not NUMBER.match(text):
        raise LineError("bad number '%s'" % text)
    return int(text, 16) if "x" in text.lower() else int(text)


def split_operands(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    if depth:
        raise LineError("unbalanced brackets")
    return parts


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise LineError("%s %d is outside %d to %d" % (what, value, low, high))
    return value


class Assembler:
    def __init__(self, filename):
        self.filename = filename
        self.program = Program(filename)
        self.constants = {}
        self.errors = []

    def error(self, line, message):
        self.errors.append("%s:%d: %s" % (self.filename, line, message))

    def value(self, text):
        text = text.strip()
        if NAME.match(text) and not REGISTER.match(text):
            if text in self.constants:
                return self.constants[text]
            if text in self.program.labels:
                return self.program.labels[text][1]
            raise LineError("unknown name '%s'" % text)
        return parse_number(text)

    def register(self, text):
        match = REGISTER.match(text.strip())
        if not match:
            raise LineError("expected a register r0 to r7, got '%s'" % text.strip())
        return int(match.group(1))

    def address_register(self, text):
        match = ADDRESS_REGISTER.match(text.strip())
        if not match:
            raise LineError("expected an address register a0 to a3, got '%s'" % text.strip())
        return int(match.group(1))

    def target(self, text, bank):
        text = text.strip()
        if text in self.program.labels:
            label_bank, address = self.program.labels[text]
            if label_bank != bank:
                raise LineError("label '%s' is in bank %d" % (text, label_bank))
            return address
        return check_range(self.value(text), 0, 255, "bundle address")

    def lines(self, text):
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if line:
                yield number, line

    def run(self, text):
        self.first_pass(text)
        if not self.errors:
            self.second_pass(text)
        if self.errors:
            raise AsmError(self.errors)
        return self.program

    # labels, constants and bundle addresses
    def first_pass(self, text):
        bank, pc = 0, 0
        next_address = [0, 0]
        for number, line in self.lines(text):
            try:
                if line.endswith(":") and NAME.match(line[:-1].strip()):
                    name = line[:-1].strip()
                    if name in self.program.labels or name in self.constants:
                        raise LineError("'%s' is defined twice" % name)
                    self.program.labels[name] = (bank, pc)
                    continue
                if line.startswith("."):
                    directive, _, rest = line.partition(" ")
                    operands = split_operands(rest)
                    if directive == ".bank":
                        self.expect(operands, 1, directive)
                        next_address[bank] = pc
                        bank = check_range(self.value(operands[0]), 0, 1, "bank")
                        pc = next_address[bank]
                    elif directive == ".org":
                        self.expect(operands, 1, directive)
                        pc = check_range(self.value(operands[0]), 0, 255, "address")
                    elif directive == ".equ":
                        self.expect(operands, 2, directive)
                        name = operands[0]
                        if not NAME.match(name) or REGISTER.match(name) or ADDRESS_REGISTER.match(name):
                            raise LineError("bad constant name '%s'" % name)
                        if name in self.constants or name in self.program.labels:
                            raise LineError("'%s' is defined twice" % name)
                        self.constants[name] = self.value(operands[1])
                    elif directive == ".raw":
                        pc += 1
                    elif directive not in (".data", ".launch"):
                        raise LineError("unknown directive '%s'" % directive)
                    continue
                pc += 1
            except LineError as error:
                self.error(number, str(error))

    def expect(self, operands, count, what, optional=0):
        if not count <= len(operands) <= count + optional:
            raise LineError("%s takes %d operands" % (what, count))

    def place(self, number, bank, pc, word, text):
        if pc > 255:
            raise LineError("bank %d is full" % bank)
        if pc in self.program.imem[bank]:
            raise LineError("bank %d address %d already holds a bundle (line %d)"
                            % (bank, pc, self.program.source[(bank, pc)][0]))
        self.program.imem[bank][pc] = word
        self.program.source[(bank, pc)] = (number, text)

    def second_pass(self, text):
        bank, pc = 0, 0
        next_address = [0, 0]
        for number, line in self.lines(text):
            try:
                if line.endswith(":") and NAME.match(line[:-1].strip()):
                    continue
                if line.startswith("."):
                    directive, _, rest = line.partition(" ")
                    operands = split_operands(rest)
                    if directive == ".bank":
                        next_address[bank] = pc
                        bank = self.value(operands[0])
                        pc = next_address[bank]
                    elif directive == ".org":
                        pc = self.value(operands[0])
                    elif directive == ".raw":
                        self.expect(operands, 1, directive)
                        digits = operands[0].replace("_", "")
                        if not re.fullmatch(r"[0-9A-Fa-f]{32}", digits):
                            raise LineError(".raw takes 32 hexadecimal digits")
                        self.place(number, bank, pc, int(digits, 16), line)
                        pc += 1
                    elif directive == ".data":
                        self.data(operands)
                    elif directive == ".launch":
                        self.launch(operands, number)
                    continue
                self.place(number, bank, pc, self.bundle(line, pc, bank), line)
                pc += 1
            except LineError as error:
                self.error(number, str(error))
            except ValueError as error:
                self.error(number, str(error))

    def data(self, operands):
        if len(operands) < 2:
            raise LineError(".data takes a lane address and at least one value")
        lane = check_range(self.value(operands[0]), 0, isa.LMEM_LANES - 1, "lane address")
        for offset, text in enumerate(operands[1:]):
            address = lane + offset
            if address >= isa.LMEM_LANES:
                raise LineError("data runs past lane 4095")
            value = check_range(self.value(text), -32768, 65535, "data value") & isa.MASK16
            if address in self.program.data and self.program.data[address] != value:
                raise LineError("lane %d is given twice" % address)
            self.program.data[address] = value

    def launch(self, operands, number):
        self.expect(operands, 3, ".launch", optional=1)
        thread = check_range(self.value(operands[0]), 0, 7, "thread")
        start = self.target(operands[1], thread % 2)
        argument = check_range(self.value(operands[2]), -(1 << 31), (1 << 32) - 1, "argument")
        group = 0
        if len(operands) == 4:
            group = check_range(self.value(operands[3]), 0, 0xFFFF, "group")
        self.program.launches.append(Launch(thread, start, argument & isa.MASK32, group, number))

    def bundle(self, line, pc, bank):
        check = True
        if line.startswith("!"):
            check = False
            line = line[1:].strip()
        slots = [None] * isa.SLOTS
        pending = []
        if line != "nop":
            for text in line.split("|"):
                text = text.strip()
                if not text:
                    raise LineError("empty operation between '|'")
                mnemonic, _, rest = text.partition(" ")
                match = MNEMONIC.match(mnemonic)
                if not match:
                    raise LineError("bad mnemonic '%s'" % mnemonic)
                name, unit = match.group(1), match.group(2)
                slot, word = self.operation(name, unit, split_operands(rest), bank)
                if slot is None:
                    pending.append((name, word))
                    continue
                if slots[slot] is not None:
                    raise LineError("two operations for slot %d" % slot)
                slots[slot] = word
            for name, word in pending:
                free = [s for s in (isa.SLOT_MAC0, isa.SLOT_MAC1) if slots[s] is None]
                if not free:
                    raise LineError("more than two multiply-add operations")
                slots[free[0]] = word
        word = isa.join_bundle([0 if w is None else w for w in slots])
        if check:
            errors = isa.decode_bundle(word, pc).errors
            if errors:
                raise LineError("illegal bundle: " + "; ".join(errors))
        return word

    def operation(self, name, unit, operands, bank):
        if unit is not None and name not in ("mac4", "macp", "macd"):
            raise LineError("'.%s' applies to multiply-add operations only" % unit)
        if name in ("mac4", "macp", "macd"):
            return (None if unit is None else int(unit)), self.mac(name, operands)
        if name == "shuf":
            self.expect(operands, 4, name)
            lanes = operands[3].strip()
            if not (lanes.startswith("[") and lanes.endswith("]")):
                raise LineError("shuf lanes go in brackets")
            items = [item.strip() for item in lanes[1:-1].split(",")]
            if len(items) != 4:
                raise LineError("shuf takes four lanes")
            select = [None if item == "z" else check_range(self.value(item), 0, 7, "lane") for item in items]
            return isa.SLOT_SHUF, isa.encode_shuf(self.register(operands[0]), self.register(operands[1]),
                                                  self.register(operands[2]), select)
        if name == "br":
            self.expect(operands, 1, name)
            return isa.SLOT_SHUF, isa.encode_br(0, 0, self.target(operands[0], bank))
        if name in ("bnz", "bz", "bneg"):
            self.expect(operands, 2, name)
            cond = isa.BRANCH_CONDITIONS.index(name)
            return isa.SLOT_SHUF, isa.encode_br(cond, self.register(operands[0]), self.target(operands[1], bank))
        if name == "loop":
            self.expect(operands, 2, name)
            count = check_range(self.value(operands[0]), 0, 1023, "loop count")
            return isa.SLOT_SHUF, isa.encode_loop(count, self.target(operands[1], bank))
        if name == "end":
            self.expect(operands, 0, name)
            return isa.SLOT_SHUF, isa.encode_end()
        if name in ("ld", "ldw"):
            self.expect(operands, 3, name)
            return isa.SLOT_LS, isa.encode_ls(name, self.address_register(operands[1]),
                                              inc=self.value(operands[2]), rd=self.register(operands[0]))
        if name == "st":
            self.expect(operands, 3, name)
            return isa.SLOT_LS, isa.encode_ls(name, self.address_register(operands[1]),
                                              inc=self.value(operands[2]), rs=self.register(operands[0]))
        if name == "seta":
            self.expect(operands, 2, name)
            value = check_range(self.value(operands[1]), 0, isa.LMEM_LANES - 1, "address")
            return isa.SLOT_LS, isa.encode_ls(name, self.address_register(operands[0]), value=value)
        raise LineError("unknown operation '%s'" % name)

    def mac(self, name, operands):
        if len(operands) < 2:
            raise LineError("%s takes ra, rb and flags" % name)
        ra, rb = self.register(operands[0]), self.register(operands[1])
        options = dict(offset=4, delay=False, zero=False, form=0, shift=0, half=0, negate=False, rd=0)
        seen = set()
        for flag in operands[2:]:
            key, equals, text = flag.partition("=")
            key = key.strip()
            if key in seen:
                raise LineError("flag '%s' given twice" % key)
            seen.add(key)
            if not equals and key in ("d", "z"):
                options["delay" if key == "d" else "zero"] = True
            elif not equals and key == "n":
                if name != "macd":
                    raise LineError("n applies to macd only")
                options["negate"] = True
            elif equals and key == "o":
                options["offset"] = check_range(self.value(text), 0, 7, "window offset")
            elif equals and key == "h":
                if name != "macd":
                    raise LineError("h= applies to macd only")
                options["half"] = check_range(self.value(text), 0, 1, "coefficient pair")
            elif equals and key == "rd":
                options["rd"] = self.register(text)
            elif equals and key == "rf":
                options["form"] = check_range(self.value(text), 1, 3, "result form")
            elif equals and key == "sh":
                options["shift"] = check_range(self.value(text), 0, 15, "shift")
            else:
                raise LineError("unknown flag '%s'" % flag.strip())
        if ("rd" in seen) != ("rf" in seen):
            raise LineError("rd= and rf= go together")
        return isa.encode_mac(name, ra, rb, **options)


def assemble(text, filename="<input>"):
    return Assembler(filename).run(text)


def assemble_file(path):
    with open(path) as handle:
        return assemble(handle.read(), path)


def listing(program):
    lines = []
    for bank in (0, 1):
        for address in sorted(program.imem[bank]):
            word = program.imem[bank][address]
            number, text = program.source[(bank, address)]
            lines.append("bank %d %3d  %032x  line %-4d %s" % (bank, address, word, number, text))
    words = program.lmem_words()
    for index, word in enumerate(words):
        if word:
            lines.append("lmem word %4d (lane %4d)  %016x" % (index, 4 * index, word))
    for launch in program.launches:
        lines.append("launch thread %d start %d argument 0x%08x group %d  message %012x"
                     % (launch.thread, launch.start, launch.argument, launch.group, launch.message))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Hauyne-VPU assembler")
    parser.add_argument("source")
    arguments = parser.parse_args()
    try:
        program = assemble_file(arguments.source)
    except AsmError as error:
        print(error, file=sys.stderr)
        return 1
    except OSError as error:
        print(error, file=sys.stderr)
        return 1
    print(listing(program))
    return 0


if __name__ == "__main__":
    sys.exit(main())
