#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

import hv_asm
import hv_cycle
import hv_isa as isa
import hv_iss

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = os.path.join(ROOT, "tests", "cases", "src")

REGION = 0x300
DATA_LANES = 0x80
RESULT_OFFSET = 0x100
CODE_SPAN = 128
HAZARD_DISTANCES = range(7)
CYCLE_LIMIT = 3000


def region_of(thread):
    return 0x100 + REGION * thread


class ThreadWriter:
    def __init__(self, rng, thread, prefix):
        self.rng = rng
        self.thread = thread
        self.prefix = prefix
        self.lines = []
        self.labels = 0
        base = region_of(thread)
        self.load_range = (base, base + DATA_LANES - 8)
        self.store_range = (base + RESULT_OFFSET, base + REGION - 8)
        self.load_address = None
        self.store_address = None

    def label(self):
        self.labels += 1
        return "%s_%d" % (self.prefix, self.labels)

    def emit(self, text):
        self.lines.append("    " + text)

    def mark(self, name):
        self.lines.append("%s:" % name)

    # operations
    def mac(self, unit):
        rng = self.rng
        name = rng.choice(("mac4", "macp", "macd"))
        parts = ["%s.%d r%d, r%d" % (name, unit, rng.randrange(8), rng.randrange(8))]
        if rng.random() < 0.6:
            parts.append("o=%d" % rng.randrange(8))
        if name == "macd" and rng.random() < 0.5:
            parts.append("h=1")
        if rng.random() < 0.4:
            parts.append("d")
        if rng.random() < 0.3:
            parts.append("z")
        if rng.random() < 0.55:
            parts.append("rd=r%d, rf=%d" % (rng.randrange(8), rng.randint(1, 3)))
            if rng.random() < 0.7:
                parts.append("sh=%d" % rng.randrange(16))
        return ", ".join(parts)

    def shuf(self):
        rng = self.rng
        lanes = ["z" if rng.random() < 0.15 else str(rng.randrange(8)) for _ in range(4)]
        return "shuf r%d, r%d, r%d, [%s]" % (rng.randrange(8), rng.randrange(8), rng.randrange(8), ", ".join(lanes))

    def step(self, address, bounds):
        low, high = bounds
        choices = [inc for inc in range(-6, 7) if low <= address + inc <= high]
        return self.rng.choice(choices)

    def memory(self):
        rng = self.rng
        kind = rng.choice(("ld", "ld", "ldw", "st", "st"))
        if kind == "st":
            if self.store_address is None:
                return None
            inc = self.step(self.store_address, self.store_range)
            self.store_address += inc
            return "st r%d, a3, %d" % (rng.randrange(8), inc)
        if self.load_address is None:
            return None
        inc = self.step(self.load_address, self.load_range)
        self.load_address += inc
        rd = rng.randrange(0, 8, 2) if kind == "ldw" else rng.randrange(8)
        return "%s r%d, a2, %d" % (kind, rd, inc)

    def bundle_text(self, ops):
        return " | ".join(ops) if ops else "nop"

    def legal(self, ops):
        # labels are not placed yet, so a far address stands in for them
        text = re.sub(r"\bt\d+_\w+", "255", self.bundle_text(ops))
        try:
            word = hv_asm.Assembler("<generated>").bundle(text, 0, 0)
        except (hv_asm.LineError, ValueError):
            return False
        return isa.decode_bundle(word).legal

    def random_bundle(self, memory=True, control=None):
        rng = self.rng
        while True:
            ops = []
            if rng.random() < 0.75:
                ops.append(self.mac(0))
            if rng.random() < 0.65:
                ops.append(self.mac(1))
            if control:
                ops.append(control)
            elif rng.random() < 0.35:
                ops.append(self.shuf())
            saved = (self.load_address, self.store_address)
            if memory and rng.random() < 0.6:
                access = self.memory()
                if access:
                    ops.append(access)
            while ops and not self.legal(ops):
                ops.pop(rng.randrange(len(ops)))
            if control and control not in ops:
                self.load_address, self.store_address = saved
                continue
            if not any(op.startswith(("ld", "st")) for op in ops):
                self.load_address, self.store_address = saved
            return self.bundle_text(ops)

    def reset_pointers(self):
        low = self.rng.randrange(self.load_range[0], self.load_range[1] + 1)
        high = self.rng.randrange(self.store_range[0], self.store_range[1] + 1)
        self.emit(self.with_ops("seta a2, %d" % low))
        self.emit(self.with_ops("seta a3, %d" % high))
        self.load_address, self.store_address = low, high

    def with_ops(self, access):
        while True:
            ops = []
            if self.rng.random() < 0.6:
                ops.append(self.mac(self.rng.randrange(2)))
            ops.append(access)
            if self.legal(ops):
                return self.bundle_text(ops)

    # program pieces
    def straight(self, count):
        for _ in range(count):
            self.emit(self.random_bundle())

    def loop(self):
        rng = self.rng
        count = rng.randint(1, 8)
        end = self.label()
        if rng.random() < 0.3:
            # one-bundle body, kept clear of memory so its addresses stay put
            self.emit(self.random_bundle(memory=False, control="loop %d, %s" % (count, end)))
            self.mark(end)
            self.emit(self.random_bundle(memory=False))
            return
        self.emit(self.random_bundle(memory=False, control="loop %d, %s" % (count, end)))
        self.reset_pointers()
        body = rng.randint(1, 4)
        for index in range(body):
            if index == body - 1:
                self.mark(end)
            self.emit(self.random_bundle())

    def branch(self):
        rng = self.rng
        target = self.label()
        kind = rng.choice(("br", "bnz", "bz", "bneg", "bnz", "bz"))
        control = "br %s" % target if kind == "br" else "%s r%d, %s" % (kind, rng.randrange(8), target)
        self.emit(self.random_bundle(control=control))
        if kind == "br" and rng.random() < 0.5:
            self.lines.append("!   ldw r%d, a2, 0" % rng.randrange(1, 8, 2))
        for _ in range(rng.randint(0, 3)):
            self.emit(self.random_bundle())
        self.mark(target)
        self.reset_pointers()

    def body(self, pieces):
        self.reset_pointers()
        for _ in range(4):
            self.emit(self.random_bundle(memory=self.rng.random() < 0.5))
        for _ in range(pieces):
            choice = self.rng.random()
            if choice < 0.35:
                self.loop()
            elif choice < 0.7:
                self.branch()
            else:
                self.straight(self.rng.randint(1, 4))

    def finish(self, illegal=False):
        if illegal:
            self.lines.append("!   loop 0, %s_stop" % self.prefix)
            self.mark("%s_stop" % self.prefix)
            self.emit("end")
            return
        self.emit(self.random_bundle(control="end"))


def data_block(rng, thread):
    base = region_of(thread)
    values = []
    for _ in range(DATA_LANES):
        if rng.random() < 0.25:
            values.append(rng.choice((0x7FFF, 0x8000, 0x0001, 0xFFFF, 0)))
        elif rng.random() < 0.5:
            values.append(rng.randrange(-256, 256) & 0xFFFF)
        else:
            values.append(rng.randrange(0x10000))
    lines = []
    for offset in range(0, DATA_LANES, 8):
        lines.append(".data 0x%03x, %s" % (base + offset, ", ".join("0x%04x" % v for v in values[offset:offset + 8])))
    return lines


def build(seed, attempt):
    rng = random.Random(seed * 1000 + attempt)
    lines = ["# generated by model/gen_random.py, seed %d" % seed, ""]
    for thread in range(4):
        lines += data_block(rng, thread)
    lines.append("")

    entries = {}
    code = {0: [], 1: []}
    for thread in range(4):
        bank = thread % 2
        origin = CODE_SPAN * (thread // 2)
        writer = ThreadWriter(rng, thread, "t%d" % thread)
        code[bank].append(".org %d" % origin)
        first = "t%d_start" % thread
        second = "t%d_again" % thread
        writer.mark(first)
        writer.body(rng.randint(8, 12))
        writer.finish(illegal=(seed % 2 == 0 and thread == 3))
        writer.mark(second)
        writer.body(rng.randint(1, 3))
        writer.finish()
        bundles = sum(1 for line in writer.lines if not line.endswith(":"))
        if bundles > CODE_SPAN:
            return None
        code[bank] += writer.lines
        entries[thread] = (first, second)

    for thread in range(4):
        base = region_of(thread)
        argument = ((base + RESULT_OFFSET) << 16) | base | (rng.randrange(16) << 12)
        lines.append(".launch %d, %s, 0x%08x, 0" % (thread, entries[thread][0], argument))
    lines.append(".launch %d, %s, 0x%08x, 1" % (0, entries[0][1], rng.randrange(1 << 32)))
    lines.append(".launch %d, %s, 0x%08x, 1" % (1, entries[1][1], rng.randrange(1 << 32)))
    lines.append(".launch %d, %s, 0x%08x, 1" % (1, entries[1][0], rng.randrange(1 << 32)))
    lines.append(".launch %d, 0x40, 0x%08x, 1" % (6 + seed % 2, rng.randrange(1 << 32)))
    lines.append("")
    for bank in (0, 1):
        lines.append(".bank %d" % bank)
        lines += code[bank]
        lines.append("")
    return "\n".join(lines) + "\n"


def hazard_distances(result):
    seen = set()
    machine = result.machine
    for run in result.runs:
        if not run.trace:
            continue
        last_write = {}
        for position, (pc, _) in enumerate(run.trace):
            bundle = machine.bundle(run.thread % 2, pc)
            reads = {r for op in bundle.ops for r in op.reads}
            writes = {r for op in bundle.ops for r in op.writes}
            if reads & writes:
                seen.add(0)
            for register in reads:
                if register in last_write and position - last_write[register] <= 6:
                    seen.add(position - last_write[register])
            for op in bundle.ops:
                for register in op.writes:
                    last_write[register] = position
    return seen


def branch_outcomes(result):
    taken = not_taken = 0
    machine = result.machine
    for run in result.runs:
        trace = run.trace or []
        for (pc, _), (following, _) in zip(trace, trace[1:]):
            bundle = machine.bundle(run.thread % 2, pc)
            op = bundle.find("br")
            if op is None:
                continue
            if following == op.target and op.target != (pc + 1) % isa.IMEM_WORDS:
                taken += 1
            else:
                not_taken += 1
    return taken, not_taken


def accepted(text):
    try:
        program = hv_asm.assemble(text)
        result = hv_iss.run_program(program, trace=True, limit=20000)
    except (hv_asm.AsmError, hv_iss.IssError):
        return None, "does not assemble or does not end"
    if result.conflicts:
        return None, "threads share memory"
    for run in result.runs:
        if run.status in (isa.STATUS_ENDED, isa.STATUS_ILLEGAL) and run.trace is not None:
            base = region_of(run.thread)
            words = run.reads | run.writes
            if words and not all(base // 4 <= w < (base + REGION) // 4 for w in words):
                return None, "a thread leaves its region"
    distances = hazard_distances(result)
    if not set(HAZARD_DISTANCES) <= distances:
        return None, "hazard distances %s missing" % sorted(set(HAZARD_DISTANCES) - distances)
    taken, not_taken = branch_outcomes(result)
    if not taken or not not_taken:
        return None, "branches all go one way"
    report, _ = hv_cycle.simulate(program)
    if report.cycles > CYCLE_LIMIT:
        return None, "too long (%d cycles)" % report.cycles
    return (result, report, distances, taken, not_taken), None


def main():
    parser = argparse.ArgumentParser(description="write tests/cases/src/random_N.s from seed N")
    parser.add_argument("seeds", nargs="+", type=int)
    arguments = parser.parse_args()
    for seed in arguments.seeds:
        for attempt in range(200):
            text = build(seed, attempt)
            if text is None:
                outcome, reason = None, "code too long"
                continue
            outcome, reason = accepted(text)
            if outcome:
                break
        else:
            print("error: seed %d: no accepted program (%s)" % (seed, reason), file=sys.stderr)
            return 1
        result, report, distances, taken, not_taken = outcome
        path = os.path.join(SOURCES, "random_%d.s" % seed)
        with open(path, "w") as handle:
            handle.write(text)
        statuses = ",".join(str(run.status) for run in result.runs)
        print("random_%d: attempt %d, %d counted operations, %d model cycles, statuses %s, branches taken %d "
              "and not taken %d" % (seed, attempt, result.ops, report.cycles, statuses, taken, not_taken))
    return 0


if __name__ == "__main__":
    sys.exit(main())
