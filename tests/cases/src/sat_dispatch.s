# threads that clamp once and then run a long loop without clamping, beside refused
# launches (the dispatch run adds more while the loops run), then runs that clamp nothing
.launch 0, hold_even, 0x06000100, 0
.launch 0, hold_even, 0x06100108, 0
.launch 1, hold_odd, 0x06200108, 0
.launch 2, hold_even, 0x06300100, 0
.launch 3, hold_odd, 0x06400100, 0
.launch 6, hold_even, 0x06500100, 0
.launch 7, hold_odd, 0x06600100, 0

.launch 0, hold_even, 0x06700108, 1
.launch 1, hold_odd, 0x06800100, 1
.launch 2, hold_even, 0x06900108, 1
.launch 3, hold_odd, 0x06a00108, 1

# a MAC4 lane of 0x8000 squared clamps, one of 0x8000 x 0x8001 lies on the bound
.data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
.data 0x108, 0x100, 0x100, 0x100, 0x100,  0x100, 0x100, 0x100, 0x100
.data 0x110, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
.data 0x118, 0x100, 0x100, 0x100, 0x100,  0x100, 0x100, 0x100, 0x100

.bank 0
hold_even:
    ldw r0, a0, 8
    ldw r2, a0, 8
    mac4 r0, r1, z, rd=r6, rf=3
    loop 150, hold_even_end
hold_even_end:
    mac4 r2, r3, z | mac4.1 r2, r3, z
    st r6, a1, 0 | end

.bank 1
hold_odd:
    ldw r0, a0, 8
    ldw r2, a0, 8
    mac4.1 r0, r1, z, rd=r6, rf=3
    loop 150, hold_odd_end
hold_odd_end:
    mac4 r2, r3, z | mac4.1 r2, r3, z
    st r6, a1, 0 | end
