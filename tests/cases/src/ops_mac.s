# operand tables of extremes, mixed values, zero and small coefficients
.data 0x100, 0x7fff, 0x7fff, 0x8000, 0x8000,  0x7fff, 0x8000, 0x7fff, 0x8000
.data 0x108, 0x1234, 0xfa99, 0x4000, 0xe000,  0x0003, 0x7ff0, 0x8010, 0x0101
.data 0x110, 0x5a5a, 0xa5a5, 0x0f0f, 0xf0f0,  0x0000, 0x0000, 0x0000, 0x0000
.data 0x118, 0x0100, 0xff00, 0x0020, 0x7000,  0x8000, 0x8000, 0x7fff, 0x7fff
.data 0x120, 0x7abc, 0x8123, 0x0456, 0xfedc,  0x2222, 0xdddd, 0x6666, 0x9999
.data 0x128, 0x0001, 0xffff, 0x3333, 0xcccd,  0x4001, 0xbfff, 0x1000, 0xf000

.data 0x180, 0x7ffe, 0x8001, 0x7fff, 0x8000,  0x8000, 0x7fff, 0x8000, 0x7fff
.data 0x188, 0x0bcd, 0xf321, 0x2468, 0x9753,  0x7777, 0x8888, 0x0009, 0xfff7
.data 0x190, 0x3c3c, 0xc3c3, 0x6000, 0xa000,  0x0000, 0x0000, 0x0000, 0x0000
.data 0x198, 0xfff0, 0x0010, 0x0200, 0xfe00,  0x7fff, 0x7fff, 0x7fff, 0x7fff
.data 0x1a0, 0x1111, 0xeeee, 0x5555, 0xaaab,  0x0f00, 0xf100, 0x00f0, 0xff10
.data 0x1a8, 0x6ac1, 0x953f, 0x1357, 0xeca9,  0x7001, 0x8fff, 0x0700, 0xf900

# one table per thread, with a0 on the table and a1 on the results
.launch 0, mac_forms, 0x08000100
.launch 2, mac_forms, 0x0a000180
.launch 1, shuffle_forms, 0x0c000100
.launch 3, shuffle_forms, 0x0d000180

.bank 0
mac_forms:
    ldw r0, a0, 8
    ldw r2, a0, 8
    ldw r4, a0, 8

# saturating MAC4 in both units, with and without Z
    mac4 r0, r0, z, rd=r6, rf=3
    mac4 r0, r0, rd=r7, rf=3 | st r6, a1, 4
    mac4.1 r1, r0, z, rd=r6, rf=3 | st r7, a1, 4
    mac4.1 r1, r0, rd=r7, rf=3 | st r6, a1, 4
    mac4.1 r0, r0, rd=r6, rf=3 | st r7, a1, 4
    mac4 r2, r3, rd=r7, rf=3 | st r6, a1, 4
    mac4 r1, r1, z, rd=r6, rf=3 | st r7, a1, 4
    mac4 r3, r2, rd=r7, rf=3 | st r6, a1, 4
    st r7, a1, 4

# MACP, 32-bit wrap, every result form read back by adding zero (r5)
    macp r0, r0, z, rd=r6, rf=3
    macp r0, r0, rd=r7, rf=3 | st r6, a1, 4
    macp r5, r5, rd=r6, rf=1 | st r7, a1, 4
    macp r5, r5, rd=r7, rf=1, sh=1 | st r6, a1, 4
    macp r5, r5, rd=r6, rf=1, sh=15 | st r7, a1, 4
    macp r5, r5, rd=r7, rf=2, sh=15 | st r6, a1, 4
    st r7, a1, 4
    ldw r4, a0, 8
    macp r0, r4, z, o=5, rd=r6, rf=1 | st r7, a1, 4
    macp r0, r5, z, rd=r7, rf=1 | st r6, a1, 4
    macp.1 r2, r3, z, rd=r6, rf=2, sh=4 | st r7, a1, 4
    macp.1 r3, r2, rd=r7, rf=2, sh=8 | st r6, a1, 4
    macp.1 r5, r5, rd=r6, rf=1, sh=12 | st r7, a1, 4
    macp.1 r2, r2, z, rd=r7, rf=2 | st r6, a1, 4
    st r7, a1, 4

# MACD with both coefficient pairs
    ldw r4, a0, 8
    macd r2, r3, z, h=0, rd=r6, rf=3
    macd r2, r3, z, h=1, rd=r7, rf=3 | st r6, a1, 4
    macd r4, r3, h=1, rd=r6, rf=1, sh=15 | st r7, a1, 4
    macd.1 r3, r4, z, h=0, o=2, rd=r7, rf=3 | st r6, a1, 4
    macd.1 r3, r5, h=1, o=7, rd=r6, rf=3 | st r7, a1, 4
    macd.1 r0, r0, z, h=1, rd=r7, rf=2, sh=2 | st r6, a1, 4
    st r7, a1, 4

# MACD with the second output's products subtracted
    macd r2, r3, z, h=0, n, rd=r6, rf=3
    macd r2, r3, z, h=1, n, o=2, rd=r7, rf=3 | st r6, a1, 4
    macd.1 r4, r0, z, h=0, n, rd=r6, rf=1, sh=11 | st r7, a1, 4
    macd.1 r4, r3, h=1, o=6, rd=r7, rf=2, sh=3 | st r6, a1, 4
    macd.1 r0, r1, n, o=1, d, rd=r6, rf=3 | st r7, a1, 4
    st r6, a1, 4

# window offsets 0 to 7 over a fixed delay register
    mac4 r5, r2, z, d
    macp r3, r4, z, o=0, rd=r6, rf=3
    macp r3, r4, z, o=1, rd=r7, rf=3 | st r6, a1, 4
    macp r3, r4, z, o=2, rd=r6, rf=3 | st r7, a1, 4
    macp r3, r4, z, o=3, rd=r7, rf=3 | st r6, a1, 4
    macp r3, r4, z, o=4, rd=r6, rf=3 | st r7, a1, 4
    macp r3, r4, z, o=5, rd=r7, rf=3 | st r6, a1, 4
    macp r3, r4, z, o=6, rd=r6, rf=3 | st r7, a1, 4
    macp r3, r4, z, o=7, rd=r7, rf=3 | st r6, a1, 4
    st r7, a1, 4

# window offsets 0 to 7, each operation also moving its data into the delay register
    mac4.1 r5, r0, z, d
    macp.1 r3, r1, z, o=0, d, rd=r6, rf=3
    macp.1 r3, r2, z, o=1, d, rd=r7, rf=3 | st r6, a1, 4
    macp.1 r3, r4, z, o=2, d, rd=r6, rf=3 | st r7, a1, 4
    macp.1 r3, r0, z, o=3, d, rd=r7, rf=3 | st r6, a1, 4
    macp.1 r3, r1, z, o=4, d, rd=r6, rf=3 | st r7, a1, 4
    macp.1 r3, r2, z, o=5, d, rd=r7, rf=3 | st r6, a1, 4
    macp.1 r3, r4, z, o=6, d, rd=r6, rf=3 | st r7, a1, 4
    macp.1 r3, r0, z, o=7, d, rd=r7, rf=3 | st r6, a1, 4
    st r7, a1, 4

# back-to-back windowed operations of one thread in one unit, both units at once
    mac4 r5, r5, z, d | mac4 r5, r1, z, d
    macp r2, r0, z, o=3, d | macp r3, r4, z, o=1, d
    macp r3, r1, o=3, d | macp r2, r0, o=1, d
    macd r4, r2, o=3, d | macd r2, r1, h=1, o=6, d
    mac4 r2, r4, z, o=5, d | macp r4, r2, o=2, d
    macp r0, r3, z, o=6, d | macd r3, r4, o=7, d
    macp r1, r0, o=2, d, rd=r6, rf=3 | macp r1, r2, o=0, d, rd=r7, rf=3
    st r6, a1, 4
    st r7, a1, 4

# shuffles between multiply-adds of the same bundle
    mac4 r4, r3, z, rd=r6, rf=3 | shuf r7, r2, r4, [7, z, 0, 3]
    macd r4, r3, z, h=1, o=1, rd=r6, rf=3 | shuf r7, r6, r7, [z, z, 5, 2] | st r6, a1, 4
    st r7, a1, 4
    st r6, a1, 4
    end

.bank 1
shuffle_forms:
    ldw r0, a0, 8
    ldw r2, a0, 8
    ldw r4, a0, 8
    shuf r6, r0, r2, [0, 1, 2, 3]
    shuf r7, r0, r2, [4, 5, 6, 7] | st r6, a1, 4
    shuf r6, r2, r4, [7, 6, 5, 4] | st r7, a1, 4
    shuf r7, r3, r1, [z, 1, z, 6] | st r6, a1, 4
    shuf r6, r4, r5, [z, z, z, z] | st r7, a1, 4
    shuf r7, r5, r4, [3, 3, 7, z] | st r6, a1, 4
    shuf r6, r1, r1, [2, 6, 1, 5] | st r7, a1, 4
    shuf r7, r6, r6, [z, 0, 4, z] | st r6, a1, 4
    st r7, a1, 4
    end
