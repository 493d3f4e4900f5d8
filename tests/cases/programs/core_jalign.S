# ----------------------------------------------------------------------------
# core_jalign.S : misaligned jump and branch targets
# ----------------------------------------------------------------------------

  .equ TOHOST,     0x80000000
  .equ SCRATCH,    0x00010000

  # Compare with a constant or a register, failing with the check number
  .macro CHECK reg, value, id
  li   t6, \value
  beq  \reg, t6, 98f
  li   a7, \id
  j    fail
98:
  .endm

  .macro CHECKR reg, other, id
  beq  \reg, \other, 98f
  li   a7, \id
  j    fail
98:
  .endm

  # A branch offset given as a number is taken relative to the branch, as
  # llvm-mc 14 rejects ".+10". The word at offset 8 fails if it is reached.
  .macro BRANCH_TRAP op, left, right, id
  li   s1, -1
  li   s6, 0
  la   s3, 97f
  .balign 16
96:
  \op  \left, \right, 10
  addi s6, s6, 1
  li   a7, \id
  j    fail
97:
  CHECK s1, 0, \id + 1
  la   t0, 96b
  CHECKR s2, t0, \id + 2
  CHECK s6, 0, \id + 3
  .endm

  .macro BRANCH_FALL op, left, right, id
  li   s1, -1
  la   s3, 97f
  \op  \left, \right, 10
  j    97f
  li   a7, \id
  j    fail
97:
  CHECK s1, -1, \id + 1
  .endm

  .text
  .globl _start
_start:
  # The handler records mcause and mepc and resumes at s3
  la   t0, handler
  csrw mtvec, t0
  li   s8, SCRATCH
  li   s7, 0x5A

  # jalr to two bytes into a word
  li   s1, -1
  li   ra, 0x55
  la   s3, 1f
  # The jump and the store behind it share a cache line, so the store is
  # already in execute when the trap is taken.
  .balign 16
  auipc s5, 0
  addi s5, s5, 18
t_jalr:
  jalr ra, 0(s5)
  sw   s7, 0(s8)
  li   a7, 10
  j    fail
1:
  CHECK s1, 0, 11
  la   t0, t_jalr
  CHECKR s2, t0, 12
  CHECK ra, 0x55, 13
  lw   a0, 0(s8)
  CHECK a0, 0, 14

  # Offset from the immediate, rd same as rs1
  li   s1, -1
  la   s3, 1f
  la   s5, 1f
t_jalr_imm:
  jalr s5, -6(s5)
  li   a7, 15
  j    fail
1:
  CHECK s1, 0, 16
  la   t0, t_jalr_imm
  CHECKR s2, t0, 17
  la   t0, 1b
  CHECKR s5, t0, 18

  # Target with bits 1 and 0 set
  li   s1, -1
  li   ra, 0x55
  la   s3, 1f
  la   s5, 1f
  addi s5, s5, -5
t_jalr_three:
  jalr ra, 0(s5)
  li   a7, 20
  j    fail
1:
  CHECK s1, 0, 21
  la   t0, t_jalr_three
  CHECKR s2, t0, 22
  CHECK ra, 0x55, 23

  # Loaded target, rd zero
  la   t0, 1f
  addi t0, t0, -6
  sw   t0, 4(s8)
  li   s1, -1
  la   s3, 1f
  lw   s5, 4(s8)
t_jr:
  jr   s5
  li   a7, 24
  j    fail
1:
  CHECK s1, 0, 25
  la   t0, t_jr
  CHECKR s2, t0, 26

  # jal forward
  li   s1, -1
  li   s6, 0
  li   ra, 0x55
  la   s3, 1f
  .balign 16
t_jal:
  jal  ra, 10
  li   s6, 1
  li   a7, 30
  j    fail
1:
  CHECK s1, 0, 31
  la   t0, t_jal
  CHECKR s2, t0, 32
  CHECK ra, 0x55, 33
  CHECK s6, 0, 34

  # jal backward, CSR write behind it
  csrw mscratch, zero
  li   s1, -1
  li   t1, 0x66
  la   s3, 2f
  j    1f
  .balign 16
  li   a7, 35
  j    fail
1:
t_jal_back:
  jal  t1, -6
  csrw mscratch, s7
2:
  CHECK s1, 0, 36
  la   t0, t_jal_back
  CHECKR s2, t0, 37
  CHECK t1, 0x66, 38
  csrr a0, mscratch
  CHECK a0, 0, 39

  # Taken branches
  li   a0, -1
  li   a1, 1
  BRANCH_TRAP beq,  zero, zero, 40
  BRANCH_TRAP bne,  a0, a1, 44
  BRANCH_TRAP blt,  a0, a1, 48
  BRANCH_TRAP bge,  a1, a0, 52
  BRANCH_TRAP bltu, a1, a0, 56
  BRANCH_TRAP bgeu, a0, a1, 60

  # Taken branch backward
  li   s1, -1
  la   s3, 2f
  j    1f
  li   a7, 64
  j    fail
1:
t_back:
  bltu a1, a0, -6
  li   a7, 67
  j    fail
2:
  CHECK s1, 0, 65
  la   t0, t_back
  CHECKR s2, t0, 66

  # Branches not taken
  BRANCH_FALL bne,  zero, zero, 70
  BRANCH_FALL beq,  a0, a1, 72
  BRANCH_FALL blt,  a1, a0, 74
  BRANCH_FALL bgeu, a1, a0, 76
  li   s1, -1
  la   s3, 2f
  j    1f
  li   a7, 78
  j    fail
1:
  bge  a0, a1, -6
2:
  CHECK s1, -1, 79

  # jalr to a word plus one
  li   s1, -1
  la   s3, 1f
  la   s5, 1f
t_one:
  jalr ra, 1(s5)
  li   a7, 80
  j    fail
1:
  CHECK s1, -1, 81
  la   t0, t_one + 4
  CHECKR ra, t0, 82

  li   s1, -1
  la   s3, 1f
  la   s5, 1f
  addi s5, s5, 1
t_one_reg:
  jalr s6, 0(s5)
  li   a7, 83
  j    fail
1:
  CHECK s1, -1, 84
  la   t0, t_one_reg + 4
  CHECKR s6, t0, 85

  li   s1, -1
  la   s3, 1f
  la   s5, 1f
  addi s5, s5, 3
t_one_sum:
  jalr ra, -2(s5)
  li   a7, 86
  j    fail
1:
  CHECK s1, -1, 87
  la   t0, t_one_sum + 4
  CHECKR ra, t0, 88

  # Aligned jumps after the traps
t_aligned:
  jal  ra, 1f
  li   a7, 90
  j    fail
1:
  la   t0, t_aligned + 4
  CHECKR ra, t0, 91
  bne  a0, a1, 1f
  li   a7, 92
  j    fail
1:
  csrr a0, mcause
  CHECK a0, 0, 93
  j    pass

handler:
  csrr s1, mcause
  csrr s2, mepc
  csrw mepc, s3
  mret

  # ----------------------------------------------------------------------------
  # End of test
  # ----------------------------------------------------------------------------

pass:
  li   t0, 0xA5
  csrw 0x7C0, t0
  li   a7, 1
  li   t0, TOHOST
  sw   a7, 0(t0)
99:
  j    99b

fail:
  slli a7, a7, 1
  ori  a7, a7, 1
  li   t0, TOHOST
  sw   a7, 0(t0)
99:
  j    99b
