#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

import hv_isa as isa
import hv_iss

WRITE_LATENCY = 5
FORWARD_LATENCY = 3
FORWARDED = {"ld", "ldw", "shuf"}
FETCH_TO_ISSUE = 3
BRANCH_RESTART = 3
QUEUE_ENTRIES = 2
DMA_WAIT_LIMIT = 4

# dispatch assumptions: a launch reaches fetch 3 cycles after the port takes it, a retire
# message is on the port 2 cycles after the last write-back, and the control core sends the
# next group 4 cycles after it has taken the last retire message of the group before
LAUNCH_LATENCY = 3
RETIRE_LATENCY = 2
CONTROL_LATENCY = 4


@dataclass
class Entry:
    index: int
    pc: int
    ls_word: object
    ops: list
    ready: int
    issued: dict = field(default_factory=dict)
    illegal: bool = False
    readers: dict = field(default_factory=dict)

    def remaining(self):
        return [op for op in self.ops if op not in self.issued]


@dataclass
class Context:
    thread: int
    launch: int
    trace: list
    status: int
    start: int
    fetch_index: int = 0
    fetch_from: int = 0
    stopped: bool = False
    drop_at: int = -1
    queue: deque = field(default_factory=deque)
    busy: list = field(default_factory=lambda: [0] * isa.REGISTERS)
    done: bool = False
    retire_ready: int = None
    retired: int = None
    ops: int = 0


@dataclass
class DmaBeat:
    target: str
    address: int
    group: int = None
    earliest: int = 0
    granted: int = None


@dataclass
class Report:
    cycles: int = 0
    active_cycles: int = 0
    ops: int = 0
    first_launch: int = 0
    last_retire: int = 0
    slot_issues: list = field(default_factory=lambda: [0] * isa.SLOTS)
    group_spans: list = field(default_factory=list)
    dma_beats: int = 0
    ls_holds: int = 0
    dropped_fetches: int = 0
    history: list = field(default_factory=list)

    @property
    def ops_per_cycle(self):
        return self.ops / self.cycles if self.cycles else 0.0

    @property
    def ops_per_active_cycle(self):
        return self.ops / self.active_cycles if self.active_cycles else 0.0


def result_latency(op):
    return FORWARD_LATENCY if op.name in FORWARDED else WRITE_LATENCY


def bundle_ops(bundle):
    return [op for op in bundle.ops if op.name not in ("nop", "loop")]


def make_entry(machine, context, index, cycle):
    pc, ls_word = context.trace[index]
    bundle = machine.bundle(context.thread % 2, pc)
    ops = bundle_ops(bundle) if bundle.legal else []
    entry = Entry(index, pc, ls_word, ops, cycle + FETCH_TO_ISSUE, illegal=not bundle.legal)
    for op in ops:
        for register in op.reads:
            entry.readers.setdefault(register, []).append(op)
    return entry


def stops_fetch(machine, context, index):
    pc, _ = context.trace[index]
    bundle = machine.bundle(context.thread % 2, pc)
    return (not bundle.legal) or bundle.find("br", "end") is not None


def ls_banks(op, word):
    if word is None or op is None:
        return set()
    if op.name == "st":
        return {word % 4}
    if op.name in ("ld", "ldw"):
        return {word % 4, (word + 1) % 4}
    return set()


class CycleModel:
    def __init__(self, program, threads=4, dma=None, keep_history=False):
        self.program = program
        self.thread_count = threads
        result = hv_iss.run_program(program, threads, trace=True)
        self.result = result
        self.machine = result.machine
        self.dma = deque(dma or [])
        for beat in self.dma:
            if beat.group is not None:
                beat.earliest = 1 << 60
        self.keep_history = keep_history

    def contexts_for_group(self, members):
        contexts = []
        for index in members:
            launch = self.program.launches[index]
            run = self.result.runs[index]
            trace = list(run.trace or [])
            if run.status == isa.STATUS_ILLEGAL:
                trace.append((run.pc, None))
            contexts.append(Context(launch.thread, index, trace, run.status, launch.start))
        return contexts

    def run(self, start_cycle=0, limit=10_000_000):
        launches = self.program.launches
        order = sorted(range(len(launches)), key=lambda i: (launches[i].group, i))
        groups = []
        for index in order:
            if not groups or groups[-1][0] != launches[index].group:
                groups.append((launches[index].group, []))
            groups[-1][1].append(index)

        report = Report()
        report.first_launch = start_cycle
        cycle = start_cycle
        self.ls_hold_at = set()
        self.dma_waited = 0
        self.dma_turn = [False, False]
        self.fetch_pointer = [0, 0]
        self.e1_ls = {}
        for group, members in groups:
            contexts = self.contexts_for_group(members)
            group_start = cycle
            for beat in self.dma:
                if beat.group == group:
                    beat.earliest = group_start
            cycle = self.run_group(contexts, cycle, report, limit)
            report.group_spans.append((group, group_start, cycle))
            cycle += CONTROL_LATENCY
        report.last_retire = cycle - CONTROL_LATENCY
        report.cycles = report.last_retire - report.first_launch
        return report

    def run_group(self, contexts, cycle, report, limit):
        pending = list(contexts)
        active = {}
        launch_cycle = cycle
        for context in pending:
            if context.status in (isa.STATUS_BUSY, isa.STATUS_NO_THREAD):
                context.done = True
                context.retire_ready = launch_cycle + RETIRE_LATENCY
            else:
                context.fetch_from = launch_cycle + LAUNCH_LATENCY
                active[context.thread] = context
            launch_cycle += 1

        retire_port_free = cycle
        retired = 0
        while retired < len(contexts):
            if cycle > limit:
                raise RuntimeError("cycle model did not finish by cycle %d" % limit)
            if any(c.retired is None for c in contexts):
                report.active_cycles += 1

            self.fetch(cycle, active, report)
            self.issue(cycle, active, report)
            self.serve_dma(cycle, report)

            waiting = sorted((c for c in contexts if c.done and c.retired is None and c.retire_ready is not None
                              and c.retire_ready <= cycle), key=lambda c: (c.status not in (2, 3), c.thread))
            if waiting and cycle >= retire_port_free:
                context = waiting[0]
                context.retired = cycle
                retire_port_free = cycle + 1
                retired += 1
                if active.get(context.thread) is context:
                    del active[context.thread]
            cycle += 1
        return cycle

    def fetch(self, cycle, active, report):
        for bank in (0, 1):
            candidates = []
            for context in active.values():
                if context.thread % 2 != bank or context.done:
                    continue
                if cycle < context.fetch_from or len(context.queue) >= QUEUE_ENTRIES:
                    continue
                if context.stopped and context.drop_at != cycle:
                    continue
                if not context.stopped and context.fetch_index >= len(context.trace):
                    continue
                candidates.append(context)

            dma_wants = bool(self.dma) and self.dma[0].target == "imem%d" % bank and self.dma[0].earliest <= cycle
            if dma_wants and (not candidates or self.dma_turn[bank]):
                beat = self.dma.popleft()
                beat.granted = cycle
                report.dma_beats += 1
                self.dma_turn[bank] = False
                continue
            if not candidates:
                continue
            if dma_wants:
                self.dma_turn[bank] = True

            threads = sorted(c.thread for c in candidates)
            pointer = self.fetch_pointer[bank]
            chosen = next((t for t in threads if t > pointer), threads[0])
            self.fetch_pointer[bank] = chosen
            context = active[chosen]
            if context.stopped:
                report.dropped_fetches += 1
                continue
            entry = make_entry(self.machine, context, context.fetch_index, cycle)
            context.queue.append(entry)
            if stops_fetch(self.machine, context, context.fetch_index):
                context.stopped = True
                context.drop_at = cycle + 1
            context.fetch_index += 1

    def op_ready(self, context, entry, op, cycle):
        return all(context.busy[r] <= cycle for r in op.reads)

    def filler_ready(self, context, entry, op, cycle):
        if not self.op_ready(context, entry, op, cycle):
            return False
        for register in op.writes:
            for reader in entry.readers.get(register, []):
                if reader is op:
                    continue
                if reader not in entry.issued or entry.issued[reader] >= cycle:
                    return False
        if op.name == "end":
            for other in entry.ops:
                if other is not op and (other not in entry.issued or entry.issued[other] >= cycle):
                    return False
        return True

    def issue(self, cycle, active, report):
        order = [(cycle + i) % self.thread_count for i in range(self.thread_count)]
        heads = {}
        for thread in order:
            context = active.get(thread)
            if context is None or context.done or not context.queue:
                continue
            entry = context.queue[0]
            if entry.ready > cycle:
                continue
            heads[thread] = (context, entry)

        slots = [None] * isa.SLOTS
        hold = cycle in self.ls_hold_at
        if hold:
            report.ls_holds += 1
        issued_now = []

        whole = None
        for thread in order:
            if thread not in heads:
                continue
            context, entry = heads[thread]
            remaining = entry.remaining()
            if entry.illegal or not remaining:
                continue
            if hold and any(op.slot == isa.SLOT_LS for op in remaining):
                continue
            if all(self.op_ready(context, entry, op, cycle) for op in remaining):
                whole = thread
                for op in remaining:
                    slots[op.slot] = (context, entry, op)
                    issued_now.append((context, entry, op))
                break

        for slot in range(isa.SLOTS):
            if slots[slot] is not None or (slot == isa.SLOT_LS and hold):
                continue
            for thread in order:
                if thread == whole or thread not in heads:
                    continue
                context, entry = heads[thread]
                if entry.illegal:
                    continue
                candidate = next((op for op in entry.remaining() if op.slot == slot), None)
                if candidate is not None and self.filler_ready(context, entry, candidate, cycle):
                    slots[slot] = (context, entry, candidate)
                    issued_now.append((context, entry, candidate))
                    break

        counted = 0
        for context, entry, op in issued_now:
            entry.issued[op] = cycle
            report.slot_issues[op.slot] += 1
            # the last write in flight sets the wait, even when an older write would be later
            for register in op.writes:
                context.busy[register] = cycle + result_latency(op)
            if op.counted:
                counted += 1
                context.ops += 1
            if op.name == "br":
                context.stopped = False
                context.fetch_from = max(context.fetch_from, cycle + BRANCH_RESTART)
            if op.slot == isa.SLOT_LS:
                self.e1_ls[cycle + 2] = ls_banks(op, entry.ls_word)
        report.ops += counted
        if self.keep_history:
            report.history.append(counted)

        for thread, (context, entry) in heads.items():
            if entry.illegal:
                context.queue.popleft()
                context.done = True
                context.retire_ready = cycle + RETIRE_LATENCY
                continue
            if entry.remaining():
                continue
            context.queue.popleft()
            if any(op.name == "end" for op in entry.ops):
                last = max(entry.issued.values())
                context.done = True
                context.retire_ready = last + WRITE_LATENCY + RETIRE_LATENCY

    def serve_dma(self, cycle, report):
        if not self.dma or not self.dma[0].target == "lmem" or self.dma[0].earliest > cycle:
            self.e1_ls.pop(cycle, None)
            return
        beat = self.dma[0]
        pair = beat.address % 2
        banks = {2 * pair, 2 * pair + 1}
        used = self.e1_ls.pop(cycle, set())
        if not (used & banks):
            self.dma.popleft()
            beat.granted = cycle
            report.dma_beats += 1
            self.dma_waited = 0
            return
        self.dma_waited += 1
        if self.dma_waited == DMA_WAIT_LIMIT:
            self.ls_hold_at.add(cycle + 1)


def simulate(program, threads=4, dma=None, keep_history=False):
    model = CycleModel(program, threads, dma, keep_history)
    return model.run(), model


def format_report(report):
    lines = [
        "counted operations      %d" % report.ops,
        "cycles, first launch to last retire   %d" % report.cycles,
        "cycles with a thread not idle         %d" % report.active_cycles,
        "operations per cycle (span)           %.3f" % report.ops_per_cycle,
        "operations per cycle (not idle)       %.3f" % report.ops_per_active_cycle,
        "slot issues             %s" % " ".join(str(n) for n in report.slot_issues),
        "dropped fetches         %d" % report.dropped_fetches,
        "load/store holds        %d" % report.ls_holds,
    ]
    for group, start, end in report.group_spans:
        lines.append("group %d: cycles %d to %d" % (group, start, end))
    return "\n".join(lines)


def main():
    import hv_asm

    parser = argparse.ArgumentParser(description="Hauyne-VPU fetch and packer cycle model")
    parser.add_argument("source")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        program = hv_asm.assemble_file(arguments.source)
        report, _ = simulate(program, arguments.threads)
    except (hv_asm.AsmError, hv_iss.IssError, OSError) as error:
        print(error, file=sys.stderr)
        return 1
    print(format_report(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
