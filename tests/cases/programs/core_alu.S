# ----------------------------------------------------------------------------
# core_alu.S : integer, jump and branch instructions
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

  # Register and immediate arithmetic
  li   x1, 0x12345678
  li   x2, 0x0F0F0F0F
  add  x3, x1, x2
  CHECK x3, 0x21436587, 1
  sub  x3, x1, x2
  CHECK x3, 0x03254769, 2
  and  x3, x1, x2
  CHECK x3, 0x02040608, 3
  or   x3, x1, x2
  CHECK x3, 0x1F3F5F7F, 4
  xor  x3, x1, x2
  CHECK x3, 0x1D3B5977, 5
  li   x4, -5
  slt  x3, x4, x1
  CHECK x3, 1, 6
  sltu x3, x4, x1
  CHECK x3, 0, 7
  slti x3, x4, -4
  CHECK x3, 1, 8
  sltiu x3, x4, -1
  CHECK x3, 1, 9
  sltiu x3, x1, 5
  CHECK x3, 0, 10
  addi x3, x1, -1
  CHECK x3, 0x12345677, 11
  andi x3, x1, 0xFF
  CHECK x3, 0x78, 12
  ori  x3, x1, -256
  CHECK x3, 0xFFFFFF78, 13
  xori x3, x1, -1
  CHECK x3, 0xEDCBA987, 14

  # Shifts
  li   x5, 4
  sll  x3, x1, x5
  CHECK x3, 0x23456780, 20
  srl  x3, x4, x5
  CHECK x3, 0x0FFFFFFF, 21
  sra  x3, x4, x5
  CHECK x3, 0xFFFFFFFF, 22
  slli x3, x1, 3
  CHECK x3, 0x91A2B3C0, 23
  srli x3, x1, 28
  CHECK x3, 1, 24
  srai x3, x4, 1
  CHECK x3, 0xFFFFFFFD, 25
  li   x5, 33
  sll  x3, x1, x5
  CHECK x3, 0x2468ACF0, 26
  li   x5, 0x80000000
  srai x3, x5, 31
  CHECK x3, 0xFFFFFFFF, 27
  srli x3, x5, 31
  CHECK x3, 1, 28

  # Upper immediates
  lui  x3, 0xABCDE
  CHECK x3, 0xABCDE000, 30
here:
  auipc x3, 0
  lui  x6, %hi(here)
  addi x6, x6, %lo(here)
  CHECKR x3, x6, 31
there:
  auipc x3, 1
  lui  x6, %hi(there + 0x1000)
  addi x6, x6, %lo(there + 0x1000)
  CHECKR x3, x6, 32

  # Forwarding from memory, writeback and the register file
  addi x7, x0, 1
  add  x7, x7, x7
  add  x7, x7, x7
  add  x7, x7, x7
  CHECK x7, 8, 40
  addi x0, x0, 5
  add  x8, x0, x0
  CHECK x8, 0, 41
  addi x9, x0, 7
  nop
  add  x10, x9, x9
  CHECK x10, 14, 42
  addi x9, x0, 9
  nop
  nop
  add  x10, x9, x9
  CHECK x10, 18, 43
  addi x9, x0, 3
  addi x9, x9, 4
  sub  x10, x0, x9
  CHECK x10, -7, 44

  # Branches, taken and not taken
  li   x11, -1
  li   x12, 1
  blt  x11, x12, 1f
  li   a7, 50
  j    fail
1:
  bltu x11, x12, fail_51
  bge  x12, x11, 1f
  li   a7, 52
  j    fail
1:
  bgeu x11, x12, 1f
  li   a7, 53
  j    fail
1:
  bge  x11, x11, 1f
  li   a7, 54
  j    fail
1:
  bne  x11, x11, fail_55
  beq  x11, x12, fail_55
  beq  x12, x12, 1f
  li   a7, 56
  j    fail
1:
  bne  x11, x12, 1f
  li   a7, 57
  j    fail
1:
  bgeu x12, x11, fail_55
  blt  x12, x11, fail_55

  # Loop with a backward branch
  li   x13, 0
  li   x14, 10
1:
  add  x13, x13, x14
  addi x14, x14, -1
  bnez x14, 1b
  CHECK x13, 55, 60

  # Jumps and links
  jal  x15, 1f
after_jal:
  li   a7, 61
  j    fail
1:
  lui  x6, %hi(after_jal)
  addi x6, x6, %lo(after_jal)
  CHECKR x15, x6, 62
  lui  x16, %hi(leaf)
  addi x16, x16, %lo(leaf)
  li   x17, 0
  jalr x1, 0(x16)
  CHECK x17, 1, 63
  jalr x1, 1(x16)
  CHECK x17, 2, 64
  addi x16, x16, 4
  jalr x1, -4(x16)
  CHECK x17, 3, 65
  j    pass

leaf:
  addi x17, x17, 1
  ret

fail_51:
  li   a7, 51
  j    fail
fail_55:
  li   a7, 55
  j    fail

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
