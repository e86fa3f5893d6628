# fetch-bound streams, each run alone and then beside a DMA stream to its instruction bank
.launch 0, stream_even, 0x05000100, 0
.launch 0, stream_even, 0x05000100, 1
.launch 1, stream_odd, 0x05000100, 2
.launch 1, stream_odd, 0x05000100, 3

# a loop set up while its first body bundle is fetched, where that bundle holds a branch
.launch 2, low_even, 0x08000100, 4
.launch 0, low_even, 0x08800140, 4
.launch 1, low_odd, 0x09000180, 4
.launch 3, low_odd, 0x09800100, 4

# the same, each thread alone on its bank so that it fetches the loop and its first body bundle back to back
.launch 2, low_even, 0x06000100, 5
.launch 1, low_odd, 0x07000180, 5
.launch 0, low_even, 0x06800140, 6
.launch 3, low_odd, 0x07800100, 6

# the same programs above bundle 127, together and then alone on each bank
.launch 2, high_even, 0x0a000140, 7
.launch 0, high_even, 0x0a800100, 7
.launch 1, high_odd, 0x0b000140, 7
.launch 3, high_odd, 0x0b800180, 7
.launch 2, high_even, 0x0d000140, 8
.launch 1, high_odd, 0x0e000140, 8
.launch 0, high_even, 0x0d800100, 9
.launch 3, high_odd, 0x0e800180, 9

# taken branches of one thread while the other thread of its bank fetches a stream
.launch 1, jumps_odd, 0x0c000180, 10
.launch 3, stream_odd, 0x05000100, 10
.launch 0, jumps_even, 0x0c800140, 10
.launch 2, stream_even, 0x05000100, 10

# branch flags, zero and not zero in turn
.data 0x100, 0x0000, 0x0011, 0x0012, 0x0013,  0x0021, 0x0022, 0x0023, 0x0024
.data 0x108, 0x0000, 0x0031, 0x0032, 0x0033,  0x0041, 0x0042, 0x0043, 0x0044
.data 0x110, 0x0000, 0x0051, 0x0052, 0x0053,  0x0061, 0x0062, 0x0063, 0x0064
.data 0x118, 0x0000, 0x0071, 0x0072, 0x0073,  0x0081, 0x0082, 0x0083, 0x0084
.data 0x140, 0x0101, 0x0102, 0x0103, 0x0104,  0x0000, 0x0112, 0x0113, 0x0114
.data 0x148, 0x0121, 0x0122, 0x0123, 0x0124,  0x0000, 0x0132, 0x0133, 0x0134
.data 0x150, 0x0141, 0x0142, 0x0143, 0x0144,  0x0000, 0x0152, 0x0153, 0x0154
.data 0x158, 0x0161, 0x0162, 0x0163, 0x0164,  0x0000, 0x0172, 0x0173, 0x0174
.data 0x180, 0x0000, 0x0201, 0x0202, 0x0203,  0x0210, 0x0211, 0x0212, 0x0213
.data 0x188, 0x0220, 0x0221, 0x0222, 0x0223,  0x0000, 0x0231, 0x0232, 0x0233
.data 0x190, 0x0000, 0x0241, 0x0242, 0x0243,  0x0250, 0x0251, 0x0252, 0x0253
.data 0x198, 0x0260, 0x0261, 0x0262, 0x0263,  0x0000, 0x0271, 0x0272, 0x0273

.bank 0
stream_even:
    loop 40, stream_even_end
    mac4.0 r0, r1
    mac4.0 r2, r3
    mac4.0 r4, r5
stream_even_end:
    mac4.0 r6, r7
    end

.org 0x20
low_even:
    loop 4, low_even_end
    bz r7, low_even_skip | ld r7, a0, 4
    st r7, a1, 4
low_even_skip:
    mac4 r7, r7, z, rd=r6, rf=3
low_even_end:
    st r6, a1, 4
    loop 3, low_even_again
    bnz r6, low_even_again | ld r6, a0, 4
low_even_again:
    st r6, a1, 4
    end

jumps_even:
    loop 10, jumps_even_end
    br jumps_even_target | ld r5, a0, 4
    st r4, a1, 4
    st r4, a1, 4
jumps_even_target:
    shuf r4, r5, r4, [0, 1, 4, 5]
jumps_even_end:
    st r4, a1, 4
    end

.org 0xa0
high_even:
    loop 4, high_even_end
    bz r7, high_even_skip | ld r7, a0, 4
    st r7, a1, 4
high_even_skip:
    mac4 r7, r7, z, rd=r6, rf=3
high_even_end:
    st r6, a1, 4
    loop 3, high_even_again
    bnz r6, high_even_again | ld r6, a0, 4
high_even_again:
    st r6, a1, 4
    end

.bank 1
stream_odd:
    loop 40, stream_odd_end
    mac4.1 r0, r1
    mac4.1 r2, r3
    mac4.1 r4, r5
stream_odd_end:
    mac4.1 r6, r7
    end

.org 0x20
low_odd:
    loop 4, low_odd_end
    bz r7, low_odd_skip | ld r7, a0, 4
    st r7, a1, 4
low_odd_skip:
    mac4 r7, r7, z, rd=r6, rf=3
low_odd_end:
    st r6, a1, 4
    loop 3, low_odd_again
    bnz r6, low_odd_again | ld r6, a0, 4
low_odd_again:
    st r6, a1, 4
    end

jumps_odd:
    loop 10, jumps_odd_end
    br jumps_odd_target | ld r5, a0, 4
    st r4, a1, 4
    st r4, a1, 4
jumps_odd_target:
    shuf r4, r5, r4, [0, 1, 4, 5]
jumps_odd_end:
    st r4, a1, 4
    end

.org 0xa0
high_odd:
    loop 4, high_odd_end
    bz r7, high_odd_skip | ld r7, a0, 4
    st r7, a1, 4
high_odd_skip:
    mac4 r7, r7, z, rd=r6, rf=3
high_odd_end:
    st r6, a1, 4
    loop 3, high_odd_again
    bnz r6, high_odd_again | ld r6, a0, 4
high_odd_again:
    st r6, a1, 4
    end
