# argument bits 15:12 and 31:28 are not part of a0 and a1
.launch 0, ls_even, 0xfe00f300
.launch 1, ls_odd, 0xff00f340

.data 0x300, 0x3000, 0x3001, 0x3002, 0x3003, 0x3004, 0x3005, 0x3006, 0x3007
.data 0x308, 0x3008, 0x3009, 0x300a, 0x300b, 0x300c, 0x300d, 0x300e, 0x300f
.data 0x340, 0x8340, 0x8341, 0x8342, 0x8343, 0x8344, 0x8345, 0x8346, 0x8347
.data 0x348, 0x8348, 0x8349, 0x834a, 0x834b, 0x834c, 0x834d, 0x834e, 0x834f

# both ends of the local store, for accesses that wrap
.data 0xff8, 0xfff8, 0xfff9, 0xfffa, 0xfffb, 0xfffc, 0xfffd, 0xfffe, 0xffff
.data 0x000, 0x0a00, 0x0a01, 0x0a02, 0x0a03, 0x0a04, 0x0a05, 0x0a06, 0x0a07
.data 0x008, 0x0a08, 0x0a09, 0x0a0a, 0x0a0b, 0x0a0c, 0x0a0d, 0x0a0e, 0x0a0f

.bank 0
ls_even:
# LD at the four alignments
    ld r0, a0, 1
    ld r1, a0, 1
    ld r2, a0, 1
    ld r3, a0, 1
    ld r4, a0, 3
    ld r5, a0, -2
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4

# LD across word 1023 to word 0, and post-increment past lane 4095
    seta a2, 4093
    ld r0, a2, 1
    ld r1, a2, 1
    ld r2, a2, 1
    ld r3, a2, 1
    ld r4, a2, -5
    ld r5, a2, 0
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4

# LDW ignores lane bits 1:0 and wraps to word 0
    seta a3, 0x30d
    ldw r0, a3, -783
    ldw r2, a3, 7
    ldw r4, a3, -6
    ldw r6, a3, 2047
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4
    st r6, a1, 4
    st r7, a1, 4

# ST ignores lane bits 1:0, with large increments of both signs
    seta a2, 0x5c3
    st r2, a2, -2048
    st r3, a2, 2047
    st r4, a2, -1
    ld r0, a2, 0
    st r0, a1, 4

# a load right behind a store to the same word sees the stored data
    seta a3, 0x720
    st r6, a3, 0
    ld r1, a3, 1
    st r7, a3, 0
    ldw r2, a3, 0
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4

# SETA at the limits, post-increment wrap read back through a load
    seta a2, 4095
    seta a3, 0
    ld r4, a2, 2047
    ld r5, a3, -1
    ld r6, a3, 0
    ld r7, a2, 0
    st r4, a1, 4
    st r5, a1, 4
    st r6, a1, 4
    st r7, a1, 4
    end

.bank 1
ls_odd:
    ld r0, a0, 1
    ld r1, a0, 1
    ld r2, a0, 1
    ld r3, a0, 1
    ld r4, a0, 3
    ld r5, a0, -2
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4

    seta a2, 4094
    ld r0, a2, 1
    ld r1, a2, 1
    ld r2, a2, 1
    ld r3, a2, 1
    ld r4, a2, -7
    ld r5, a2, 3
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4

    seta a3, 0x34e
    ldw r6, a3, -846
    ldw r4, a3, 5
    ldw r2, a3, -7
    ldw r0, a3, 2046
    st r0, a1, 4
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    st r4, a1, 4
    st r5, a1, 4
    st r6, a1, 4
    st r7, a1, 4

    seta a2, 0x682
    st r5, a2, 2047
    st r6, a2, -2048
    st r7, a2, 1
    ld r0, a2, 0
    st r0, a1, 4

    seta a3, 0x761
    st r0, a3, 0
    ld r1, a3, 2
    st r5, a3, 0
    ldw r2, a3, 0
    st r1, a1, 4
    st r2, a1, 4
    st r3, a1, 4
    end
