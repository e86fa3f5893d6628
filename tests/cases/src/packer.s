# readers at distance 1 to 6, one thread alone
.launch 0, hazard, 0x08000100, 0

# bundle order while threads 1 to 3 keep every slot busy
.launch 0, ordered, 0x09000140, 1
.launch 1, saturate_odd, 0x0a000180, 1
.launch 2, saturate_even, 0x0b0001c0, 1
.launch 3, saturate_odd, 0x0c000200, 1

# two-operation bundles in four threads, which only slot fill can issue four at a time
.launch 0, fill_even, 0x0d000240, 2
.launch 1, fill_odd, 0x0e000280, 2
.launch 2, fill_even, 0x0f000300, 2
.launch 3, fill_odd, 0x0f800340, 2

# operands, then words loaded in turn
.data 0x100, 0x1000, 0x2000, 0x3000, 0x4000,  0x0100, 0xff00, 0x7fff, 0x8000
.data 0x108, 0x0011, 0x0022, 0x0033, 0x0044,  0x0111, 0x0122, 0x0133, 0x0144
.data 0x110, 0x0211, 0x0222, 0x0233, 0x0244,  0x0311, 0x0322, 0x0333, 0x0344
.data 0x118, 0x0411, 0x0422, 0x0433, 0x0444,  0x0511, 0x0522, 0x0533, 0x0544
.data 0x120, 0x0611, 0x0622, 0x0633, 0x0644,  0x0711, 0x0722, 0x0733, 0x0744
# branch flags, alternating so that a stale flag takes the other path
.data 0x128, 0x0001, 0, 0, 0,  0, 0, 0, 0,  0x8000, 0, 0, 0,  0, 0, 0, 0
.data 0x138, 0x0040, 0, 0, 0,  0, 0, 0, 0

.data 0x140, 0x0123, 0x4567, 0x89ab, 0xcdef,  0x7001, 0x0702, 0x0073, 0x3007
.data 0x148, 0x1111, 0x2222, 0x3333, 0x4444,  0x5555, 0x6666, 0x7777, 0x0888
.data 0x150, 0x0999, 0x0aaa, 0x0bbb, 0x0ccc,  0x0ddd, 0x0eee, 0x0fff, 0x1001
.data 0x158, 0x1212, 0x2323, 0x3434, 0x4545,  0x5656, 0x6767, 0x7878, 0x0989
.data 0x160, 0x0a0a, 0x0b0b, 0x0c0c, 0x0d0d,  0x0e0e, 0x0f0f, 0x1010, 0x1111
.data 0x168, 0x2121, 0x3131, 0x4141, 0x5151,  0x6161, 0x7171, 0x0181, 0x0191
.data 0x170, 0x1a1a, 0x1b1b, 0x1c1c, 0x1d1d,  0x1e1e, 0x1f1f, 0x2020, 0x2121
.data 0x178, 0x2a2a, 0x2b2b, 0x2c2c, 0x2d2d,  0x2e2e, 0x2f2f, 0x3030, 0x3131

.data 0x180, 0x0101, 0x0202, 0x0303, 0x0404,  0x0505, 0x0606, 0x0707, 0x0808
.data 0x1c0, 0x1001, 0x2002, 0x3003, 0x4004,  0x5005, 0x6006, 0x7007, 0x0808
.data 0x200, 0x0f01, 0x0e02, 0x0d03, 0x0c04,  0x0b05, 0x0a06, 0x0907, 0x0808
.data 0x240, 0x0123, 0x0234, 0x0345, 0x0456,  0x0567, 0x0678, 0x0789, 0x089a
.data 0x280, 0x7654, 0x6543, 0x5432, 0x4321,  0x3210, 0x210f, 0x10fe, 0x0fed
.data 0x300, 0x0321, 0x0432, 0x0543, 0x0654,  0x0765, 0x0876, 0x0987, 0x0a98
.data 0x340, 0x6754, 0x5643, 0x4532, 0x3421,  0x2310, 0x120f, 0x01fe, 0x7fed

.bank 0
hazard:
    ldw r0, a0, 8
    seta a2, 0x128

# multiply-add result read by a store at distance 1 to 6
    macp r0, r1, z, rd=r2, rf=3
    st r2, a1, 4
    macp r0, r0, rd=r2, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    st r2, a1, 4
    macp r1, r1, rd=r2, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    st r2, a1, 4
    macp r1, r0, rd=r2, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    st r2, a1, 4
    macp r0, r1, rd=r2, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    st r2, a1, 4
    macp r0, r0, rd=r2, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    shuf r3, r0, r1, [0, 5, 2, 7]
    st r2, a1, 4

# multiply-add result read by multiply-add and shuffle operands at distance 1, 5 and 6
    mac4.1 r0, r1, z, rd=r3, rf=3
    mac4.1 r3, r1, rd=r4, rf=3 | shuf r5, r3, r0, [0, 1, 6, 7]
    st r4, a1, 4
    st r5, a1, 4
    mac4.1 r1, r0, rd=r3, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r7, r0, r0, [4, 5, 6, 7]
    shuf r6, r1, r1, [4, 5, 6, 7]
    mac4 r1, r3, z, rd=r4, rf=3 | shuf r5, r0, r3, [7, 6, 1, 0]
    mac4.1 r3, r0, rd=r3, rf=3
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r7, r0, r0, [4, 5, 6, 7]
    shuf r6, r1, r1, [4, 5, 6, 7]
    shuf r7, r1, r0, [0, 1, 2, 3]
    mac4 r3, r3, rd=r6, rf=3 | shuf r7, r3, r3, [z, 4, z, 1]
    st r4, a1, 4
    st r5, a1, 4
    st r6, a1, 4
    st r7, a1, 4

# load read by a store at distance 1 to 6
    ld r2, a0, 4
    st r2, a1, 4
    ld r2, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    st r2, a1, 4
    ld r2, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    st r2, a1, 4
    ld r2, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    st r2, a1, 4
    ld r2, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    st r2, a1, 4
    ld r2, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    shuf r3, r0, r1, [0, 5, 2, 7]
    st r2, a1, 4

# load read by multiply-add operands at distance 1 and 5
    ld r3, a0, 4
    mac4 r3, r0, z, rd=r4, rf=3 | macp r1, r3, z, rd=r5, rf=3
    st r4, a1, 4
    st r5, a1, 4
    ld r3, a0, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r7, r0, r0, [4, 5, 6, 7]
    shuf r6, r1, r1, [4, 5, 6, 7]
    mac4 r3, r0, z, rd=r4, rf=3 | macp r1, r3, z, rd=r5, rf=3
    st r4, a1, 4
    st r5, a1, 4

# shuffle result read by a store at distance 1 to 6
    shuf r2, r0, r1, [1, 2, 3, 4]
    st r2, a1, 4
    shuf r2, r2, r1, [5, 0, 6, 1]
    mac4 r0, r1, z
    st r2, a1, 4
    shuf r2, r2, r0, [7, 3, z, 0]
    mac4 r0, r1, z
    mac4 r1, r0, z
    st r2, a1, 4
    shuf r2, r1, r2, [6, 5, 4, 0]
    mac4 r0, r1, z
    mac4 r1, r0, z
    mac4 r0, r0, z
    st r2, a1, 4
    shuf r2, r2, r2, [2, 7, 1, 4]
    mac4 r0, r1, z
    mac4 r1, r0, z
    mac4 r0, r0, z
    mac4 r1, r1, z
    st r2, a1, 4
    shuf r2, r0, r2, [z, 4, 5, 3]
    mac4 r0, r1, z
    mac4 r1, r0, z
    mac4 r0, r0, z
    mac4 r1, r1, z
    mac4 r1, r0, z
    st r2, a1, 4

# shuffle and load results read by shuffles and multiply-adds at distance 1, 3 and 4
    shuf r3, r0, r1, [0, 4, 1, 5]
    shuf r4, r3, r3, [3, 2, 1, 0]
    mac4 r0, r1, z
    mac4 r1, r0, z
    shuf r5, r4, r3, [0, 1, 4, 5] | macp r4, r3, z, rd=r6, rf=3
    st r5, a1, 4
    st r6, a1, 4
    ldw r2, a0, 8
    mac4 r0, r1, z
    mac4 r1, r0, z
    shuf r4, r3, r2, [4, 5, 0, 1] | macp r2, r1, z, rd=r5, rf=3
    shuf r6, r3, r0, [7, 6, 5, 4] | mac4 r3, r2, z, rd=r7, rf=3
    st r4, a1, 4
    st r5, a1, 4
    st r6, a1, 4
    st r7, a1, 4

# a later write to a register replaces an earlier one still in flight
    macp r0, r1, z, rd=r2, rf=3
    ld r2, a0, 4
    st r2, a1, 4
    ld r3, a0, 4
    macp r1, r0, z, rd=r3, rf=3
    st r3, a1, 4
    macp r0, r0, z, rd=r4, rf=3
    shuf r4, r1, r0, [3, 6, 1, z]
    st r4, a1, 4

# loaded flag read by a branch at distance 1 to 6
    ld r3, a2, 4
    bnz r3, taken1
    st r0, a1, 4
taken1:
    ld r3, a2, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    bnz r3, taken2
    st r1, a1, 4
taken2:
    ld r3, a2, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    bneg r3, taken3
    st r0, a1, 4
taken3:
    ld r3, a2, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    bz r3, taken4
    st r1, a1, 4
taken4:
    ld r3, a2, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    bnz r3, taken5
    st r0, a1, 4
taken5:
    ld r3, a2, 4
    shuf r7, r0, r1, [4, 5, 6, 7]
    shuf r6, r1, r0, [4, 5, 6, 7]
    shuf r5, r0, r0, [4, 5, 6, 7]
    shuf r4, r1, r1, [4, 5, 6, 7]
    shuf r2, r0, r1, [0, 5, 2, 7]
    bz r3, taken6
    st r1, a1, 4
taken6:
    st r7, a1, 4
    end

# each iteration loads a register that an operation of the same bundle still reads
ordered:
    ldw r0, a0, 8
    ldw r2, a0, 8
    loop 8, ordered_end
    ld r4, a0, 4
    macp r4, r1, z, rd=r5, rf=3
    macp r2, r5, rd=r6, rf=3 | ld r2, a0, 4
    shuf r7, r6, r0, [1, 2, 3, 4] | st r6, a1, 4
    mac4.1 r7, r3, z, rd=r5, rf=3 | shuf r3, r3, r5, [4, 5, z, 0]
    st r3, a1, 4 | shuf r3, r7, r2, [2, 3, 4, 5]
ordered_end:
    mac4.1 r5, r0, rd=r1, rf=3 | st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    mac4.1 r0, r2, rd=r7, rf=3 | st r7, a1, 4 | end

saturate_even:
    ldw r0, a0, 8
    loop 120, saturate_even_end
saturate_even_end:
    mac4.0 r0, r1, o=3, d | mac4.1 r1, r0, o=5, d | shuf r2, r0, r1, [3, 2, 1, 0] | ld r3, a0, 0
    macp.0 r5, r5, rd=r4, rf=3
    macp.1 r5, r5, rd=r5, rf=3 | st r4, a1, 4
    st r5, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    end

fill_even:
    ldw r0, a0, 8
    loop 64, fill_even_end
fill_even_end:
    mac4.0 r0, r1, o=1, d | shuf r3, r1, r0, [7, 0, 2, 5]
    macp.0 r5, r5, rd=r4, rf=3
    st r4, a1, 4
    st r3, a1, 4
    end

.bank 1
saturate_odd:
    ldw r0, a0, 8
    loop 120, saturate_odd_end
saturate_odd_end:
    mac4.0 r1, r0, o=2, d | mac4.1 r0, r0, o=6, d | shuf r2, r1, r0, [1, 0, 3, 2] | ld r3, a0, 0
    macp.0 r5, r5, rd=r4, rf=3
    macp.1 r5, r5, rd=r5, rf=3 | st r4, a1, 4
    st r5, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    end

fill_odd:
    ldw r0, a0, 8
    loop 64, fill_odd_end
fill_odd_end:
    mac4.1 r1, r0, o=7, d | ld r3, a0, 1
    macp.1 r5, r5, rd=r4, rf=3
    st r4, a1, 4
    st r3, a1, 4
    end
