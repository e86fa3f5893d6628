import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import gen_workload  # noqa: E402
import hv_asm  # noqa: E402
import hv_cycle  # noqa: E402
import hv_isa as isa  # noqa: E402
import hv_iss  # noqa: E402


def run(source, threads=4):
    program = hv_asm.assemble(source)
    return program, hv_iss.run_program(program, threads)


def lane(result, address):
    return isa.signed(result.lmem[address // 4] >> (16 * (address % 4)), 16)


# assembler
def test_encoding_of_each_slot():
    program = hv_asm.assemble("""
        macp.1 r1, r2, o=3, d, z, rd=r5, rf=2, sh=15 | shuf r3, r4, r5, [7, z, 0, 3] | seta a1, 0x7ff
        macd r7, r0, h=1 | bneg r3, 0x20 | ldw r6, a1, -8
        st r4, a2, 4 | loop 1023, 0x40
    """)
    first = isa.split_bundle(program.imem[0][0])
    assert first == [0, 0x2A53EF00, 0x17298438, 0x40BFF800]
    second = isa.split_bundle(program.imem[0][1])
    assert second == [0x31C40080, 0, 0x8CC00020, 0x2CFFC000]
    third = isa.split_bundle(program.imem[0][2])
    assert third == [0, 0, 0x9FFC0040, 0x31002400]


def test_errors_carry_line_numbers():
    with pytest.raises(hv_asm.AsmError) as error:
        hv_asm.assemble("nop\n  ldw r1, a0, 8\n  macp r0, r1 | macp r0, r2 | macp r0, r3\n", "bad.s")
    assert any(e.startswith("bad.s:2: illegal bundle") for e in error.value.errors)
    assert any(e.startswith("bad.s:3:") for e in error.value.errors)


def test_illegal_bundle_needs_the_mark():
    program = hv_asm.assemble("! ldw r1, a0, 8\n")
    assert not isa.decode_bundle(program.imem[0][0]).legal


def test_each_bank_keeps_its_own_next_address():
    program = hv_asm.assemble(".bank 0\nnop\nnop\n.bank 1\nb1:\nend\n.bank 0\nb0:\nend\n")
    assert program.labels == {"b1": (1, 0), "b0": (0, 2)}


# instruction-level model
def test_multiply_add_forms():
    program, result = run("""
        .data 0x100, 0x7fff, 0x7fff, 2, 3,  0x7fff, 0x7fff, 5, 7,  10, 20, 30, 40
        .launch 0, start, 0x02000100
        start:
            ldw r0, a0, 8
            ld r2, a0, 4
            mac4 r0, r1, z, rd=r3, rf=3 | macd r0, r2, z, h=1, rd=r4, rf=1
            st r3, a1, 4
            st r4, a1, 4 | end
    """)
    assert result.runs[0].status == isa.STATUS_ENDED
    assert [lane(result, 0x200 + j) for j in range(4)] == [32766, 32766, 0, 0]
    assert [lane(result, 0x204 + j) for j in range(4)] == [2 * 10 + 3 * 20, 2 * 20 + 3 * 30, 0, 0]


def test_macd_negate_flag():
    program, result = run("""
        .data 0x100, 3, 5, 7, 11,  2, 4, 6, 8
        .launch 0, start, 0x02000100
        start:
            ldw r0, a0, 8
            macd r0, r1, z, n, rd=r2, rf=3 | macd r0, r1, z, h=1, n, rd=r3, rf=3
            st r2, a1, 4
            st r3, a1, 4 | end
    """)
    assert isa.split_bundle(program.imem[0][1])[0] >> 6 & 1 == 1
    first = isa.lanes32(result.machine.threads[0].registers[2])
    second = isa.lanes32(result.machine.threads[0].registers[3])
    assert first == [3 * 2 + 5 * 4, -(3 * 4 + 5 * 6)]
    assert second == [7 * 2 + 11 * 4, -(7 * 4 + 11 * 6)]


def test_negate_flag_is_ignored_outside_macd():
    with pytest.raises(hv_asm.AsmError):
        hv_asm.assemble("macp r0, r1, n\n")
    for name in ("mac4", "macp"):
        plain = isa.decode_slot(0, isa.encode_mac(name, 0, 1, zero=True, form=3))
        flagged = isa.decode_slot(0, isa.encode_mac(name, 0, 1, zero=True, form=3, negate=True))
        a_word, b_word = isa.pack16([3, -5, 7, 11]), isa.pack16([2, 4, -6, 8])
        assert hv_iss.multiply_add(plain, a_word, b_word, 0, 0) == hv_iss.multiply_add(flagged, a_word, b_word, 0, 0)


def test_window_over_the_delay_register():
    program, result = run("""
        .data 0x100, 1, 2, 3, 4,  5, 6, 7, 8,  1, 1, 1, 1
        .launch 0, start, 0x02000100
        start:
            ldw r0, a0, 8
            ld r2, a0, 0
            macp r2, r0, z, d
            macp r2, r1, z, o=3, rd=r3, rf=2
            st r3, a1, 0 | end
    """)
    assert lane(result, 0x200) == 4 + 5 + 6 + 7


def test_loop_branch_and_retire_messages():
    program, result = run("""
        .data 0x100, 1, 0, 0, 0
        .launch 0, start, 0x12340100
        .launch 0, start, 0x0, 0
        .launch 7, 3, 0x55
        .launch 1, broken, 0x0, 1
        start:
            ld r1, a0, 0
            loop 3, body
        body:
            mac4 r0, r0 | st r1, a1, 4
            bz r1, start
            bnz r1, out
        ! ldw r1, a0, 0
        out:
            end
        .bank 1
        broken:
        ! loop 0, broken
    """)
    statuses = [run.status for run in result.runs]
    assert statuses == [isa.STATUS_ENDED, isa.STATUS_BUSY, isa.STATUS_NO_THREAD, isa.STATUS_ILLEGAL]
    assert result.runs[0].message == (0x12340100 << 16) | (6 << 8)
    assert result.runs[1].message == (0 << 16) | (0 << 8) | (2 << 4)
    assert result.runs[3].pc == 0
    assert result.ops == 7


def test_order_dependent_case_is_refused():
    source = """
        .launch 0, a, 0x00000100
        .launch 1, b, 0x00000102
        a:
            st r0, a0, 0 | end
        .bank 1
        b:
            ld r0, a0, 0
            end
    """
    program, result = run(source)
    assert result.conflicts and result.conflicts[0].threads == (0, 1)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.case_files("conflict", program)


# saturation flag of the retire message
def saturates(name, a, b, accumulator=0, **fields):
    op = isa.decode_slot(isa.SLOT_MAC0, isa.encode_mac(name, 0, 1, **fields))
    return hv_iss.multiply_add(op, isa.pack16(a), isa.pack16(b), accumulator, 0)[3]


def test_saturation_of_mac4_lanes():
    for j in range(4):
        a, b = [0] * 4, [0] * 4
        a[j], b[j] = -32768, -32768
        assert saturates("mac4", a, b, zero=True)
        b[j] = -32767
        assert not saturates("mac4", a, b, zero=True)
    low = isa.pack16([-32767, -32768, 32767, 0])
    assert saturates("mac4", [0x4000, 0, 0, 0], [-4, 0, 0, 0], low)
    assert not saturates("mac4", [0x4000, 0, 0, 0], [-2, 0, 0, 0], low)
    assert saturates("mac4", [0, 0, 0x4000, 0], [0, 0, 2, 0], low, form=3)
    assert not saturates("mac4", [0, 0x4000, 0, 0], [0, -2, 0, 0], isa.pack16([0, -32767, 0, 0]), form=3)


def test_saturation_of_rounding_forms():
    assert saturates("macp", [16, 1, 0, 0], [32767, 8, 0, 0], zero=True, form=1, shift=4)
    assert not saturates("macp", [16, 1, 0, 0], [32767, 7, 0, 0], zero=True, form=1, shift=4)
    assert saturates("macp", [0, 0, 16, 1], [0, 0, -32768, -9], zero=True, form=1, shift=4)
    assert not saturates("macp", [0, 0, 16, 1], [0, 0, -32768, -8], zero=True, form=1, shift=4)
    assert saturates("macd", [1, 1, 0, 0], [-1, 1, 32767, 0], zero=True, form=1)
    assert not saturates("macd", [1, 1, 0, 0], [0, 0, 32767, 0], zero=True, form=1)
    assert saturates("macp", [1, 0, 1, 0], [20000, 0, 12768, 0], zero=True, form=2)
    assert not saturates("macp", [1, 0, 1, 0], [20000, 0, 12767, 0], zero=True, form=2)
    assert saturates("macd", [4, 1, 0, 0], [-32768, 1, 0, 0], zero=True, negate=True, form=2, shift=2)
    assert not saturates("macd", [4, 1, 0, 0], [-32768, 0, 2, 0], zero=True, negate=True, form=2, shift=2)


def test_saturation_ignores_values_that_are_not_kept():
    extremes = [-32768] * 4
    for name in ("macp", "macd"):
        assert not saturates(name, extremes, extremes, zero=True)
    assert not saturates("macp", [-10, 1, 10, 0], [10000, 12345, 10000, 0], zero=True, form=2)
    assert not saturates("macp", [1, 0, 0, 0], [0, 0, 0, 0], isa.pack32([65536, -65536]), form=3)


def test_saturation_flag_in_retire_messages():
    program, result = run("""
        .data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
        .data 0x108, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
        .launch 0, once, 0x00000100
        .launch 0, once, 0x00000100
        .launch 7, 0, 0x0
        .launch 1, before_illegal, 0x00000100
        .launch 0, once, 0x00000108, 1
        .launch 1, inside_illegal, 0x00000100, 1
        once:
            ldw r0, a0, 8
            mac4 r0, r1, z | end
        .bank 1
        before_illegal:
            ldw r0, a0, 8
            mac4.1 r0, r1, z
        ! ldw r3, a0, 0
        inside_illegal:
            ldw r0, a0, 8
        ! mac4 r0, r1, z | ldw r3, a0, 0
    """)
    statuses = [run.status for run in result.runs]
    assert statuses == [isa.STATUS_ENDED, isa.STATUS_BUSY, isa.STATUS_NO_THREAD, isa.STATUS_ILLEGAL,
                        isa.STATUS_ENDED, isa.STATUS_ILLEGAL]
    assert [run.message >> 3 & 1 for run in result.runs] == [1, 0, 0, 1, 0, 0]


# throughput workload against the golden chain
def test_workload_matches_golden_chain():
    text, samples, demod, decim = gen_workload.build_source()
    program = hv_asm.assemble(text)
    _, errors = gen_workload.check(program, samples, demod, decim)
    assert errors == []


def test_golden_check_catches_a_wrong_coefficient():
    text, samples, demod, decim = gen_workload.build_source()
    program = hv_asm.assemble(text)
    wrong = list(decim)
    wrong[33] += 1
    _, errors = gen_workload.check(program, samples, demod, wrong)
    assert any("decimator" in e for e in errors)


def test_committed_workload_source_is_current():
    text = gen_workload.build_source()[0]
    with open(gen_workload.SOURCE) as handle:
        assert handle.read() == text


def test_cycle_model_counts_every_operation():
    program = hv_asm.assemble_file(gen_workload.SOURCE)
    report, model = hv_cycle.simulate(program)
    assert report.ops == model.result.ops
    assert 0 < report.ops_per_cycle <= 4


def issue_gaps(source):
    report, _ = hv_cycle.simulate(hv_asm.assemble(source), keep_history=True)
    issued = [cycle for cycle, count in enumerate(report.history) if count]
    return [later - earlier for earlier, later in zip(issued, issued[1:])]


def test_cycle_model_result_latencies():
    assert issue_gaps("""
        .launch 0, start, 0x02000100
        start:
            ld r1, a0, 0
            macp r1, r1, z, rd=r2, rf=2
            shuf r3, r2, r2, [0, 1, 2, 3]
            st r3, a1, 0 | end
    """) == [3, 5, 3]


def test_cycle_model_keeps_the_last_write():
    assert issue_gaps("""
        .launch 0, start, 0x02000100
        start:
            macp r1, r1, z, rd=r2, rf=2
            shuf r2, r1, r1, [0, 1, 2, 3]
            st r2, a1, 0 | end
    """) == [1, 3]


def test_generated_cases_are_current():
    completed = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check"],
                               capture_output=True, text=True)
    assert completed.returncode == 0, completed.stderr
