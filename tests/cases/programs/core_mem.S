# ----------------------------------------------------------------------------
# core_mem.S : loads, stores, cache refills and uncached accesses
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

  # Word loads: a refill, then hits in the same line
  la   s0, table
  lw   a0, 0(s0)
  CHECK a0, 0x11223344, 1
  lw   a0, 4(s0)
  CHECK a0, 0x8899AABB, 2
  lw   a0, 12(s0)
  CHECK a0, 0xF0E0D0C0, 3
  lw   a0, 8(s0)
  CHECK a0, 0x01020304, 4

  # Sub-word loads, signed and unsigned
  lb   a0, 4(s0)
  CHECK a0, 0xFFFFFFBB, 10
  lbu  a0, 4(s0)
  CHECK a0, 0xBB, 11
  lb   a0, 7(s0)
  CHECK a0, 0xFFFFFF88, 12
  lbu  a0, 1(s0)
  CHECK a0, 0x33, 13
  lh   a0, 6(s0)
  CHECK a0, 0xFFFF8899, 14
  lhu  a0, 6(s0)
  CHECK a0, 0x8899, 15
  lh   a0, 0(s0)
  CHECK a0, 0x3344, 16
  lh   a0, 14(s0)
  CHECK a0, 0xFFFFF0E0, 17

  # Load-use, load to store data and load to branch
  lw   a0, 8(s0)
  addi a1, a0, 1
  CHECK a1, 0x01020305, 20
  lw   a0, 8(s0)
  sw   a0, 16(s0)
  lw   a2, 16(s0)
  CHECK a2, 0x01020304, 21
  lw   a0, 0(s0)
  bne  a0, zero, 1f
  li   a7, 22
  j    fail
1:
  lw   x0, 0(s0)
  CHECK x0, 0, 23
  lw   a0, 4(s0)
  lw   a1, 8(s0)
  add  a2, a0, a1
  CHECK a2, 0x899BADBF, 24

  # Store hits update the cached line and memory
  li   a0, 0xCAFEF00D
  sw   a0, 4(s0)
  lw   a1, 4(s0)
  CHECK a1, 0xCAFEF00D, 30
  li   a0, 0x5A
  sb   a0, 5(s0)
  lw   a1, 4(s0)
  CHECK a1, 0xCAFE5A0D, 31
  li   a0, 0x1234
  sh   a0, 6(s0)
  lw   a1, 4(s0)
  CHECK a1, 0x12345A0D, 32
  lbu  a1, 5(s0)
  CHECK a1, 0x5A, 33

  # A conflicting line evicts, and memory has the stored value
  lw   a1, 1024(s0)
  CHECK a1, 0x77777777, 34
  lw   a1, 4(s0)
  CHECK a1, 0x12345A0D, 35

  # Store miss without allocation, then a load refill
  la   s1, spare
  li   a0, 0x600DCAFE
  sw   a0, 8(s1)
  li   a0, 0x99
  sb   a0, 3(s1)
  lw   a1, 8(s1)
  CHECK a1, 0x600DCAFE, 36
  lw   a1, 0(s1)
  CHECK a1, 0x99000000, 37

  # Uncached word, half and byte accesses
  li   s2, 0x80000020
  li   a0, 0xA1B2C3D4
  sw   a0, 0(s2)
  lw   a1, 0(s2)
  CHECK a1, 0xA1B2C3D4, 40
  li   s3, 0x90000010
  lw   a1, 0(s3)
  CHECK a1, 0x10000004, 41
  lbu  a1, 3(s3)
  CHECK a1, 0x10, 42
  lb   a1, 0(s3)
  CHECK a1, 0x04, 43
  li   a0, 0xEE
  sb   a0, 1(s3)
  lw   a1, 0(s3)
  CHECK a1, 0x1000EE04, 44
  li   a0, 0xBEEF
  sh   a0, 2(s3)
  lhu  a1, 2(s3)
  CHECK a1, 0xBEEF, 45
  lh   a1, 2(s3)
  CHECK a1, 0xFFFFBEEF, 46
  lw   a1, 12(s3)
  CHECK a1, 0x10000007, 47

  # Two kilobytes written and summed, twice the cache size
  la   s4, sweep
  li   t0, 0
  li   t1, 512
1:
  slli t2, t0, 2
  add  t2, t2, s4
  sw   t0, 0(t2)
  addi t0, t0, 1
  bne  t0, t1, 1b
  li   t0, 0
  li   a0, 0
1:
  slli t2, t0, 2
  add  t2, t2, s4
  lw   t3, 0(t2)
  add  a0, a0, t3
  addi t0, t0, 1
  bne  t0, t1, 1b
  CHECK a0, 130816, 50
  li   t0, 0
  li   a0, 0
1:
  slli t2, t0, 2
  add  t2, t2, s4
  lw   t3, 0(t2)
  add  a0, a0, t3
  addi t0, t0, 1
  bne  t0, t1, 1b
  CHECK a0, 130816, 51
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

  # ----------------------------------------------------------------------------
  # Data
  # ----------------------------------------------------------------------------

  .org 0x2000
table:
  .word 0x11223344, 0x8899AABB, 0x01020304, 0xF0E0D0C0
  .word 0, 0, 0, 0
  .org 0x2400
  .word 0x77777777, 0x77777777, 0x77777777, 0x77777777
  .org 0x2800
spare:
  .word 0, 0, 0, 0
  .org 0x3000
sweep:
  .space 2048
