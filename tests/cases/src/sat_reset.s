# threads that clamp in every pass when the core reset comes, and the runs launched
# right after it, which load every register they use and store only their own result
.launch 0, spin_even, 0x07000100, 0
.launch 1, spin_odd, 0x07100100, 0
.launch 2, spin_even, 0x07200108, 0
.launch 3, spin_odd, 0x07300100, 0

.launch 0, settle_even, 0x07400110, 1
.launch 1, settle_odd, 0x07500100, 1
.launch 2, settle_even, 0x07600110, 1
.launch 3, settle_odd, 0x07700110, 1

# 0x8000 squared clamps a MAC4 lane and a form 1 output, 0x8000 x 0x8001 lies on the bound
.data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
.data 0x108, 1, 1, 1, 1,  1, 1, 1, 1
.data 0x110, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0

.bank 0
spin_even:
    ldw r0, a0, 8
    loop 1000, spin_even_end
spin_even_end:
    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r2, rf=1
    end

settle_even:
    ldw r0, a0, 8
    mac4 r0, r1, z, rd=r2, rf=3
    st r2, a1, 0 | end

.bank 1
spin_odd:
    ldw r0, a0, 8
    loop 1000, spin_odd_end
spin_odd_end:
    macp r0, r1, z, rd=r2, rf=1 | mac4.1 r0, r1, z
    end

settle_odd:
    ldw r0, a0, 8
    mac4.1 r0, r1, z, rd=r2, rf=3
    st r2, a1, 0 | end
