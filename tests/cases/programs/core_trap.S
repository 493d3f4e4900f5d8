# ----------------------------------------------------------------------------
# core_trap.S : traps, mret and control registers
# ----------------------------------------------------------------------------

  .equ TOHOST,     0x80000000
  .equ ARM_RESET,  0x80000008
  .equ FLAG_NOMUL, 0x80000010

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

  .text
  .globl _start
_start:
  la   t0, unexpected
  csrw mtvec, t0

  # The handler records mcause, mepc and mstatus and resumes at s3
  la   t0, handler
  csrw mtvec, t0

  # Environment call and breakpoint
  la   s3, 1f
t_ecall:
  ecall
1:
  CHECK s1, 11, 1
  la   t0, t_ecall
  CHECKR s2, t0, 2
  la   s3, 1f
t_ebreak:
  ebreak
1:
  CHECK s1, 3, 3
  la   t0, t_ebreak
  CHECKR s2, t0, 4

  # Illegal instructions
  la   s3, 1f
t_illegal:
  .word 0xFFFFFFFF
1:
  CHECK s1, 2, 5
  la   t0, t_illegal
  CHECKR s2, t0, 6
  la   s3, 1f
  csrr a0, 0x7C2
1:
  CHECK s1, 2, 7
  li   s1, 0
  la   s3, 1f
  .word 0x00000013 | (1 << 30) | (1 << 12)
1:
  CHECK s1, 2, 8

  # Misaligned accesses
  li   s5, 0x10000
  la   s3, 1f
t_lalign:
  lw   a0, 2(s5)
1:
  CHECK s1, 4, 10
  la   t0, t_lalign
  CHECKR s2, t0, 11
  la   s3, 1f
  lh   a0, 1(s5)
1:
  CHECK s1, 4, 12
  la   s3, 1f
t_salign:
  sw   a0, 1(s5)
1:
  CHECK s1, 6, 13
  la   t0, t_salign
  CHECKR s2, t0, 14

  # Access faults on loads and stores
  li   s5, 0x01000000
  la   s3, 1f
t_lfault:
  lw   a0, 0(s5)
1:
  CHECK s1, 5, 20
  la   t0, t_lfault
  CHECKR s2, t0, 21
  li   s5, 0x00F00000
  li   s1, 0
  la   s3, 1f
  lw   a0, 0(s5)
1:
  CHECK s1, 5, 22
  li   s5, 0x40000000
  la   s3, 1f
t_sfault:
  sw   a0, 0(s5)
1:
  CHECK s1, 7, 23
  la   t0, t_sfault
  CHECKR s2, t0, 24

  # Fetch faults, from a refill error and from uncached space
  li   s5, 0x00F00000
  la   s3, 1f
  jalr ra, 0(s5)
1:
  CHECK s1, 1, 30
  CHECKR s2, s5, 31
  li   s5, 0x20000000
  li   s1, 0
  la   s3, 1f
  jalr ra, 0(s5)
1:
  CHECK s1, 1, 32
  CHECKR s2, s5, 33

  # mstatus stacking across a trap and mret
  csrsi mstatus, 8
  la   s3, 1f
  ecall
1:
  andi a0, s4, 0x88
  CHECK a0, 0x80, 40
  csrr a0, mstatus
  andi a0, a0, 0x88
  CHECK a0, 0x88, 41
  csrci mstatus, 8
  csrr a0, mstatus
  andi a0, a0, 0x8
  CHECK a0, 0, 42

  # Control register access forms
  li   a0, 0x12345678
  csrw mscratch, a0
  csrr a1, mscratch
  CHECK a1, 0x12345678, 50
  li   a0, 0xF0
  csrrs a1, mscratch, a0
  CHECK a1, 0x12345678, 51
  csrrc a1, mscratch, a0
  CHECK a1, 0x123456F8, 52
  csrrwi a1, mscratch, 5
  CHECK a1, 0x12345608, 53
  csrrsi a1, mscratch, 0x18
  csrrci a1, mscratch, 1
  csrr a1, mscratch
  CHECK a1, 0x1C, 54
  csrr a1, mhartid
  CHECK a1, 2, 55
  csrr a1, mcause
  CHECK a1, 11, 56
  csrr a1, mtvec
  la   t0, handler
  CHECKR a1, t0, 57

  # Cycle counter
  csrr a0, mcycle
  nop
  csrr a1, mcycle
  sub  a2, a1, a0
  blez a2, fail_60
  csrw mcycle, zero
  csrr a0, mcycle
  sltiu a0, a0, 16
  CHECK a0, 1, 61

  # Sideband status loops back to the interrupt input
  csrwi 0x7C0, 1
  csrr a0, 0x7C1
  CHECK a0, 1, 70
  li   a1, 0x5A
  csrw 0x7C0, a1
  csrr a0, 0x7C1
  CHECK a0, 0, 71
  csrr a0, 0x7C0
  CHECK a0, 0x5A, 72

  # A result written by the instruction ahead of a trap is kept
  li   a0, 1
  la   s3, 1f
  addi a0, a0, 1
  ecall
1:
  CHECK a0, 2, 80
  j    pass

fail_60:
  li   a7, 60
  j    fail

handler:
  csrr s1, mcause
  csrr s2, mepc
  csrr s4, mstatus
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

unexpected:
  csrr a7, mcause
  addi a7, a7, 1000
fail:
  slli a7, a7, 1
  ori  a7, a7, 1
  li   t0, TOHOST
  sw   a7, 0(t0)
99:
  j    99b
