# ----------------------------------------------------------------------------
# core_ucreset.S : uncore reset under pending accesses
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

  la   t0, handler
  csrw mtvec, t0

  # A load to the hang address is ended by the uncore reset
  li   s5, 0x90000100
  li   s6, 0x90000008
  la   s3, 1f
t_load:
  lw   a0, 0(s5)
1:
  CHECK s1, 5, 1
  la   t0, t_load
  CHECKR s2, t0, 2
  CHECK s7, 0x10000002, 3

  # The same for a store
  la   s3, 1f
t_store:
  sw   a0, 0(s5)
1:
  CHECK s1, 7, 4
  la   t0, t_store
  CHECKR s2, t0, 5
  CHECK s7, 0x10000002, 6

  # A load that is never taken ends the same way
  li   s5, 0x90000104
  la   s3, 1f
t_stall:
  lw   a0, 0(s5)
1:
  CHECK s1, 5, 10
  la   t0, t_stall
  CHECKR s2, t0, 11
  CHECK s7, 0x10000002, 12

  # Cached and uncached traffic afterwards
  la   t0, word
  lw   a0, 0(t0)
  CHECK a0, 0x0BADF00D, 20
  li   a1, 0x80000040
  sw   a0, 0(a1)
  lw   a2, 0(a1)
  CHECK a2, 0x0BADF00D, 21
  j    pass

  # The handler's first access waits for the end of the uncore reset
handler:
  lw   s7, 0(s6)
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
word:
  .word 0x0BADF00D
