# ----------------------------------------------------------------------------
# core_muldiv.S : multiply and divide instructions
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

  # A multiply that traps marks the reduced configuration
  la   t0, no_multiply
  csrw mtvec, t0
  li   s1, 3
  li   s2, 5
  mul  a0, s1, s2
  la   t0, unexpected
  csrw mtvec, t0
  CHECK a0, 15, 1

  # Results used at once, and chained operations
  li   s1, 1000
  li   s2, 7
  mul  a0, s1, s2
  addi a0, a0, 1
  divu a1, a0, s2
  rem  a2, a0, s2
  add  a3, a1, a2
  CHECK a0, 7001, 2
  CHECK a1, 1000, 3
  CHECK a2, 1, 4
  CHECK a3, 1001, 5
  mul  a0, s1, s1
  mul  a0, a0, s2
  div  a0, a0, s1
  beq  a0, s1, fail_6
  CHECK a0, 7000, 7

  # Operand table
  li   s1, 0x12345678
  li   s2, 0x9abcdef0
  mul    a0, s1, s2
  CHECK a0, 0x242d2080, 10
  mulh   a0, s1, s2
  CHECK a0, 0xf8cc93d6, 11
  mulhsu a0, s1, s2
  CHECK a0, 0x0b00ea4e, 12
  mulhu  a0, s1, s2
  CHECK a0, 0x0b00ea4e, 13
  div    a0, s1, s2
  CHECK a0, 0x00000000, 14
  divu   a0, s1, s2
  CHECK a0, 0x00000000, 15
  rem    a0, s1, s2
  CHECK a0, 0x12345678, 16
  remu   a0, s1, s2
  CHECK a0, 0x12345678, 17
  li   s1, 0xffffffff
  li   s2, 0xffffffff
  mul    a0, s1, s2
  CHECK a0, 0x00000001, 18
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 19
  mulhsu a0, s1, s2
  CHECK a0, 0xffffffff, 20
  mulhu  a0, s1, s2
  CHECK a0, 0xfffffffe, 21
  div    a0, s1, s2
  CHECK a0, 0x00000001, 22
  divu   a0, s1, s2
  CHECK a0, 0x00000001, 23
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 24
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 25
  li   s1, 0x80000000
  li   s2, 0x80000000
  mul    a0, s1, s2
  CHECK a0, 0x00000000, 26
  mulh   a0, s1, s2
  CHECK a0, 0x40000000, 27
  mulhsu a0, s1, s2
  CHECK a0, 0xc0000000, 28
  mulhu  a0, s1, s2
  CHECK a0, 0x40000000, 29
  div    a0, s1, s2
  CHECK a0, 0x00000001, 30
  divu   a0, s1, s2
  CHECK a0, 0x00000001, 31
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 32
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 33
  li   s1, 0xfffffff9
  li   s2, 0x00000003
  mul    a0, s1, s2
  CHECK a0, 0xffffffeb, 34
  mulh   a0, s1, s2
  CHECK a0, 0xffffffff, 35
  mulhsu a0, s1, s2
  CHECK a0, 0xffffffff, 36
  mulhu  a0, s1, s2
  CHECK a0, 0x00000002, 37
  div    a0, s1, s2
  CHECK a0, 0xfffffffe, 38
  divu   a0, s1, s2
  CHECK a0, 0x55555553, 39
  rem    a0, s1, s2
  CHECK a0, 0xffffffff, 40
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 41
  li   s1, 0x7fffffff
  li   s2, 0x7fffffff
  mul    a0, s1, s2
  CHECK a0, 0x00000001, 42
  mulh   a0, s1, s2
  CHECK a0, 0x3fffffff, 43
  mulhsu a0, s1, s2
  CHECK a0, 0x3fffffff, 44
  mulhu  a0, s1, s2
  CHECK a0, 0x3fffffff, 45
  div    a0, s1, s2
  CHECK a0, 0x00000001, 46
  divu   a0, s1, s2
  CHECK a0, 0x00000001, 47
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 48
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 49
  li   s1, 0x00000000
  li   s2, 0x00001234
  mul    a0, s1, s2
  CHECK a0, 0x00000000, 50
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 51
  mulhsu a0, s1, s2
  CHECK a0, 0x00000000, 52
  mulhu  a0, s1, s2
  CHECK a0, 0x00000000, 53
  div    a0, s1, s2
  CHECK a0, 0x00000000, 54
  divu   a0, s1, s2
  CHECK a0, 0x00000000, 55
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 56
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 57
  li   s1, 0x00000014
  li   s2, 0x00000006
  mul    a0, s1, s2
  CHECK a0, 0x00000078, 58
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 59
  mulhsu a0, s1, s2
  CHECK a0, 0x00000000, 60
  mulhu  a0, s1, s2
  CHECK a0, 0x00000000, 61
  div    a0, s1, s2
  CHECK a0, 0x00000003, 62
  divu   a0, s1, s2
  CHECK a0, 0x00000003, 63
  rem    a0, s1, s2
  CHECK a0, 0x00000002, 64
  remu   a0, s1, s2
  CHECK a0, 0x00000002, 65
  li   s1, 0xffffffec
  li   s2, 0x00000006
  mul    a0, s1, s2
  CHECK a0, 0xffffff88, 66
  mulh   a0, s1, s2
  CHECK a0, 0xffffffff, 67
  mulhsu a0, s1, s2
  CHECK a0, 0xffffffff, 68
  mulhu  a0, s1, s2
  CHECK a0, 0x00000005, 69
  div    a0, s1, s2
  CHECK a0, 0xfffffffd, 70
  divu   a0, s1, s2
  CHECK a0, 0x2aaaaaa7, 71
  rem    a0, s1, s2
  CHECK a0, 0xfffffffe, 72
  remu   a0, s1, s2
  CHECK a0, 0x00000002, 73
  li   s1, 0x00000014
  li   s2, 0xfffffffa
  mul    a0, s1, s2
  CHECK a0, 0xffffff88, 74
  mulh   a0, s1, s2
  CHECK a0, 0xffffffff, 75
  mulhsu a0, s1, s2
  CHECK a0, 0x00000013, 76
  mulhu  a0, s1, s2
  CHECK a0, 0x00000013, 77
  div    a0, s1, s2
  CHECK a0, 0xfffffffd, 78
  divu   a0, s1, s2
  CHECK a0, 0x00000000, 79
  rem    a0, s1, s2
  CHECK a0, 0x00000002, 80
  remu   a0, s1, s2
  CHECK a0, 0x00000014, 81
  li   s1, 0xffffffec
  li   s2, 0xfffffffa
  mul    a0, s1, s2
  CHECK a0, 0x00000078, 82
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 83
  mulhsu a0, s1, s2
  CHECK a0, 0xffffffec, 84
  mulhu  a0, s1, s2
  CHECK a0, 0xffffffe6, 85
  div    a0, s1, s2
  CHECK a0, 0x00000003, 86
  divu   a0, s1, s2
  CHECK a0, 0x00000000, 87
  rem    a0, s1, s2
  CHECK a0, 0xfffffffe, 88
  remu   a0, s1, s2
  CHECK a0, 0xffffffec, 89
  li   s1, 0x01234567
  li   s2, 0x00000000
  mul    a0, s1, s2
  CHECK a0, 0x00000000, 90
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 91
  mulhsu a0, s1, s2
  CHECK a0, 0x00000000, 92
  mulhu  a0, s1, s2
  CHECK a0, 0x00000000, 93
  div    a0, s1, s2
  CHECK a0, 0xffffffff, 94
  divu   a0, s1, s2
  CHECK a0, 0xffffffff, 95
  rem    a0, s1, s2
  CHECK a0, 0x01234567, 96
  remu   a0, s1, s2
  CHECK a0, 0x01234567, 97
  li   s1, 0xfffffffb
  li   s2, 0x00000000
  mul    a0, s1, s2
  CHECK a0, 0x00000000, 98
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 99
  mulhsu a0, s1, s2
  CHECK a0, 0x00000000, 100
  mulhu  a0, s1, s2
  CHECK a0, 0x00000000, 101
  div    a0, s1, s2
  CHECK a0, 0xffffffff, 102
  divu   a0, s1, s2
  CHECK a0, 0xffffffff, 103
  rem    a0, s1, s2
  CHECK a0, 0xfffffffb, 104
  remu   a0, s1, s2
  CHECK a0, 0xfffffffb, 105
  li   s1, 0x80000000
  li   s2, 0xffffffff
  mul    a0, s1, s2
  CHECK a0, 0x80000000, 106
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 107
  mulhsu a0, s1, s2
  CHECK a0, 0x80000000, 108
  mulhu  a0, s1, s2
  CHECK a0, 0x7fffffff, 109
  div    a0, s1, s2
  CHECK a0, 0x80000000, 110
  divu   a0, s1, s2
  CHECK a0, 0x00000000, 111
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 112
  remu   a0, s1, s2
  CHECK a0, 0x80000000, 113
  li   s1, 0xffffffff
  li   s2, 0x00000003
  mul    a0, s1, s2
  CHECK a0, 0xfffffffd, 114
  mulh   a0, s1, s2
  CHECK a0, 0xffffffff, 115
  mulhsu a0, s1, s2
  CHECK a0, 0xffffffff, 116
  mulhu  a0, s1, s2
  CHECK a0, 0x00000002, 117
  div    a0, s1, s2
  CHECK a0, 0x00000000, 118
  divu   a0, s1, s2
  CHECK a0, 0x55555555, 119
  rem    a0, s1, s2
  CHECK a0, 0xffffffff, 120
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 121
  li   s1, 0x00000007
  li   s2, 0x00000007
  mul    a0, s1, s2
  CHECK a0, 0x00000031, 122
  mulh   a0, s1, s2
  CHECK a0, 0x00000000, 123
  mulhsu a0, s1, s2
  CHECK a0, 0x00000000, 124
  mulhu  a0, s1, s2
  CHECK a0, 0x00000000, 125
  div    a0, s1, s2
  CHECK a0, 0x00000001, 126
  divu   a0, s1, s2
  CHECK a0, 0x00000001, 127
  rem    a0, s1, s2
  CHECK a0, 0x00000000, 128
  remu   a0, s1, s2
  CHECK a0, 0x00000000, 129

  # A fault ahead of a divide kills it, and the next divide is whole
  la   t0, resume
  csrw mtvec, t0
  li   s1, 100
  li   s2, 7
  li   a2, 0
  li   s5, 0x01000000
  la   s3, 1f
  lw   a2, 0(s5)
  div  a2, s1, s2
1:
  CHECK a2, 0, 200
  li   s2, 9
  div  a3, s1, s2
  CHECK a3, 11, 201
  la   s3, 1f
  lw   a2, 0(s5)
  mul  a2, s1, s2
1:
  CHECK a2, 0, 202
  li   s2, 3
  mul  a3, s1, s2
  CHECK a3, 300, 203

  # A misaligned load traps at once, so the next divide follows closely
  li   s2, 7
  la   s3, 1f
  lw   a2, 1(s5)
  div  a2, s1, s2
1:
  li   s2, 6
  div  a3, s1, s2
  CHECK a3, 16, 204
  j    pass

resume:
  csrw mepc, s3
  mret

fail_6:
  li   a7, 6
  j    fail

no_multiply:
  csrr t0, mcause
  li   t1, 2
  bne  t0, t1, unexpected
  li   t0, FLAG_NOMUL
  li   t1, 0x4D
  sw   t1, 0(t0)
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
