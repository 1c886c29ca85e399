# Cache checks: conflict misses in both caches, store invalidation, every
# word position of a line, and the cached and uncached views of memory.

  .equ RESULT, 0x8000FFFC
  .equ LINE_A, 0x00004000
  .equ LINE_B, 0x00004400
  .equ COLD, 0x00004800
  .equ SHARED, 0x00004C00
  .equ UNCACHED, 0x80000000
  .equ ARRAY, 0x00005000

  .macro CHECK reg, value
    addi s11, s11, 1
    li   t6, \value
    bne  \reg, t6, fail
  .endm

  .text
start:
  li s11, 0

  # two lines on one data cache index
  li  s0, LINE_A
  li  s1, LINE_B
  li  t1, 0xFFFFFFFF
  sw  t1, 0(s0)
  li  t1, 0x0F0F0F0F
  sw  t1, 0(s1)
  lw  t0, 0(s0)
  CHECK t0, 0xFFFFFFFF
  lw  t0, 0(s1)
  CHECK t0, 0x0F0F0F0F
  lw  t0, 0(s0)
  CHECK t0, 0xFFFFFFFF
  lw  t0, 0(s1)
  CHECK t0, 0x0F0F0F0F

  # a store that hits invalidates its line, so the next load sees it
  lw  t0, 0(s0)
  sw  zero, 0(s0)
  lw  t0, 0(s0)
  CHECK t0, 0
  li  t1, 0x11223344
  sw  t1, 4(s0)
  lw  t0, 4(s0)
  li  t1, 0xAA
  sb  t1, 6(s0)
  lw  t0, 4(s0)
  CHECK t0, 0x11AA3344
  lhu t0, 6(s0)
  CHECK t0, 0x11AA

  # a cold miss on each word of a line, then hits on the others
  li  s2, COLD
  li  t1, 0x10000000
  li  t2, 0x01010101
  li  t3, 16
1:
  add t4, s2, zero
  sw  t1, 0(t4)
  add t1, t1, t2
  addi s2, s2, 4
  addi t3, t3, -1
  bnez t3, 1b
  li  s2, COLD
  lw  t0, 0(s2)
  CHECK t0, 0x10000000
  lw  t0, 20(s2)
  CHECK t0, 0x15050505
  lw  t0, 40(s2)
  CHECK t0, 0x1A0A0A0A
  lw  t0, 60(s2)
  CHECK t0, 0x1F0F0F0F
  lw  t0, 12(s2)
  CHECK t0, 0x13030303
  lw  t0, 48(s2)
  CHECK t0, 0x1C0C0C0C
  lh  t0, 62(s2)
  CHECK t0, 0x1F0F

  # uncached loads of each word of a line
  li  s3, UNCACHED + COLD + 16
  lw  t0, 0(s3)
  CHECK t0, 0x14040404
  lw  t0, 4(s3)
  CHECK t0, 0x15050505
  lw  t0, 8(s3)
  CHECK t0, 0x16060606
  lbu t0, 15(s3)
  CHECK t0, 0x17

  # the cached view is not kept coherent with uncached stores
  li  s4, UNCACHED + SHARED
  li  s5, SHARED
  li  t1, 0x5A5A1234
  sw  t1, 0(s4)
  lw  t0, 0(s5)
  CHECK t0, 0x5A5A1234
  li  t1, 0x00000001
  sw  t1, 0(s4)
  lw  t0, 0(s5)
  CHECK t0, 0x5A5A1234
  lw  t0, 0(s4)
  CHECK t0, 1
  sw  zero, 0(s5)
  lw  t0, 0(s5)
  CHECK t0, 0

  # fill an array and sum it twice, missing then hitting
  li  s6, ARRAY
  li  t1, 1
  li  t3, 64
1:
  sw  t1, 0(s6)
  addi t1, t1, 3
  addi s6, s6, 4
  addi t3, t3, -1
  bnez t3, 1b
  li  a0, 0
  li  t4, 2
2:
  li  s6, ARRAY
  li  t3, 64
1:
  lw  t1, 0(s6)
  add a0, a0, t1
  addi s6, s6, 4
  addi t3, t3, -1
  bnez t3, 1b
  addi t4, t4, -1
  bnez t4, 2b
  CHECK a0, 12224

  # two functions on one instruction cache index, called in turn
  li  a1, 0
  li  t3, 8
1:
  jal ra, add_seven
  jal ra, add_eleven
  addi t3, t3, -1
  bnez t3, 1b
  CHECK a1, 144

pass:
  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  ecall

fail:
  li   t0, RESULT
  li   t1, 0xF0000000
  or   t1, t1, s11
  sw   t1, 0(t0)
  ebreak

  .balign 1024
add_seven:
  addi a1, a1, 3
  addi a1, a1, 4
  nop
  nop
  nop
  nop
  ret

  .balign 1024
add_eleven:
  addi a1, a1, 5
  addi a1, a1, 6
  nop
  nop
  nop
  nop
  ret
