# ----------------------------------------------------------------------------
# core_reset.S : core reset in mid-traffic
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

  # The run count survives the core reset in memory
  la   s0, runs
  lw   a0, 0(s0)
  bnez a0, second_run
  li   a0, 1
  sw   a0, 0(s0)

  # First run: a pattern, then endless misses until the bench resets the core
  la   s1, pattern
  li   t0, 0
  li   t1, 16
1:
  slli t2, t0, 6
  add  t2, t2, s1
  sw   t0, 0(t2)
  addi t0, t0, 1
  bne  t0, t1, 1b
  li   t0, ARM_RESET
  sw   zero, 0(t0)
  li   s2, 0x90000000
2:
  lw   a0, 0(s1)
  lw   a0, 1024(s1)
  lw   a0, 0(s2)
  sw   a0, 4(s2)
  j    2b

  # Second run: the pattern and the count are intact
second_run:
  CHECK a0, 1, 1
  li   a0, 2
  sw   a0, 0(s0)
  lw   a0, 0(s0)
  CHECK a0, 2, 2
  la   s1, pattern
  li   t0, 0
  li   t1, 16
  li   a1, 0
1:
  slli t2, t0, 6
  add  t2, t2, s1
  lw   t3, 0(t2)
  add  a1, a1, t3
  addi t0, t0, 1
  bne  t0, t1, 1b
  CHECK a1, 120, 3
  j    pass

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

  .org 0x1000
runs:
  .word 0
  .org 0x2000
pattern:
  .space 1024
