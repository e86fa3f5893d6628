# a busy thread and threads that do not exist
.launch 0, long_run, 0x08000100, 0
.launch 0, short_even, 0x0f000108, 0
.launch 7, short_odd, 0x0f100110, 0
.launch 6, long_run, 0x0f200118, 0

# retires close together
.launch 0, short_even, 0x09000100, 1
.launch 1, short_odd, 0x09400108, 1
.launch 2, short_even, 0x09800110, 1
.launch 3, short_odd, 0x09c00118, 1
.launch 2, long_run, 0x0f300100, 1
.launch 3, short_odd, 0x0a000100, 2
.launch 2, short_even, 0x0a400108, 2
.launch 1, short_odd, 0x0a800110, 2
.launch 0, short_even, 0x0ac00118, 2

.data 0x100, 0x0102, 0x0304, 0x0506, 0x0708,  0x1112, 0x1314, 0x1516, 0x1718
.data 0x108, 0x2122, 0x2324, 0x2526, 0x2728,  0x3132, 0x3334, 0x3536, 0x3738
.data 0x110, 0x4142, 0x4344, 0x4546, 0x4748,  0x5152, 0x5354, 0x5556, 0x5758
.data 0x118, 0x6162, 0x6364, 0x6566, 0x6768,  0x7172, 0x7374, 0x7576, 0x7778

.bank 0
long_run:
    ldw r0, a0, 8
    loop 500, long_run_end
long_run_end:
    macp r0, r1, o=1, d
    macp r5, r5, rd=r2, rf=3
    st r2, a1, 4
    end

short_even:
    ldw r0, a0, 8
    mac4 r0, r1, z, rd=r2, rf=3
    st r2, a1, 4 | end

.bank 1
short_odd:
    ldw r0, a0, 8
    mac4 r1, r0, z, rd=r2, rf=3
    st r2, a1, 4 | end
