from dataclasses import dataclass

SLOTS = 4
SLOT_MAC0, SLOT_MAC1, SLOT_SHUF, SLOT_LS = range(SLOTS)

IMEM_WORDS = 256
LMEM_LANES = 4096
LMEM_WORDS = 1024
REGISTERS = 8
ADDRESS_REGISTERS = 4

MAC_OPCODES = {0: "nop", 1: "mac4", 2: "macp", 3: "macd"}
SHUF_OPCODES = {0: "nop", 1: "shuf", 8: "br", 9: "loop", 10: "end"}
LS_OPCODES = {0: "nop", 1: "ld", 2: "ldw", 3: "st", 4: "seta"}
SLOT_OPCODES = (MAC_OPCODES, MAC_OPCODES, SHUF_OPCODES, LS_OPCODES)

COUNTED = {"mac4", "macp", "macd", "shuf", "ld", "ldw", "st"}
BRANCH_CONDITIONS = ("br", "bnz", "bz", "bneg")

STATUS_ENDED = 0
STATUS_ILLEGAL = 1
STATUS_BUSY = 2
STATUS_NO_THREAD = 3

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def lanes16(word):
    return [signed(word >> (16 * j), 16) for j in range(4)]


def pack16(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & MASK16) << (16 * j)
    return word


def lanes32(word):
    return [signed(word >> (32 * k), 32) for k in range(2)]


def pack32(values):
    return (values[0] & MASK32) | ((values[1] & MASK32) << 32)


def sat16(value):
    return max(-32768, min(32767, value))


@dataclass(frozen=True)
class Op:
    slot: int
    word: int
    name: str
    reads: tuple = ()
    writes: tuple = ()
    rd: int = 0
    ra: int = 0
    rb: int = 0
    offset: int = 4
    delay: bool = False
    zero: bool = False
    form: int = 0
    shift: int = 0
    half: int = 0
    negate: bool = False
    select: int = 0
    cond: int = 0
    target: int = 0
    count: int = 0
    end: int = 0
    an: int = 0
    inc: int = 0
    rs: int = 0
    value: int = 0

    @property
    def counted(self):
        return self.name in COUNTED

    @property
    def control(self):
        return self.name in ("br", "loop", "end")


def decode_slot(slot, word):
    opcode = bits(word, 31, 28)
    name = SLOT_OPCODES[slot].get(opcode)
    if name is None:
        return Op(slot, word, "illegal")
    if name == "nop":
        return Op(slot, word, "nop")

    if slot in (SLOT_MAC0, SLOT_MAC1):
        rd, ra, rb = bits(word, 27, 25), bits(word, 24, 22), bits(word, 21, 19)
        form = bits(word, 13, 12)
        return Op(slot, word, name, reads=tuple(sorted({ra, rb})),
                  writes=(rd,) if form else (), rd=rd, ra=ra, rb=rb,
                  offset=bits(word, 18, 16), delay=bool(bits(word, 15, 15)),
                  zero=bool(bits(word, 14, 14)), form=form,
                  shift=bits(word, 11, 8), half=bits(word, 7, 7), negate=bool(bits(word, 6, 6)))

    if slot == SLOT_SHUF:
        if name == "shuf":
            rd, ra, rb = bits(word, 27, 25), bits(word, 24, 22), bits(word, 21, 19)
            return Op(slot, word, name, reads=tuple(sorted({ra, rb})), writes=(rd,),
                      rd=rd, ra=ra, rb=rb, select=bits(word, 18, 3))
        if name == "br":
            cond, ra = bits(word, 27, 26), bits(word, 24, 22)
            return Op(slot, word, name, reads=(ra,) if cond else (), ra=ra,
                      cond=cond, target=bits(word, 7, 0))
        if name == "loop":
            return Op(slot, word, name, count=bits(word, 27, 18), end=bits(word, 7, 0))
        return Op(slot, word, name)

    an, inc = bits(word, 24, 23), signed(bits(word, 22, 11), 12)
    if name == "ld":
        rd = bits(word, 27, 25)
        return Op(slot, word, name, writes=(rd,), rd=rd, an=an, inc=inc)
    if name == "ldw":
        rd = bits(word, 27, 25)
        return Op(slot, word, name, writes=(rd, (rd + 1) % REGISTERS), rd=rd, an=an, inc=inc)
    if name == "st":
        rs = bits(word, 10, 8)
        return Op(slot, word, name, reads=(rs,), rs=rs, an=an, inc=inc)
    return Op(slot, word, name, an=an, value=bits(word, 22, 11))


def split_bundle(bundle):
    return [(bundle >> (32 * s)) & MASK32 for s in range(SLOTS)]


def join_bundle(slots):
    bundle = 0
    for s, word in enumerate(slots):
        bundle |= (word & MASK32) << (32 * s)
    return bundle


@dataclass(frozen=True)
class Bundle:
    word: int
    ops: tuple
    errors: tuple

    @property
    def legal(self):
        return not self.errors

    @property
    def active(self):
        return [op for op in self.ops if op.name != "nop"]

    def find(self, *names):
        for op in self.ops:
            if op.name in names:
                return op
        return None


def check_bundle(ops, pc):
    errors = []
    for op in ops:
        if op.name == "illegal":
            errors.append("slot %d: unknown opcode %d" % (op.slot, bits(op.word, 31, 28)))

    reads = set()
    writes = []
    for op in ops:
        reads.update(op.reads)
        writes.extend(op.writes)
    if len(reads) > 4:
        errors.append("reads %d general registers, at most 4" % len(reads))
    if len(writes) > 2:
        errors.append("writes %d general registers, at most 2" % len(writes))
    if len(set(writes)) != len(writes):
        errors.append("writes one register twice")

    for op in ops:
        if op.name == "loop":
            if op.count == 0:
                errors.append("loop count is zero")
            if op.end < (pc + 1) % IMEM_WORDS:
                errors.append("loop end %d is below the next bundle" % op.end)
        if op.name == "ldw" and op.rd % 2:
            errors.append("ldw destination r%d is odd" % op.rd)
    return errors


def decode_bundle(bundle, pc=0):
    ops = tuple(decode_slot(s, word) for s, word in enumerate(split_bundle(bundle)))
    return Bundle(bundle, ops, tuple(check_bundle(ops, pc)))


def field(value, high, low, name="field"):
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError("%s %d does not fit in %d bits" % (name, value, width))
    return value << low


def signed_field(value, high, low, name="field"):
    width = high - low + 1
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError("%s %d does not fit in signed %d bits" % (name, value, width))
    return (value & ((1 << width) - 1)) << low


def encode_mac(name, ra, rb, rd=0, offset=4, delay=False, zero=False, form=0, shift=0, half=0, negate=False):
    opcode = {"mac4": 1, "macp": 2, "macd": 3}[name]
    return (field(opcode, 31, 28) | field(rd, 27, 25, "rd") | field(ra, 24, 22, "ra")
            | field(rb, 21, 19, "rb") | field(offset, 18, 16, "offset")
            | field(int(delay), 15, 15) | field(int(zero), 14, 14)
            | field(form, 13, 12, "rf") | field(shift, 11, 8, "sh") | field(half, 7, 7, "h") | field(int(negate), 6, 6))


def encode_shuf(rd, ra, rb, lanes):
    select = 0
    for j, lane in enumerate(lanes):
        select |= (8 if lane is None else lane) << (4 * j)
    return (field(1, 31, 28) | field(rd, 27, 25, "rd") | field(ra, 24, 22, "ra")
            | field(rb, 21, 19, "rb") | field(select, 18, 3, "sel"))


def encode_br(cond, ra, target):
    return field(8, 31, 28) | field(cond, 27, 26) | field(ra, 24, 22, "ra") | field(target, 7, 0, "target")


def encode_loop(count, end):
    return field(9, 31, 28) | field(count, 27, 18, "count") | field(end, 7, 0, "end")


def encode_end():
    return field(10, 31, 28)


def encode_ls(name, an, inc=0, rd=0, rs=0, value=0):
    opcode = {"ld": 1, "ldw": 2, "st": 3, "seta": 4}[name]
    word = field(opcode, 31, 28) | field(an, 24, 23, "address register")
    if name == "seta":
        return word | field(value, 22, 11, "value")
    word |= signed_field(inc, 22, 11, "increment")
    if name == "st":
        return word | field(rs, 10, 8, "rs")
    return word | field(rd, 27, 25, "rd")


def format_op(op):
    if op.name in ("nop", "illegal"):
        return op.name
    if op.name in ("mac4", "macp", "macd"):
        text = "%s.%d r%d, r%d" % (op.name, op.slot, op.ra, op.rb)
        flags = []
        if op.offset != 4:
            flags.append("o=%d" % op.offset)
        if op.name == "macd" and op.half:
            flags.append("h=1")
        if op.name == "macd" and op.negate:
            flags.append("n")
        if op.delay:
            flags.append("d")
        if op.zero:
            flags.append("z")
        if op.form:
            flags.append("rd=r%d, rf=%d" % (op.rd, op.form))
        if op.shift:
            flags.append("sh=%d" % op.shift)
        return ", ".join([text] + flags)
    if op.name == "shuf":
        lanes = []
        for j in range(4):
            nibble = (op.select >> (4 * j)) & 0xF
            lanes.append("z" if nibble & 8 else str(nibble & 7))
        return "shuf r%d, r%d, r%d, [%s]" % (op.rd, op.ra, op.rb, ", ".join(lanes))
    if op.name == "br":
        if op.cond == 0:
            return "br %d" % op.target
        return "%s r%d, %d" % (BRANCH_CONDITIONS[op.cond], op.ra, op.target)
    if op.name == "loop":
        return "loop %d, %d" % (op.count, op.end)
    if op.name == "end":
        return "end"
    if op.name == "seta":
        return "seta a%d, %d" % (op.an, op.value)
    if op.name == "st":
        return "st r%d, a%d, %d" % (op.rs, op.an, op.inc)
    return "%s r%d, a%d, %d" % (op.name, op.rd, op.an, op.inc)


def format_bundle(bundle):
    active = [format_op(op) for op in bundle.ops if op.name != "nop"]
    return " | ".join(active) if active else "nop"
