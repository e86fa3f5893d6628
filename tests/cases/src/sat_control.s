# one thread clamps while the other three run the same loop without clamping,
# in unit 0 and in unit 1, in the accumulator (MAC4) and in an output (MACP, form 1)
.launch 0, busy_even, 0x04000110, 0
.launch 1, busy_odd, 0x04080100, 0
.launch 2, busy_even, 0x04100100, 0
.launch 3, busy_odd, 0x04180100, 0

.launch 0, busy_even, 0x04200100, 1
.launch 1, busy_odd, 0x04280120, 1
.launch 2, busy_even, 0x04300100, 1
.launch 3, busy_odd, 0x04380100, 1

.launch 0, busy_even, 0x04400100, 2
.launch 1, busy_odd, 0x04480100, 2
.launch 2, busy_even, 0x04500130, 2
.launch 3, busy_odd, 0x04580100, 2

.launch 0, busy_even, 0x04600100, 3
.launch 1, busy_odd, 0x04680100, 3
.launch 2, busy_even, 0x04700100, 3
.launch 3, busy_odd, 0x04780140, 3

# clamps in the END bundle and in the bundle before END
.launch 0, end_lane, 0x05000180, 4
.launch 1, end_output, 0x051001b0, 4
.launch 2, end_last, 0x05200198, 4
.launch 3, end_last_lane, 0x05300188, 4

.launch 0, end_lane, 0x05400188, 5
.launch 1, end_output, 0x055001b8, 5
.launch 2, end_last, 0x05600190, 5
.launch 3, end_last_lane, 0x05700180, 5

# clamps in the bundle before an illegal bundle, and in the illegal bundle itself
.launch 0, illegal_after, 0x05800190, 6
.launch 1, illegal_after_sum, 0x059001b8, 6
.launch 2, illegal_own, 0x05a00180, 6
.launch 3, illegal_after_lane, 0x05b00180, 6

.launch 0, illegal_after, 0x05c001a8, 7
.launch 1, illegal_after_sum, 0x05d001b0, 7
.launch 2, illegal_after, 0x05e001a0, 7
.launch 3, illegal_after_lane, 0x05f00188, 7

# loop operands: 0x80 squared gives MAC4 lanes of 0 and form 1 outputs of 16384,
# 0x8000 squared clamps a MAC4 lane, 0x4000 squared twice clamps a form 1 output
.data 0x100, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x108, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x110, 0x8000, 0x8000, 0, 0,  0x8000, 0x7fff, 0, 0
.data 0x118, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x120, 0x4000, 0x4000, 0, 0,  0x4000, 0x4000, 0, 0
.data 0x128, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x130, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x138, 0x4000, 0x4000, 0, 0,  0x4000, 0x4000, 0, 0
.data 0x140, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
.data 0x148, 0x8000, 0x8000, 0, 0,  0x8000, 0x7fff, 0, 0

# single operations: MAC4 lane 0 past and on its bound, MACP 2 w0 + w1 past and on
# either bound before a shift of 1, MACD 2 w0 + 3 w1 + w2 past and on its bound
.data 0x180, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
.data 0x188, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
.data 0x190, 2, 1, 0, 0,  32767, 1, 0, 0
.data 0x198, 2, 1, 0, 0,  32767, 0, 0, 0
.data 0x1a0, 2, 1, 0, 0,  -32768, -2, 0, 0
.data 0x1a8, 2, 1, 0, 0,  -32768, -1, 0, 0
.data 0x1b0, 2, 1, 0, 0,  32767, 0, 1, 0
.data 0x1b8, 2, 1, 0, 0,  32767, 0, 0, 0

.bank 0
busy_even:
    ldw r0, a0, 8
    ldw r2, a0, 8
    loop 40, busy_even_end
    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r5, rf=1, sh=1
busy_even_end:
    macp r2, r3, z, rd=r6, rf=1, sh=1 | mac4.1 r2, r3, z
    st r5, a1, 4
    st r6, a1, 4 | end

end_lane:
    ldw r0, a0, 8
    mac4 r0, r1, z | end

end_last:
    ldw r0, a0, 8
    macp.1 r0, r1, z, rd=r2, rf=1, sh=1
    end

illegal_after:
    ldw r0, a0, 8
    macp r0, r1, z, rd=r2, rf=1, sh=1
! ldw r3, a0, 0

illegal_own:
    ldw r0, a0, 8
! mac4 r0, r1, z | ldw r3, a0, 0

.bank 1
busy_odd:
    ldw r0, a0, 8
    ldw r2, a0, 8
    loop 40, busy_odd_end
    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r5, rf=1, sh=1
busy_odd_end:
    macp r2, r3, z, rd=r6, rf=1, sh=1 | mac4.1 r2, r3, z
    st r5, a1, 4
    st r6, a1, 4 | end

end_output:
    ldw r0, a0, 8
    macd.1 r0, r1, z, rd=r2, rf=2, sh=1 | end

end_last_lane:
    ldw r0, a0, 8
    mac4 r0, r1, z
    end

illegal_after_sum:
    ldw r0, a0, 8
    macd.1 r0, r1, z, rd=r2, rf=2, sh=1
! ldw r3, a0, 0

illegal_after_lane:
    ldw r0, a0, 8
    mac4.1 r0, r1, z
! ldw r3, a0, 0
