#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import hv_asm
import hv_cycle
import hv_isa as isa
import hv_iss

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = os.path.join(ROOT, "tests", "cases", "src", "workload.s")

SEED = 5
DEMOD_OUTPUTS = 520          # per channel, two threads of 260
DECIM_OUTPUTS = 100          # per branch and channel
DECIM_TAPS = 70
DEMOD_SHIFT = 11
DECIM_SHIFT = 15
HISTORY = 17                 # decimator window reaches 17 samples back

RAW_BASE = 0x000
RAW_SAMPLES = 2 * (DEMOD_OUTPUTS + 8)
I_BASE = 0x440
Q_BASE = 0x660
DEMOD_COEF = {"I": 0x870, "Q": 0x880}
DECIM_BLOCK = 0x890
DECIM_BLOCK_LANES = 20 + 4 * DECIM_OUTPUTS

# decimator pads per branch: leading zero lanes in the 20-lane coefficient window
PADS = {0: 1, 1: 2, 2: 2, 3: 3}


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def windowed_sinc(taps, cutoff, gain):
    middle = (taps - 1) / 2
    values = []
    for n in range(taps):
        x = n - middle
        sinc = 2 * cutoff if x == 0 else math.sin(2 * math.pi * cutoff * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * n / (taps - 1))
        values.append(sinc * window)
    scale = gain / sum(values)
    return [v * scale for v in values]


def coefficients():
    demod = [q15(v) for v in windowed_sinc(16, 0.2, 2.0)]
    decim = [q15(v) for v in windowed_sinc(DECIM_TAPS, 0.1, 4.0)]
    return demod, decim


def input_samples():
    generator = random.Random(SEED)
    return [generator.randint(-512, 511) for _ in range(RAW_SAMPLES)]


def demod_taps(demod, channel):
    phase = 14 if channel == "I" else 15
    return [demod[phase - 2 * j] for j in range(8)]


def branch_taps(decim, p):
    return len(range(p, DECIM_TAPS, 4))


# golden chain, in the arithmetic of the programs
def sat16(value):
    return max(-32768, min(32767, value))


def rounded_shift(value, shift):
    return sat16((value + (1 << (shift - 1))) >> shift)


def golden(samples, demod, decim):
    streams = {}
    for channel, start in (("I", 0), ("Q", 1)):
        sub = samples[start::2]
        taps = demod_taps(demod, channel)
        signed_taps = [(-1) ** (j + 1) * taps[j] for j in range(8)]
        stream = []
        for m in range(DEMOD_OUTPUTS):
            filtered = sum(signed_taps[j] * sub[m + j] for j in range(8))
            stream.append(rounded_shift(-filtered if m % 2 else filtered, DEMOD_SHIFT))
        streams[channel] = stream

    outputs = {}
    for channel, stream in streams.items():
        for p in range(4):
            values = []
            for n in range(DECIM_OUTPUTS):
                total = sum(decim[p + 4 * k] * stream[p + 5 * n + HISTORY - k]
                            for k in range(branch_taps(decim, p)))
                values.append(rounded_shift(total, DECIM_SHIFT))
            outputs[(channel, p)] = values
    return streams, outputs


# program text
class Writer:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)


def demod_program(out, channel, bank):
    # each pass gives outputs 4i to 4i+3 from sub-stream words S[i+1] and S[i+2],
    # held in r2 and r3 by turns, while the raw words of S[i+3] are loaded
    name = "demod_" + channel.lower()
    lanes = "[0, 2, 4, 6]" if channel == "I" else "[1, 3, 5, 7]"
    first_result = "n, rd=r6, rf=1, sh=%d" % DEMOD_SHIFT
    second_result = "n, rd=r7, rf=1, sh=%d" % DEMOD_SHIFT
    passes = DEMOD_OUTPUTS // 2 // 4

    def one_pass(now, ahead, pack=True, load=True, control="", label=None):
        load_text = " | ldw r4, a0, 8" if load else ""
        pack_text = " | shuf r6, r6, r7, [0, 1, 4, 5]" if pack else ""
        store_text = " | st r6, a1, 4" if pack else ""
        shuffle_text = " | shuf r%d, r4, r5, %s" % (now, lanes) if load else ""
        out("    macd.0 r0, r%d, h=0, o=0, z, n | macd.1 r0, r%d, h=0, o=2, d, z, n%s" % (now, now, load_text))
        out("    macd.0 r0, r%d, h=1, o=2, d, n | macd.1 r0, r%d, h=1, o=0, n%s" % (now, now, pack_text))
        out("    macd.0 r1, r%d, h=0, o=0, n | macd.1 r1, r%d, h=0, o=2, n%s" % (ahead, ahead, shuffle_text))
        if label:
            out("%s:" % label)
        out("    macd.0 r1, r%d, h=1, o=2, %s | macd.1 r1, r%d, h=1, o=4, %s%s%s"
            % (ahead, first_result, ahead, second_result, store_text, control))

    out(".bank %d" % bank)
    out("%s:" % name)
    out("    seta a2, 0x%03x" % DEMOD_COEF[channel])
    out("    ldw r4, a0, 8")
    out("    ldw r6, a0, 8")
    out("    ldw r0, a2, 0")

    # S[0] primes both delay registers, S[1] and S[2] go to r2 and r3
    out("    shuf r3, r4, r5, %s" % lanes)
    out("    macd.0 r0, r3, d | macd.1 r0, r3, d | ldw r4, a0, 8")
    out("    shuf r2, r6, r7, %s" % lanes)
    out("    shuf r3, r4, r5, %s" % lanes)

    one_pass(2, 3, pack=False, control=" | loop %d, %s_body_end" % ((passes - 3) // 2, name))
    one_pass(3, 2)
    one_pass(2, 3, label="%s_body_end" % name)
    one_pass(3, 2)
    one_pass(2, 3, load=False)
    out("    shuf r6, r6, r7, [0, 1, 4, 5]")
    out("    st r6, a1, 4 | end")
    out()
    return name


class PairPlan:
    def __init__(self, alignment, u0_prime, u1_prime):
        self.alignment = alignment
        self.u0_prime = u0_prime
        self.u1_prime = u1_prime

    def first_lane(self, start):
        return start if self.u0_prime else start + 4


def pair_plans(p):
    # the delay registers enter a pair holding stale words; a stale lane is
    # harmless where it meets a zero pad, otherwise a priming operation loads it
    pads = PADS[p]
    plans = {}
    for alignment in (1, 3):
        u0_prime = pads < 4 - alignment
        u1_prime = alignment != 3 and pads < 3 - alignment
        plans[alignment] = PairPlan(alignment, u0_prime, u1_prime)
    return plans


def decim_window_start(p, base):
    taps = len(range(p, DECIM_TAPS, 4))
    return base + p + HISTORY - (taps - 1) - PADS[p]


def pair_bundles(plan, start, pack_previous, following, second):
    # the first bundle also packs the previous pair's two results and loads this
    # pair's second word into r7, which held the previous result of unit 1
    a = plan.alignment
    o0, o1 = a, a + 1
    k = start // 4
    shift = DECIM_SHIFT
    store = " | st r5, a1, 4" if pack_previous else ""
    pack = " | shuf r5, r5, r7, [0, 4, z, z] | ld r7, a0, {inc}" if pack_previous else ""
    first = " | ld r6, a0, {inc}" if following else ""
    after = following if following else None
    head = second if pack_previous else None
    if not plan.u0_prime:
        prime = " | macp.1 r0, r6, d" if plan.u1_prime else ""
        return [
            ("macp.0 r0, r6, o=%d, d, z%s%s" % (o0, prime, pack), head),
            ("macp.0 r1, r7, o=%d, d | macp.1 r0, r7, o=%d, d, z | ldw r6, a0, {inc}" % (o0, o1), 4 * (k + 3)),
            ("macp.0 r2, r6, o=%d, d | macp.1 r1, r6, o=%d, d%s" % (o0, o1, store), None),
            ("macp.0 r3, r7, o=%d, d | macp.1 r2, r7, o=%d, d | ldw r6, a0, {inc}" % (o0, o1), 4 * (k + 5)),
            ("macp.0 r4, r6, o=%d, d, rd=r5, rf=2, sh=%d | macp.1 r3, r6, o=%d, d%s" % (o0, shift, o1, first),
             after),
            ("macp.1 r4, r7, o=%d, d, rd=r7, rf=2, sh=%d" % (o1, shift), None),
        ]
    prime = " | macp.1 r0, r7, d" if plan.u1_prime else ""
    return [
        ("macp.0 r0, r6, d%s" % pack, head),
        ("macp.0 r0, r7, o=%d, d, z%s | ldw r6, a0, {inc}" % (o0, prime), 4 * (k + 2)),
        ("macp.0 r1, r6, o=%d, d | macp.1 r0, r6, o=%d, d, z" % (o0, o1), None),
        ("macp.0 r2, r7, o=%d, d | macp.1 r1, r7, o=%d, d | ldw r6, a0, {inc}" % (o0, o1), 4 * (k + 4)),
        ("macp.0 r3, r6, o=%d, d | macp.1 r2, r6, o=%d, d%s" % (o0, o1, store), None),
        ("macp.0 r4, r7, o=%d, d, rd=r5, rf=2, sh=%d | macp.1 r3, r7, o=%d, d | ld r6, a0, {inc}"
         % (o0, shift, o1), 4 * (k + 6)),
        ("macp.1 r4, r6, o=%d, d, rd=r7, rf=2, sh=%d%s" % (o1, shift, first), after),
    ]


def decim_program(out, p, bank):
    name = "decim_p%d" % p
    plans = pair_plans(p)
    pairs = DECIM_OUTPUTS // 2
    code = []        # [text, key]; key names a bundle that moves a0
    executed = []    # (key, lane) in the order the thread runs them

    def first_lanes(start):
        lane = plans[start % 4].first_lane(start) & ~3
        return (lane, lane + 4)

    def first_lane(start):
        return first_lanes(start)[0]

    out(".bank %d" % bank)
    out("%s:" % name)

    # per channel: pair 0, a loop over an odd and an even pair, then the last pair
    order = []
    for channel, base in (("i", I_BASE), ("q", Q_BASE)):
        for n in range(pairs):
            order.append((channel, n, decim_window_start(p, base) + 10 * n))

    # data words first, so that the first pair does not wait for them
    lane = first_lanes(order[0][2])[0]
    code.append(["    ldw r6, a0, {inc}", "prologue"])
    executed.append(("prologue", lane))
    code.append(["    ldw r0, a1, 8", None])
    code.append(["    ldw r2, a1, 8", None])
    code.append(["    ld r4, a1, 4", None])

    def key_of(channel, n, position):
        if n == 0:
            return "%s.first.%d" % (channel, position)
        if n == pairs - 1:
            return "%s.last.%d" % (channel, position)
        return "%s.%s.%d" % (channel, "odd" if n % 2 else "even", position)

    placed = {}
    for index, (channel, n, start) in enumerate(order):
        plan = plans[start % 4]
        following = first_lane(order[index + 1][2]) if index + 1 < len(order) else None
        bundles = pair_bundles(plan, start, index > 0, following, first_lanes(start)[1])
        for position, (text, access) in enumerate(bundles):
            key = key_of(channel, n, position)
            if access is not None:
                executed.append((key, access))
            if key in placed:
                if placed[key] != text:
                    raise ValueError("%s: bundle %s differs between pairs" % (name, key))
                continue
            placed[key] = text
            if n == 0 and position == len(bundles) - 1:
                text += " | loop %d, %s_%s_end" % ((pairs - 2) // 2, name, channel)
            if n == 2 and position == len(bundles) - 1:
                code.append(["%s_%s_end:" % (name, channel), None])
            code.append(["    " + text, key if access is not None else None])
    code.append(["    shuf r5, r5, r7, [0, 4, z, z]", None])
    code.append(["    st r5, a1, 4 | end", None])

    increments = {}
    for position, (key, lane) in enumerate(executed):
        following = executed[position + 1][1] if position + 1 < len(executed) else lane
        increment = following - lane
        if key in increments and increments[key] != increment:
            raise ValueError("%s: access %s has increments %d and %d" % (name, key, increments[key], increment))
        increments[key] = increment
    for text, key in code:
        if key is not None:
            text = text.replace("{inc}", str(increments[key]))
        out(text)
    out()
    return name


def data_lines(out, address, values):
    for offset in range(0, len(values), 8):
        chunk = values[offset:offset + 8]
        out(".data 0x%03x, %s" % (address + offset, ", ".join("%d" % v for v in chunk)))


def build_source():
    demod, decim = coefficients()
    samples = input_samples()
    out = Writer()
    out("# generated by model/gen_workload.py")
    out("# benchmark B5 demodulate-and-decimate chain, seed %d" % SEED)
    out()

    # input block and coefficient blocks
    data_lines(out, RAW_BASE, samples)
    for channel in ("I", "Q"):
        taps = demod_taps(demod, channel)
        signed_taps = [(-1) ** (j + 1) * taps[j] for j in range(8)]
        data_lines(out, DEMOD_COEF[channel], signed_taps)
    for p in range(4):
        taps = branch_taps(decim, p)
        window = [0] * 20
        for j in range(taps):
            window[PADS[p] + j] = decim[p + 4 * (taps - 1 - j)]
        data_lines(out, DECIM_BLOCK + DECIM_BLOCK_LANES * p, window)
    out()

    # group 0: demodulator halves, group 1: decimator branches
    half = DEMOD_OUTPUTS // 2
    for thread, (channel, part) in enumerate((("I", 0), ("Q", 0), ("I", 1), ("Q", 1))):
        base = I_BASE if channel == "I" else Q_BASE
        raw = RAW_BASE + 2 * half * part
        output = base + half * part
        out(".launch %d, demod_%s, 0x%08x, 0" % (thread, channel.lower(), (output << 16) | raw))
    for p in range(4):
        plan = pair_plans(p)[decim_window_start(p, I_BASE) % 4]
        first = plan.first_lane(decim_window_start(p, I_BASE)) & ~3
        block = DECIM_BLOCK + DECIM_BLOCK_LANES * p
        out(".launch %d, decim_p%d, 0x%08x, 1" % (p, p, (block << 16) | first))
    out()

    demod_program(out, "I", 0)
    demod_program(out, "Q", 1)
    for p in (0, 2):
        decim_program(out, p, 0)
    for p in (1, 3):
        decim_program(out, p, 1)
    return "\n".join(out.lines) + "\n", samples, demod, decim


def lanes_of(words, start, count):
    values = []
    for lane in range(start, start + count):
        values.append(isa.signed(words[lane // 4] >> (16 * (lane % 4)), 16))
    return values


def check(program, samples, demod, decim):
    result = hv_iss.run_program(program)
    streams, outputs = golden(samples, demod, decim)
    errors = []
    for run in result.runs:
        if run.status != isa.STATUS_ENDED:
            errors.append("thread %d ended with status %d at %d" % (run.thread, run.status, run.pc))
    for channel, base in (("I", I_BASE), ("Q", Q_BASE)):
        got = lanes_of(result.lmem, base, DEMOD_OUTPUTS)
        bad = [m for m in range(DEMOD_OUTPUTS) if got[m] != streams[channel][m]]
        if bad:
            errors.append("demodulator %s: %d samples differ, first at %d (%d, expected %d)"
                          % (channel, len(bad), bad[0], got[bad[0]], streams[channel][bad[0]]))
    for p in range(4):
        block = DECIM_BLOCK + DECIM_BLOCK_LANES * p + 20
        for index, channel in enumerate(("I", "Q")):
            got = []
            for pair in range(DECIM_OUTPUTS // 2):
                got += lanes_of(result.lmem, block + 4 * (pair + index * DECIM_OUTPUTS // 2), 2)
            want = outputs[(channel, p)]
            bad = [n for n in range(DECIM_OUTPUTS) if got[n] != want[n]]
            if bad:
                errors.append("decimator %s branch %d: %d outputs differ, first at %d (%d, expected %d)"
                              % (channel, p, len(bad), bad[0], got[bad[0]], want[bad[0]]))
    if result.conflicts:
        errors += [str(c) for c in result.conflicts]
    return result, errors


def streaming_dma():
    # steady state of a stream of blocks: the previous block's results leave
    # during group 0, and the next input block arrives during group 1
    beats = []
    results = range(DECIM_BLOCK // 8, (DECIM_BLOCK + 4 * DECIM_BLOCK_LANES + 7) // 8)
    for word in results:
        beats.append(hv_cycle.DmaBeat("lmem", word, group=0))
    for word in range(RAW_BASE // 8, (RAW_BASE + RAW_SAMPLES + 7) // 8):
        beats.append(hv_cycle.DmaBeat("lmem", word, group=1))
    return beats


def priming_operations():
    # two per demodulator thread, and per decimator pair of an alignment that needs them
    total = 2 * 4
    for p in range(4):
        for plan in pair_plans(p).values():
            total += DECIM_OUTPUTS // 2 * (int(plan.u0_prime) + int(plan.u1_prime))
    return total


def figures(program):
    rows = []
    for label, dma in (("without DMA", None), ("with streaming DMA", streaming_dma())):
        report, _ = hv_cycle.simulate(program, dma=dma, keep_history=True)
        spans = report.group_spans
        history = report.history
        group_ops = [sum(history[start - spans[0][1]:end - spans[0][1]]) for _, start, end in spans]
        rows.append((label, report, group_ops))
    return rows


def print_figures(program, result):
    kinds = {}
    for run in result.runs:
        for name, count in run.kinds.items():
            kinds[name] = kinds.get(name, 0) + count
    primes = priming_operations()
    print("operations by kind: %s" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
    print("multiply-adds that only load a delay register: %d" % primes)
    for label, report, group_ops in figures(program):
        print("%s: %d counted operations, %d cycles from first launch to last retire (%.3f per cycle), "
              "%d cycles with a thread running (%.3f per cycle), %d DMA beats, %d load/store holds"
              % (label, report.ops, report.cycles, report.ops_per_cycle, report.active_cycles,
                 report.ops_per_active_cycle, report.dma_beats, report.ls_holds))
        for (group, start, end), ops in zip(report.group_spans, group_ops):
            print("  group %d: cycles %d to %d, %d operations, %.3f per cycle" % (group, start, end, ops, ops / (end - start)))


def main():
    parser = argparse.ArgumentParser(description="write tests/cases/src/workload.s and check it against the golden chain")
    parser.add_argument("--output", default=SOURCE)
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--figures", action="store_true", help="run the cycle model and print the throughput figures")
    arguments = parser.parse_args()
    text, samples, demod, decim = build_source()
    program = hv_asm.assemble(text, arguments.output)
    result, errors = check(program, samples, demod, decim)
    for error in errors:
        print("error: %s" % error, file=sys.stderr)
    print("counted operations %d, bundles %d and %d" % (result.ops, len(program.imem[0]), len(program.imem[1])))
    if errors:
        return 1
    if not arguments.check_only:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    if arguments.figures:
        print_figures(program, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
