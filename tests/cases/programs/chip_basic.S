# ----------------------------------------------------------------------------
# chip_basic.S : every hart computes, touches every slice, reports
# ----------------------------------------------------------------------------
#
# Each hart logs values to word 0 of its I/O window (0x9000_0000 + 0x100 * hart)
# and writes 1 to its tohost word, or (check << 1) | 1 on a failed check. A trap
# logs mcause to word 1 of the window and restarts the program.
#
# Lines starting with #@ hold the expected results: io with a hart and its
# logged values in order, and tohost with a hart and its signature.
#
#@ io 0 0x0000b520 0xf4e290e0 0x00078790 0xcdefab44 0xa5000000 0x00000030 0x00000002 0x6fffff7f
#@ io 1 0x00012511 0xf4e290e0 0x100787a0 0xcdefab45 0xa5000001 0x00000031 0x00000002 0x6ffffe7f
#@ io 2 0x0001da31 0xf4e290e0 0x200787b0 0xcdefab46 0xa5000002 0x00000032 0x00000002 0x6ffffd7f
#@ io 3 0x0002ff42 0xf4e290e0 0x300787c0 0xcdefab47 0xa5000003 0x00000033 0x00000002 0x6ffffc7f
#@ tohost 0 0x00000001
#@ tohost 1 0x00000001
#@ tohost 2 0x00000001
#@ tohost 3 0x00000001

    .equ HUB_BASE, 0x80000000
    .equ IO_BASE,  0x90000000
    .equ SB_BASE,  0x80000800

    .text
    .globl _start
_start:
    la      t0, trap
    csrw    mtvec, t0
    csrr    s0, mhartid
    li      t0, IO_BASE
    slli    s1, s0, 8
    add     s1, s1, t0
    li      t0, HUB_BASE
    slli    s2, s0, 4
    add     s2, s2, t0
    li      s4, 0

# ---- Compute: Fibonacci term 24 + hart
    addi    t0, s0, 24
    li      a0, 0
    li      a1, 1
1:  add     t1, a0, a1
    mv      a0, a1
    mv      a1, t1
    addi    t0, t0, -1
    bnez    t0, 1b
    sw      a0, 0(s1)

# ---- Shared table, 16 lines over every slice, read from a hart offset
    li      s4, 1
    la      a2, table
    slli    t0, s0, 6
    li      t1, 64
    li      a0, 0
2:  andi    t0, t0, 0xff
    add     t2, a2, t0
    lw      t3, 0(t2)
    add     a0, a0, t3
    addi    t0, t0, 4
    addi    t1, t1, -1
    bnez    t1, 2b
    li      t0, 0xf4e290e0
    bne     a0, t0, fail
    sw      a0, 0(s1)

# ---- Own scratch lines: write word 0 of 16 lines, read back, sum
    li      s4, 2
    la      a2, scratch
    slli    t0, s0, 8
    add     a2, a2, t0
    slli    a3, s0, 24
    add     a3, a3, s0
    addi    a3, a3, 1
    li      t4, 0x1010
    mv      t0, a2
    mv      t2, a3
    li      t1, 16
3:  sw      t2, 0(t0)
    add     t2, t2, t4
    addi    t0, t0, 16
    addi    t1, t1, -1
    bnez    t1, 3b

    mv      t0, a2
    mv      t2, a3
    li      t1, 16
    li      a0, 0
4:  lw      t3, 0(t0)
    bne     t3, t2, fail
    add     a0, a0, t3
    add     t2, t2, t4
    addi    t0, t0, 16
    addi    t1, t1, -1
    bnez    t1, 4b
    sw      a0, 0(s1)

# ---- Byte and halfword stores into one word
    li      s4, 3
    li      t0, 0x11223344
    add     t0, t0, s0
    sw      t0, 8(a2)
    li      t1, 0xab
    sb      t1, 9(a2)
    li      t1, 0xcdef
    sh      t1, 10(a2)
    lw      a0, 8(a2)
    lbu     t2, 9(a2)
    li      t1, 0xab
    bne     t2, t1, fail
    sw      a0, 0(s1)

# ---- Hub register file word 4h+1
    li      s4, 4
    li      t0, 0xa5000000
    add     t0, t0, s0
    sw      t0, 4(s2)
    lw      a0, 4(s2)
    bne     a0, t0, fail
    sw      a0, 0(s1)

# ---- Sideband status seen by the hub
    li      s4, 5
    addi    t0, s0, 0x30
    csrw    0x7c0, t0               # sideband status
    li      t1, SB_BASE
    slli    t2, s0, 4
    add     t1, t1, t2
    lw      a0, 8(t1)
    bne     a0, t0, fail
    sw      a0, 0(s1)

# ---- Sideband interrupt set and clear
    li      s4, 6
    li      t0, 1
    sw      t0, 0(t1)
    li      t3, 200
5:  csrr    t2, 0x7c1               # sideband interrupt
    bnez    t2, 6f
    addi    t3, t3, -1
    bnez    t3, 5b
    j       fail
6:  sw      t0, 4(t1)
    li      t3, 200
7:  csrr    t2, 0x7c1               # sideband interrupt
    beqz    t2, 8f
    addi    t3, t3, -1
    bnez    t3, 7b
    j       fail
8:  li      a0, 2
    sw      a0, 0(s1)

# ---- Uncached I/O read returns the complement of its address
    li      s4, 7
    lw      a0, 0x80(s1)
    addi    t0, s1, 0x80
    not     t0, t0
    bne     a0, t0, fail
    sw      a0, 0(s1)

# ---- Signature
    li      t0, 1
    sw      t0, 0(s2)
done:
    j       done

fail:
    slli    t0, s4, 1
    ori     t0, t0, 1
    sw      t0, 0(s2)
    j       done

trap:
    csrr    t0, mhartid
    li      t1, IO_BASE
    slli    t0, t0, 8
    add     t1, t1, t0
    csrr    t2, mcause
    sw      t2, 4(t1)
    j       _start

# ---- Data
    .balign 1024
table:
    .word 0x00001000, 0x9e3789b9, 0x3c6f0372, 0xdaa67d2b
    .word 0x78ddf6e4, 0x1715709d, 0xb54cea56, 0x5384640f
    .word 0xf1bbddc8, 0x8ff35781, 0x2e2ad13a, 0xcc624af3
    .word 0x6a99c4ac, 0x08d13e65, 0xa708b81e, 0x454031d7
    .word 0xe377ab90, 0x81af2549, 0x1fe69f02, 0xbe1e18bb
    .word 0x5c559274, 0xfa8d0c2d, 0x98c485e6, 0x36fbff9f
    .word 0xd5337958, 0x736af311, 0x11a26cca, 0xafd9e683
    .word 0x4e11603c, 0xec48d9f5, 0x8a8053ae, 0x28b7cd67
    .word 0xc6ef4720, 0x6526c0d9, 0x035e3a92, 0xa195b44b
    .word 0x3fcd2e04, 0xde04a7bd, 0x7c3c2176, 0x1a739b2f
    .word 0xb8ab14e8, 0x56e28ea1, 0xf51a085a, 0x93518213
    .word 0x3188fbcc, 0xcfc07585, 0x6df7ef3e, 0x0c2f68f7
    .word 0xaa66e2b0, 0x489e5c69, 0xe6d5d622, 0x850d4fdb
    .word 0x2344c994, 0xc17c434d, 0x5fb3bd06, 0xfdeb36bf
    .word 0x9c22b078, 0x3a5a2a31, 0xd891a3ea, 0x76c91da3
    .word 0x1500975c, 0xb3381115, 0x516f8ace, 0xefa70487

    .balign 1024
scratch:
    .space 1024
