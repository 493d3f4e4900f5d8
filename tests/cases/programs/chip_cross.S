# ----------------------------------------------------------------------------
# chip_cross.S : paired harts miss on each other's slices
# ----------------------------------------------------------------------------
#
# Harts 0 and 1, and harts 2 and 3, meet at a flag in the hub register file
# and then load, at the same time, a line that the partner's slice owns and
# that nobody has touched. Four rounds. A hart without a partner loads the
# same lines alone.
#
# Lines starting with #@ hold the expected results: io with a hart and its
# logged values in order, tohost with a hart and its signature, and cross
# with the number of rounds and the address of the shared lines.
#
#@ io 0 0x00000604
#@ io 1 0x00000600
#@ io 2 0x0000060c
#@ io 3 0x00000608
#@ tohost 0 0x00000001
#@ tohost 1 0x00000001
#@ tohost 2 0x00000001
#@ tohost 3 0x00000001
#@ cross 4 0x400

    .equ HUB_BASE,   0x80000000
    .equ IO_BASE,    0x90000000
    .equ CORE_COUNT, 0x90000ff0
    .equ FLAG,       0xf1a90000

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

# ---- Partner and its flag word (register file word 4p+2)
    li      t0, CORE_COUNT
    lw      s5, 0(t0)
    xori    s6, s0, 1
    sltu    s7, s6, s5
    li      t0, HUB_BASE
    slli    s8, s6, 4
    add     s8, s8, t0

# ---- Line owned by the partner's slice, one per round
    la      s9, lines
    slli    t0, s6, 4
    add     s9, s9, t0

    li      s10, 0
    li      s11, 4
    li      a0, 0
round:
    beqz    s7, 2f
    li      t0, FLAG
    add     t0, t0, s10
    sw      t0, 8(s2)
    li      t3, 2
1:  lw      t1, 8(s8)
    sub     t1, t1, t0
    bgeu    t1, t3, 1b
2:  lw      t2, 0(s9)
    add     a0, a0, t2
    addi    s9, s9, 64
    addi    s10, s10, 1
    bne     s10, s11, round

    sw      a0, 0(s1)
    li      t0, 1
    sw      t0, 0(s2)
done:
    j       done

trap:
    csrr    t0, mhartid
    li      t1, IO_BASE
    slli    t0, t0, 8
    add     t1, t1, t0
    csrr    t2, mcause
    sw      t2, 4(t1)
    j       _start

# ---- Four rounds of four lines, word 0 is 0xc000_0000 | round << 8 | slice
    .org 0x400
lines:
    .word 0xc0000000, 0, 0, 0
    .word 0xc0000001, 0, 0, 0
    .word 0xc0000002, 0, 0, 0
    .word 0xc0000003, 0, 0, 0
    .word 0xc0000100, 0, 0, 0
    .word 0xc0000101, 0, 0, 0
    .word 0xc0000102, 0, 0, 0
    .word 0xc0000103, 0, 0, 0
    .word 0xc0000200, 0, 0, 0
    .word 0xc0000201, 0, 0, 0
    .word 0xc0000202, 0, 0, 0
    .word 0xc0000203, 0, 0, 0
    .word 0xc0000300, 0, 0, 0
    .word 0xc0000301, 0, 0, 0
    .word 0xc0000302, 0, 0, 0
    .word 0xc0000303, 0, 0, 0
