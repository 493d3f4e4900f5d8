# ----------------------------------------------------------------------------
# core_icache.S : instruction cache conflicts and refills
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

  # Three routines share one instruction cache index, so every call misses
  li   s0, 0
  li   s1, 20
1:
  jal  ra, first
  jal  ra, second
  jal  ra, third
  addi s1, s1, -1
  bnez s1, 1b
  CHECK s0, 20 * 111, 1

  # Straight code longer than the cache
  li   s0, 0
  jal  ra, long_run
  CHECK s0, 300, 2
  jal  ra, long_run
  CHECK s0, 600, 3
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

  .org 0x1100
first:
  addi s0, s0, 1
  ret

  .org 0x1500
second:
  addi s0, s0, 10
  ret

  .org 0x1900
third:
  addi s0, s0, 100
  ret

  .org 0x2000
long_run:
  .rept 300
  addi s0, s0, 1
  .endr
  ret
