# saturation flag of each multiply-add form, with a0 on a table and a1 on the results
# of one launch. A table either clamps one value or leaves every value on its bound.
.launch 0, mac4_lanes, 0x04000100, 0
.launch 1, form_one, 0x04100240, 0
.launch 2, mac4_lanes, 0x04200110, 0
.launch 3, unkept, 0x04300300, 0

.launch 0, mac4_lanes, 0x04400120, 1
.launch 1, form_one, 0x04500260, 1
.launch 2, form_two, 0x046001c0, 1
.launch 3, form_one, 0x04700250, 1

.launch 0, mac4_output, 0x048001b0, 2
.launch 1, unkept, 0x04900300, 2
.launch 2, mac4_lanes, 0x04a00130, 2
.launch 3, form_one, 0x04b00270, 2

.launch 0, form_two, 0x04c001f0, 3
.launch 1, form_one, 0x04d00280, 3
.launch 2, mac4_lanes, 0x04e00140, 3
.launch 3, unkept, 0x04f00300, 3

.launch 0, mac4_lanes, 0x05000150, 4
.launch 1, form_one, 0x05100290, 4
.launch 2, form_two, 0x052001e0, 4
.launch 3, form_one, 0x053002a0, 4

.launch 0, mac4_output, 0x05400190, 5
.launch 1, unkept, 0x05500300, 5
.launch 2, mac4_lanes, 0x05600160, 5
.launch 3, form_one, 0x057002b0, 5

.launch 0, form_two, 0x05800200, 6
.launch 1, form_one, 0x059002c0, 6
.launch 2, mac4_lanes, 0x05a00170, 6
.launch 3, unkept, 0x05b00300, 6

.launch 0, form_two, 0x05c001d0, 7
.launch 1, form_one, 0x05d002d0, 7
.launch 2, mac4_output, 0x05e001a0, 7
.launch 3, unkept, 0x05f00300, 7

.launch 0, mac4_lanes, 0x06000180, 8
.launch 1, unkept, 0x06100300, 8
.launch 2, form_two, 0x06200210, 8

.launch 0, form_two, 0x06300220, 9
.launch 3, unkept, 0x06400300, 9

.launch 0, mac4_swapped, 0x065003c0, 10

# MAC4 lanes, unit 0 then unit 1: a first step near the bounds (0x7fff x 0x7fff is 32766,
# 0x8000 x 0x7fff is -32767), then a second step of 1 or 2 toward the bound
.data 0x0c0, 0x7fff, 0x8000, 0x7fff, 0x8000,  0x7fff, 0x7fff, 0x7fff, 0x7fff
.data 0x0c8, 0x8000, 0x7fff, 0x8000, 0x7fff,  0x7fff, 0x7fff, 0x7fff, 0x7fff

# the same with the signs of the lanes swapped, so that lane 2 of unit 0 can clamp down
.data 0x0d0, 0x8000, 0x7fff, 0x8000, 0x7fff,  0x7fff, 0x7fff, 0x7fff, 0x7fff
.data 0x0d8, 0x7fff, 0x8000, 0x7fff, 0x8000,  0x7fff, 0x7fff, 0x7fff, 0x7fff

# second steps: every lane on its bound, then one lane one past it
.data 0x100, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
.data 0x108, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
.data 0x110, 0x4000, 0x4000, 0x4000, 0x4000,  4, -2, 2, -2
.data 0x118, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
.data 0x120, 0x4000, 0x4000, 0x4000, 0x4000,  2, -4, 2, -2
.data 0x128, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
.data 0x130, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 4, -2
.data 0x138, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
.data 0x140, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -4
.data 0x148, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
.data 0x150, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
.data 0x158, 0x4000, 0x4000, 0x4000, 0x4000,  -4, 2, -2, 2
.data 0x160, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
.data 0x168, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 4, -2, 2
.data 0x170, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
.data 0x178, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -4, 2
.data 0x180, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
.data 0x188, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 4
.data 0x3c0, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -4, 2
.data 0x3c8, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2

# MAC4 lanes read as 32-bit pairs by forms 1 and 2: a lane 0 of -1 is 65535,
# and 0x8000 x 0x8001 gives 32767
.data 0x190, 0x4000, 0, 0, 0,  -2, 0, 0, 0
.data 0x198, 0x4000, 0, 0, 0,  -4, 0, 0, 0
.data 0x1a0, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
.data 0x1a8, 0x4000, 0, 0, 0,  -2, 0, 0, 0
.data 0x1b0, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
.data 0x1b8, 0x4000, 0, 0, 0,  -4, 0, 0, 0

# form 2: unit 0 adds both pairs, unit 1 gives 4 w0 - 3 w1 - w2 before a shift of 2
.data 0x1c0, 1, 0, 0, 0,  32767, 0, 0, 0
.data 0x1c8, 4, 1, 0, 0,  -32768, 0, 2, 0
.data 0x1d0, 1, 0, 1, 0,  -16384, 0, -16384, 0
.data 0x1d8, 4, 1, 0, 0,  32767, 0, -1, 0
.data 0x1e0, -10, 1, 10, 0,  10000, 12345, 10000, 0
.data 0x1e8, 4, 1, 0, 0,  32767, 0, -1, 0
.data 0x1f0, 1, 0, 1, 0,  20000, 0, 12768, 0
.data 0x1f8, 4, 1, 0, 0,  -32768, 0, 2, 0
.data 0x200, 1, 0, 1, 0,  -32768, 0, -1, 0
.data 0x208, 4, 1, 0, 0,  32767, 0, -1, 0
.data 0x210, 1, 0, 1, 0,  -16384, 0, -16384, 0
.data 0x218, 4, 1, 0, 0,  32767, 0, -2, 0
.data 0x220, 1, 0, 0, 0,  32767, 0, 0, 0
.data 0x228, 4, 1, 0, 0,  -32768, 1, 0, 0

# form 1: unit 0 gives 16 q + r before a shift of 4, unit 1 gives w0 + w1 and w1 + w2
.data 0x240, 16, 1, 16, 1,  32767, 7, -32768, -8
.data 0x248, 1, 1, 0, 0,  -32768, 0, 32767, 0
.data 0x250, 16, 1, 16, 1,  -32768, -8, 32767, 7
.data 0x258, 1, 1, 0, 0,  32767, 0, -32768, 0
.data 0x260, 16, 1, 16, 1,  32767, 8, -32768, -8
.data 0x268, 1, 1, 0, 0,  -32768, 0, 32767, 0
.data 0x270, 16, 1, 16, 1,  -32768, -9, 32767, 7
.data 0x278, 1, 1, 0, 0,  32767, 0, -32768, 0
.data 0x280, 16, 1, 16, 1,  -32768, -8, 32767, 8
.data 0x288, 1, 1, 0, 0,  -32768, 0, 32767, 0
.data 0x290, 16, 1, 16, 1,  32767, 7, -32768, -9
.data 0x298, 1, 1, 0, 0,  32767, 0, -32768, 0
.data 0x2a0, 16, 1, 16, 1,  32767, 7, -32768, -8
.data 0x2a8, 1, 1, 0, 0,  32767, 1, -1, 0
.data 0x2b0, 16, 1, 16, 1,  32767, 7, -32768, -8
.data 0x2b8, 1, 1, 0, 0,  -32768, -1, 1, 0
.data 0x2c0, 16, 1, 16, 1,  32767, 7, -32768, -8
.data 0x2c8, 1, 1, 0, 0,  -1, 1, 32767, 0
.data 0x2d0, 16, 1, 16, 1,  32767, 7, -32768, -8
.data 0x2d8, 1, 1, 0, 0,  1, -1, -32768, 0

# products of 2^30 that only the four-lane form would clamp, and accumulators beyond 16 bits
.data 0x300, 0x8000, 0x8000, 0x4000, 0x4000,  0x8000, 0x7fff, 0x4000, 0x4000
.data 0x308, 0, 0, 0x8000, 0x8000,  0x8000, 0x7fff, 0x8001, 0

.bank 0
mac4_lanes:
    seta a2, 0x0c0
    ldw r0, a2, 8
    ldw r2, a2, 8
    mac4 r0, r1, z | mac4.1 r2, r3, z
    ldw r0, a0, 8
    ldw r2, a0, 8
    mac4 r0, r1 | mac4.1 r2, r3, rd=r7, rf=3
    shuf r4, r0, r0, [z, z, z, z]
    mac4 r4, r4, rd=r6, rf=3 | st r7, a1, 4
    st r6, a1, 4 | end

mac4_swapped:
    seta a2, 0x0d0
    ldw r0, a2, 8
    ldw r2, a2, 8
    mac4 r0, r1, z | mac4.1 r2, r3, z
    ldw r0, a0, 8
    ldw r2, a0, 8
    mac4 r0, r1 | mac4.1 r2, r3, rd=r7, rf=3
    shuf r4, r0, r0, [z, z, z, z]
    mac4 r4, r4, rd=r6, rf=3 | st r7, a1, 4
    st r6, a1, 4 | end
mac4_output:
    ldw r0, a0, 8
    ldw r2, a0, 8
    mac4 r0, r1, z, rd=r6, rf=1 | mac4.1 r2, r3, z, rd=r7, rf=2, sh=1
    st r6, a1, 4
    st r7, a1, 4 | end

form_two:
    ldw r0, a0, 8
    ldw r2, a0, 8
    macp r0, r1, z, rd=r6, rf=2 | macd.1 r2, r3, z, n, rd=r7, rf=2, sh=2
    st r6, a1, 4
    st r7, a1, 4 | end

.bank 1
form_one:
    ldw r0, a0, 8
    ldw r2, a0, 8
    macp r0, r1, z, rd=r6, rf=1, sh=4 | macd.1 r2, r3, z, rd=r7, rf=1
    st r6, a1, 4
    st r7, a1, 4 | end

unkept:
    ldw r0, a0, 8
    ldw r2, a0, 8
    macp r0, r1, z | macd.1 r2, r3, z, h=1
    macp r0, r1, rd=r6, rf=3 | macd.1 r2, r3, h=1, rd=r7, rf=3
    macp r0, r1, z, rd=r4, rf=1, sh=15 | macd.1 r2, r3, z, h=1, rd=r5, rf=1, sh=1
    st r6, a1, 4
    st r7, a1, 4
    st r4, a1, 4
    st r5, a1, 4 | end
