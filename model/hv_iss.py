#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import hv_isa as isa
from hv_isa import lanes16, lanes32, pack16, pack32, sat16, signed

IDLE, RUNNING = 0, 1
BUNDLE_LIMIT = 1_000_000


class IssError(Exception):
    pass


@dataclass
class Loop:
    active: bool = False
    start: int = 0
    end: int = 0
    count: int = 0


@dataclass
class ThreadState:
    registers: list = field(default_factory=lambda: [0] * isa.REGISTERS)
    accumulators: list = field(default_factory=lambda: [0, 0])
    delays: list = field(default_factory=lambda: [0, 0])
    addresses: list = field(default_factory=lambda: [0] * isa.ADDRESS_REGISTERS)
    pc: int = 0
    loop: Loop = field(default_factory=Loop)


@dataclass
class ThreadRun:
    thread: int
    status: int
    pc: int
    argument: int
    bundles: int = 0
    ops: int = 0
    reads: set = field(default_factory=set)
    writes: set = field(default_factory=set)
    kinds: dict = field(default_factory=dict)
    trace: list = None
    saturated: bool = False

    @property
    def message(self):
        return ((self.thread & 7) | (int(self.saturated) << 3) | (self.status << 4) | ((self.pc & 0xFF) << 8)
                | ((self.argument & isa.MASK32) << 16))


@dataclass
class Conflict:
    group: int
    threads: tuple
    words: tuple

    def __str__(self):
        shown = ", ".join(str(w) for w in self.words[:8])
        more = " ..." if len(self.words) > 8 else ""
        return ("group %d: threads %d and %d touch local-store words %s%s with at least one store"
                % (self.group, self.threads[0], self.threads[1], shown, more))


def rounded(value, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    return (value + rounding) >> shift


def clamps(values):
    return any(sat16(value) != value for value in values)


# the last item is true when a value that the form keeps was clamped to its bound
def multiply_add(op, a_word, b_word, accumulator, delay):
    a = lanes16(a_word)
    window_lanes = lanes16(delay) + lanes16(b_word)
    w = [window_lanes[(op.offset + j) % 8] for j in range(4)]
    if op.zero:
        accumulator = 0

    saturated = False
    if op.name == "mac4":
        acc = lanes16(accumulator)
        sums = [acc[j] + ((a[j] * w[j]) >> 15) for j in range(4)]
        accumulator = pack16([sat16(value) for value in sums])
        saturated = clamps(sums)
    elif op.name == "macp":
        acc = lanes32(accumulator)
        accumulator = pack32([acc[k] + a[2 * k] * w[2 * k] + a[2 * k + 1] * w[2 * k + 1] for k in range(2)])
    else:
        c0, c1 = a[2 * op.half], a[2 * op.half + 1]
        acc = lanes32(accumulator)
        second = c0 * w[1] + c1 * w[2]
        accumulator = pack32([acc[0] + c0 * w[0] + c1 * w[1], acc[1] - second if op.negate else acc[1] + second])

    result = None
    if op.form == 1:
        acc = lanes32(accumulator)
        outputs = [rounded(acc[0], op.shift), rounded(acc[1], op.shift)]
        result = pack16([sat16(value) for value in outputs] + [0, 0])
        saturated = saturated or clamps(outputs)
    elif op.form == 2:
        acc = lanes32(accumulator)
        outputs = [rounded(acc[0] + acc[1], op.shift)]
        result = pack16([sat16(outputs[0]), 0, 0, 0])
        saturated = saturated or clamps(outputs)
    elif op.form == 3:
        result = accumulator
    return accumulator, (b_word if op.delay else delay), result, saturated


def shuffle(op, a_word, b_word):
    lanes = lanes16(a_word) + lanes16(b_word)
    out = []
    for j in range(4):
        nibble = (op.select >> (4 * j)) & 0xF
        out.append(0 if nibble & 8 else lanes[nibble & 7])
    return pack16(out)


def branch_taken(op, a_word):
    lane = signed(a_word, 16)
    return (op.cond == 0 or (op.cond == 1 and lane != 0) or (op.cond == 2 and lane == 0)
            or (op.cond == 3 and lane < 0))


class Machine:
    def __init__(self, imem0, imem1, lmem_words, threads=4):
        self.imem = [list(imem0), list(imem1)]
        self.lmem = list(lmem_words)
        self.thread_count = threads
        self.threads = [ThreadState() for _ in range(threads)]
        self.decoded = {}
        self.tracing = False

    def bundle(self, bank, pc):
        key = (bank, pc)
        if key not in self.decoded:
            self.decoded[key] = isa.decode_bundle(self.imem[bank][pc], pc)
        return self.decoded[key]

    def lane_word(self, lane):
        return (lane % isa.LMEM_LANES) // 4

    def load64(self, lane, run):
        value = 0
        for j in range(4):
            address = (lane + j) % isa.LMEM_LANES
            run.reads.add(address // 4)
            value |= ((self.lmem[address // 4] >> (16 * (address % 4))) & isa.MASK16) << (16 * j)
        return value

    def ls_word(self, bundle, state):
        op = bundle.ops[isa.SLOT_LS]
        if op.name in ("ld", "ldw", "st"):
            return self.lane_word(state.addresses[op.an])
        return None

    def launch(self, thread, start, argument):
        state = self.threads[thread]
        state.pc = start & 0xFF
        state.loop = Loop()
        state.addresses[0] = argument & 0xFFF
        state.addresses[1] = (argument >> 16) & 0xFFF

    def step(self, thread, run):
        state = self.threads[thread]
        pc = state.pc
        bundle = self.bundle(thread % 2, pc)
        run.bundles += 1
        if not bundle.legal:
            return isa.STATUS_ILLEGAL, pc

        next_pc = (pc + 1) % isa.IMEM_WORDS
        loop = state.loop
        if loop.active and pc == loop.end:
            if loop.count > 1:
                loop.count -= 1
                next_pc = loop.start
            else:
                loop.active = False
        setup = bundle.find("loop")
        if setup:
            state.loop = Loop(True, next_pc_of(pc), setup.end, setup.count)

        if run.trace is not None:
            run.trace.append((pc, self.ls_word(bundle, state)))

        registers = state.registers
        register_writes = []
        taken = None
        ended = False
        for op in bundle.ops:
            name = op.name
            if name == "nop":
                continue
            if op.counted:
                run.ops += 1
            run.kinds[name] = run.kinds.get(name, 0) + 1
            if name in ("mac4", "macp", "macd"):
                unit = op.slot
                accumulator, delay, result, saturated = multiply_add(op, registers[op.ra], registers[op.rb],
                                                                     state.accumulators[unit], state.delays[unit])
                state.accumulators[unit] = accumulator
                state.delays[unit] = delay
                run.saturated = run.saturated or saturated
                if result is not None:
                    register_writes.append((op.rd, result))
            elif name == "shuf":
                register_writes.append((op.rd, shuffle(op, registers[op.ra], registers[op.rb])))
            elif name == "br":
                if branch_taken(op, registers[op.ra]):
                    taken = op.target
            elif name == "end":
                ended = True
            elif name == "seta":
                state.addresses[op.an] = op.value
            elif name in ("ld", "ldw", "st"):
                lane = state.addresses[op.an]
                if name == "ld":
                    register_writes.append((op.rd, self.load64(lane, run)))
                elif name == "ldw":
                    base = lane & ~3
                    register_writes.append((op.rd, self.load64(base, run)))
                    register_writes.append((op.rd + 1, self.load64(base + 4, run)))
                else:
                    word = self.lane_word(lane)
                    run.writes.add(word)
                    self.lmem[word] = registers[op.rs]
                state.addresses[op.an] = (lane + op.inc) % isa.LMEM_LANES

        for register, value in register_writes:
            registers[register] = value & isa.MASK64
        if ended:
            return isa.STATUS_ENDED, pc
        state.pc = next_pc if taken is None else taken
        return None, None

    def run_thread(self, thread, start, argument, limit=BUNDLE_LIMIT):
        self.launch(thread, start, argument)
        run = ThreadRun(thread, 0, 0, argument)
        if self.tracing:
            run.trace = []
        while run.bundles < limit:
            status, pc = self.step(thread, run)
            if status is not None:
                run.status, run.pc = status, pc
                return run
        raise IssError("thread %d did not end within %d bundles" % (thread, limit))

    def run_launches(self, launches, limit=BUNDLE_LIMIT):
        order = sorted(range(len(launches)), key=lambda i: (launches[i].group, i))
        runs = [None] * len(launches)
        conflicts = []
        groups = []
        for index in order:
            launch = launches[index]
            if not groups or groups[-1][0] != launch.group:
                groups.append((launch.group, []))
            groups[-1][1].append(index)

        for group, members in groups:
            busy = set()
            group_runs = []
            for index in members:
                launch = launches[index]
                if launch.thread >= self.thread_count:
                    runs[index] = ThreadRun(launch.thread, isa.STATUS_NO_THREAD, launch.start, launch.argument)
                elif launch.thread in busy:
                    runs[index] = ThreadRun(launch.thread, isa.STATUS_BUSY, launch.start, launch.argument)
                else:
                    busy.add(launch.thread)
                    runs[index] = self.run_thread(launch.thread, launch.start, launch.argument, limit)
                    group_runs.append(runs[index])
            for i, first in enumerate(group_runs):
                for second in group_runs[i + 1:]:
                    common = (first.writes & (second.reads | second.writes)) | (second.writes & first.reads)
                    if common:
                        conflicts.append(Conflict(group, (first.thread, second.thread), tuple(sorted(common))))
        return runs, conflicts


def next_pc_of(pc):
    return (pc + 1) % isa.IMEM_WORDS


@dataclass
class CaseResult:
    runs: list
    conflicts: list
    lmem: list
    ops: int
    groups: int
    longest: int
    machine: Machine


def run_program(program, threads=4, limit=BUNDLE_LIMIT, trace=False):
    machine = Machine(program.image(0), program.image(1), program.lmem_words(), threads)
    machine.tracing = trace
    runs, conflicts = machine.run_launches(program.launches, limit)
    ops = sum(run.ops for run in runs)
    longest = max((run.bundles for run in runs), default=0)
    groups = len({launch.group for launch in program.launches})
    return CaseResult(runs, conflicts, machine.lmem, ops, groups, longest, machine)


def main():
    import hv_asm

    parser = argparse.ArgumentParser(description="Hauyne-VPU instruction-level model")
    parser.add_argument("source")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--registers", action="store_true", help="print every thread's registers at the end")
    arguments = parser.parse_args()
    try:
        program = hv_asm.assemble_file(arguments.source)
        result = run_program(program, arguments.threads)
    except (hv_asm.AsmError, IssError, OSError) as error:
        print(error, file=sys.stderr)
        return 1
    for launch, run in zip(program.launches, result.runs):
        print("launch line %d thread %d: status %d sat %d pc %d bundles %d ops %d retire %012x"
              % (launch.line, run.thread, run.status, int(run.saturated), run.pc, run.bundles, run.ops, run.message))
    print("counted operations %d" % result.ops)
    if arguments.registers:
        for thread, state in enumerate(result.machine.threads):
            print("thread %d: %s" % (thread, " ".join("%016x" % r for r in state.registers)))
            print("  acc %016x %016x delay %016x %016x a %s" % (
                state.accumulators[0], state.accumulators[1], state.delays[0], state.delays[1],
                " ".join("%03x" % a for a in state.addresses)))
    for conflict in result.conflicts:
        print("order-dependent: %s" % conflict)
    return 2 if result.conflicts else 0


if __name__ == "__main__":
    sys.exit(main())
