# branches and loops, an illegal word after END, the nested loop beside thread 0 on bank 0
.launch 0, flow, 0x08000100, 0
.launch 1, tail, 0x09000140, 0
.launch 2, nest, 0x0a000180, 0
.launch 3, bad, 0x0c000240, 0

# what END left, the nested loop beside a fetching thread, a branch beside a busy slot 0
.launch 0, after_end, 0x08000f00, 1
.launch 2, nest, 0x0b0001c0, 1
.launch 1, slot_branch, 0x0d000280, 1
.launch 3, busy_slot0, 0x0e0002c0, 1

# illegal LOOP and LDW, a loop across bundle 255, a LOOP in the end bundle of a loop
.launch 3, bad_loop, 0x0e800240, 2
.launch 1, bad_ldw, 0x0f800140, 2
.launch 0, wrap, 0x09800100, 2
.launch 2, loop_in_end, 0x09c00140, 2

.data 0x100, 0x0123, 0x0456, 0x0789, 0x0abc,  0x7000, 0x0e00, 0xf100, 0x1fff
.data 0x108, 0x0001, 0, 0, 0
.data 0x140, 0x1357, 0x2468, 0x3579, 0x468a,  0x0bad, 0x0bad, 0x0bad, 0x0bad

# nested loop marks, then one flag per inner pass (3, 1, 2, 1 and 4 passes)
.data 0x180, 0x1111, 0x1111, 0x1111, 0x1111,  0x2222, 0x2222, 0x2222, 0x2222
.data 0x188, 1, 0, 0, 0,  1, 0, 0, 0,  0, 0, 0, 0,  0, 0, 0, 0
.data 0x198, 1, 0, 0, 0,  0, 0, 0, 0,  0, 0, 0, 0,  1, 0, 0, 0
.data 0x1a8, 1, 0, 0, 0,  1, 0, 0, 0,  0, 0, 0, 0

# second run of 1, 2, 1, 3 and 1 passes, where lane 0 alone decides the flag
.data 0x1c0, 0x3333, 0x3333, 0x3333, 0x3333,  0x4444, 0x4444, 0x4444, 0x4444
.data 0x1c8, 0, 0x5555, 0, 0,  0x0100, 0, 0, 0,  0, 0, 0x7777, 0,  0, 0, 0, 1
.data 0x1d8, 0xff00, 0, 0, 0,  0x8000, 0, 0, 0,  0, 0, 0, 0,  0, 0, 0, 0

.data 0x240, 0x7fff, 0x7fff, 0x7fff, 0x7fff,  0x4000, 0x4000, 0x4000, 0x4000
.data 0x280, 0x7ff0, 0x0f7f, 0x00f7, 0x7000,  0x1234, 0x2345, 0x3456, 0x4567
.data 0x288, 0x0101, 0x0202, 0x0303, 0x0404,  0x0505, 0x0606, 0x0707, 0x0808
.data 0x290, 0x1000, 0x2000, 0x3000, 0x4000,  0x5000, 0x6000, 0x7000, 0x0800
.data 0x298, 0x0110, 0x0220, 0x0330, 0x0440,  0x0550, 0x0660, 0x0770, 0x0880
.data 0x2c0, 0x0011, 0x0022, 0x0033, 0x0044,  0x0055, 0x0066, 0x0077, 0x0088

.bank 0
wrap_body:
    mac4 r0, r1, rd=r2, rf=3
    st r2, a1, 4
wrap_end:
    shuf r3, r2, r0, [5, 1, z, 6] | st r0, a1, 4
    st r3, a1, 4 | end

.org 8
nest:
    ldw r4, a0, 8
    loop 5, nest_end
    shuf r6, r4, r5, [0, 4, 1, 5] | st r5, a1, 4
nest_inner:
    ld r1, a0, 4
    mac4.0 r4, r5, o=2, d | st r4, a1, 4
    bnz r1, nest_inner
nest_end:
    st r6, a1, 4
    end

.org 20
flow:
    ldw r0, a0, 8
    ld r2, a0, 4
    seta a2, 0x840

# taken branches skip a store with post-increment and a multiply-add result
    br flow_skip1
    mac4 r0, r1, z, rd=r5, rf=3 | st r0, a2, 4
flow_skip1:
    st r1, a2, 4
    bnz r2, flow_skip2
    mac4.1 r1, r1, z, rd=r5, rf=3 | st r1, a2, 4
flow_skip2:
    st r0, a2, 4
    bz r2, flow_skip3
    st r5, a2, 4
flow_skip3:
    st r5, a2, 4

# one-bundle loop bodies of count 1, 7 and 300
    loop 1, flow_once
flow_once:
    mac4 r0, r1, z, rd=r6, rf=3 | st r6, a2, 4
    loop 7, flow_seven
flow_seven:
    mac4 r0, r1, rd=r6, rf=3 | st r6, a2, 4
    loop 300, flow_many
flow_many:
    macp.1 r0, r1, o=3, d
    macp.1 r5, r5, rd=r7, rf=3
    st r6, a2, 4
    st r7, a2, 4

# the store of the END bundle waits for a result that is still in flight
    macp r1, r0, z, rd=r6, rf=3
    mac4.1 r1, r0, z, rd=r7, rf=3 | st r6, a1, 0 | end

loop_in_end:
    ldw r0, a0, 8
    loop 3, loop_in_end_outer
    st r0, a1, 4
loop_in_end_outer:
    mac4 r0, r1, rd=r2, rf=3 | loop 2, loop_in_end_inner | st r1, a1, 4
    st r2, a1, 4
loop_in_end_inner:
    shuf r1, r1, r0, [1, 2, 3, 4] | st r1, a1, 4
    st r2, a1, 4
    end

.org 252
wrap:
    ldw r0, a0, 8
    seta a2, 0
    st r1, a1, 4
    loop 3, wrap_end

.org 100
after_end:
    ld r3, a1, 0
    st r7, a0, 4
    st r3, a0, 4
    ldw r0, a1, 0
    loop 200, after_end_loop
after_end_loop:
    mac4.0 r0, r1, o=6, d
    end

.bank 1
tail:
    ldw r0, a0, 8
    br tail_over
! ldw r3, a0, 8
tail_over:
    st r1, a1, 4
    st r0, a1, 4 | end
.raw f000000000000000000000000000000f

slot_branch:
    ldw r0, a0, 8
    seta a2, 0x288
    loop 6, slot_branch_end
    ld r2, a2, 4
    mac4.0 r0, r2, z, rd=r3, rf=3 | br slot_branch_target
    st r2, a1, 4
slot_branch_target:
    macp.1 r1, r2, z, rd=r4, rf=3 | st r3, a1, 4
slot_branch_end:
    st r4, a1, 4
    end

busy_slot0:
    ldw r0, a0, 8
    loop 160, busy_slot0_end
busy_slot0_end:
    mac4.0 r1, r0, o=1, d
    macp.0 r1, r1, rd=r2, rf=3
    st r2, a1, 4
    end

bad:
    ldw r0, a0, 8
    st r0, a1, 4
! ldw r3, a0, 8
    st r1, a1, 4
    end

bad_loop:
    ld r0, a0, 4
    st r0, a1, 4
! loop 0, bad_loop_end
bad_loop_end:
    st r0, a1, 4
    end

bad_ldw:
    ld r1, a0, 4
    st r1, a1, 4
    mac4 r1, r1, z, rd=r2, rf=3
! ldw r5, a0, 8 | mac4 r2, r1, z, rd=r6, rf=3
    end

# illegal bundles reached by threads 0 and 2, thread 2 on the first bundle after its launch
.launch 2, bad_first_even, 0x07000100, 3
.launch 0, bad_late_even, 0x07400140, 3
.launch 1, bad_first_odd, 0x07800100, 3
.launch 3, bad, 0x07c00140, 3

# the same threads again, so that no error bit is left in a refilled queue
.launch 0, relaunch_even, 0x06000100, 4
.launch 2, relaunch_even, 0x06400140, 4
.launch 1, relaunch_odd, 0x06800100, 4
.launch 3, relaunch_odd, 0x06c00140, 4

.bank 0
.org 0x90
bad_first_even:
! ldw r5, a0, 8
    st r0, a1, 4
    end

bad_late_even:
    ldw r0, a0, 8
    st r0, a1, 4
    st r1, a1, 4
! ldw r3, a0, 8 | mac4 r0, r1, z, rd=r4, rf=3
    st r1, a1, 4
    end

relaunch_even:
    ld r2, a0, 4
    st r2, a1, 4
    st r2, a1, 4 | end

.bank 1
bad_first_odd:
! shuf r1, r0, r0, [0, 1, 2, 3] | mac4 r1, r1, z, rd=r1, rf=3
    st r0, a1, 4
    end

relaunch_odd:
    ld r2, a0, 4
    st r2, a1, 4
    st r2, a1, 4 | end
