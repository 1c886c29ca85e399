# RV32IM instruction checks. s11 counts the checks, and the number of the
# first one that fails is written to the result word.

  .equ RESULT, 0x8000FFFC
  .equ DATA, 0x00004000
  .equ UNCACHED_DATA, 0x80006000

  .macro CHECK reg, value
    addi s11, s11, 1
    li   t6, \value
    bne  \reg, t6, fail
  .endm

  .text
start:
  li s11, 0

  # mhartid
  csrr t0, mhartid
  CHECK t0, 0x5A

  # register-register ALU
  li a0, 0x12345678
  li a1, -7
  li a2, 5
  add  t0, a0, a1
  CHECK t0, 0x12345671
  sub  t0, a1, a0
  CHECK t0, 0xEDCBA981
  sll  t0, a0, a2
  CHECK t0, 0x468ACF00
  sll  t0, a0, a1
  CHECK t0, 0xF0000000
  slt  t0, a1, a0
  CHECK t0, 1
  sltu t0, a1, a0
  CHECK t0, 0
  xor  t0, a0, a1
  CHECK t0, 0xEDCBA981
  srl  t0, a1, a2
  CHECK t0, 0x07FFFFFF
  srl  t0, a0, a1
  CHECK t0, 9
  sra  t0, a1, a2
  CHECK t0, 0xFFFFFFFF
  or   t0, a0, a1
  CHECK t0, 0xFFFFFFF9
  and  t0, a0, a1
  CHECK t0, 0x12345678

  # immediate ALU
  addi  t0, a0, -2048
  CHECK t0, 0x12344E78
  xori  t0, a0, -1
  CHECK t0, 0xEDCBA987
  ori   t0, a0, 0x7FF
  CHECK t0, 0x123457FF
  andi  t0, a0, 0xF0
  CHECK t0, 0x70
  slli  t0, a0, 31
  CHECK t0, 0
  srli  t0, a0, 28
  CHECK t0, 1
  srai  t0, a1, 1
  CHECK t0, 0xFFFFFFFC
  li    t1, 0x80000000
  srai  t0, t1, 31
  CHECK t0, 0xFFFFFFFF
  sltiu t0, a1, -1
  CHECK t0, 1
  slti  t0, a1, -8
  CHECK t0, 0
  lui   t0, 0xABCDE
  CHECK t0, 0xABCDE000
  auipc t1, 0
  jal   t2, 1f
1:
  sub   t0, t2, t1
  CHECK t0, 8

  # forwarding at distances 1, 2 and 3, and writes to x0
  li   t0, 1
  add  t0, t0, t0
  add  t0, t0, t0
  nop
  add  t0, t0, t0
  nop
  nop
  add  t0, t0, t0
  CHECK t0, 16
  addi zero, zero, 5
  add  t1, zero, zero
  CHECK t1, 0

  # fence and fence.i do nothing
  li   t1, 9
  fence
  .word 0x0000100F
  addi t1, t1, 1
  CHECK t1, 10

  # branches, signed and unsigned
  li a3, -1
  li a4, 1
  addi s11, s11, 1
  beq  a3, a3, 1f
  j    fail
1:
  beq  a3, a4, fail
  bne  a3, a4, 1f
  j    fail
1:
  bne  a3, a3, fail
  blt  a3, a4, 1f
  j    fail
1:
  blt  a4, a3, fail
  bge  a4, a3, 1f
  j    fail
1:
  bge  a3, a4, fail
  bge  a3, a3, 1f
  j    fail
1:
  bltu a4, a3, 1f
  j    fail
1:
  bltu a3, a4, fail
  bgeu a3, a4, 1f
  j    fail
1:
  bgeu a4, a3, fail

  # a branch on a value forwarded from the previous instruction
  li   t0, 3
  addi t0, t0, -3
  beqz t0, 1f
  j    fail
1:

  # calls and returns, jalr clears bit 0 of the target
  jal  ra, function
  CHECK a5, 0x77
  la   t1, function
  addi t1, t1, 1
  li   a5, 0
  jalr ra, 0(t1)
return_point:
  CHECK a5, 0x77
  la   t1, return_point
  sub  t0, ra, t1
  CHECK t0, 0
  j    loads

function:
  li   a5, 0x77
  ret

  # loads and stores of every size, cached
loads:
  li   s0, DATA
  li   t1, 0x8899AABB
  sw   t1, 0(s0)
  li   t1, 0x11223344
  sw   t1, 4(s0)
  lw   t0, 0(s0)
  CHECK t0, 0x8899AABB
  lb   t0, 0(s0)
  CHECK t0, 0xFFFFFFBB
  lbu  t0, 0(s0)
  CHECK t0, 0xBB
  lb   t0, 1(s0)
  CHECK t0, 0xFFFFFFAA
  lbu  t0, 2(s0)
  CHECK t0, 0x99
  lb   t0, 3(s0)
  CHECK t0, 0xFFFFFF88
  lh   t0, 0(s0)
  CHECK t0, 0xFFFFAABB
  lhu  t0, 0(s0)
  CHECK t0, 0xAABB
  lh   t0, 2(s0)
  CHECK t0, 0xFFFF8899
  lhu  t0, 2(s0)
  CHECK t0, 0x8899
  lb   t0, 7(s0)
  CHECK t0, 0x11
  lh   t0, 6(s0)
  CHECK t0, 0x1122
  sb   zero, 1(s0)
  lw   t0, 0(s0)
  CHECK t0, 0x889900BB
  li   t1, 0x5566
  sh   t1, 2(s0)
  lw   t0, 0(s0)
  CHECK t0, 0x556600BB
  sb   t1, 3(s0)
  lhu  t0, 2(s0)
  CHECK t0, 0x6666

  # load-use and load-to-store
  lw   t0, 4(s0)
  addi t0, t0, 1
  CHECK t0, 0x11223345
  lw   t1, 4(s0)
  sw   t1, 8(s0)
  lw   t0, 8(s0)
  CHECK t0, 0x11223344

  # loads and stores of every size, uncached
  li   s1, UNCACHED_DATA
  li   t1, 0xCAFEF00D
  sw   t1, 0(s1)
  lw   t0, 0(s1)
  CHECK t0, 0xCAFEF00D
  lb   t0, 3(s1)
  CHECK t0, 0xFFFFFFCA
  lhu  t0, 0(s1)
  CHECK t0, 0xF00D
  sh   zero, 2(s1)
  sb   zero, 0(s1)
  lw   t0, 0(s1)
  CHECK t0, 0x0000F000
  li   t1, 0x01020304
  sw   t1, 12(s1)
  lbu  t0, 13(s1)
  CHECK t0, 0x03

  # multiply
  li   a0, 0x12345678
  li   a1, 0x9ABCDEF0
  mul    t0, a0, a1
  CHECK t0, 0x242D2080
  mulh   t0, a0, a1
  CHECK t0, 0xF8CC93D6
  mulhsu t0, a0, a1
  CHECK t0, 0x0B00EA4E
  mulhu  t0, a0, a1
  CHECK t0, 0x0B00EA4E
  li   a0, -1
  mul    t0, a0, a0
  CHECK t0, 1
  mulh   t0, a0, a0
  CHECK t0, 0
  mulhsu t0, a0, a0
  CHECK t0, 0xFFFFFFFF
  mulhu  t0, a0, a0
  CHECK t0, 0xFFFFFFFE
  li   a0, 0x80000000
  mulh   t0, a0, a0
  CHECK t0, 0x40000000
  mulhsu t0, a0, a0
  CHECK t0, 0xC0000000
  li   a0, 0x7FFFFFFF
  li   a1, 0x80000000
  mul    t0, a0, a1
  CHECK t0, 0x80000000
  mulh   t0, a0, a1
  CHECK t0, 0xC0000000
  mulhsu t0, a0, a1
  CHECK t0, 0x3FFFFFFF
  li   a0, -7
  li   a1, 3
  mul    t0, a0, a1
  CHECK t0, 0xFFFFFFEB
  # multiply chain with a use right behind each product
  li   t0, 3
  mul  t0, t0, t0
  mul  t0, t0, t0
  addi t0, t0, 1
  CHECK t0, 82

  # divide, including division by zero and overflow
  li   a0, 100
  li   a1, 7
  div  t0, a0, a1
  CHECK t0, 14
  rem  t0, a0, a1
  CHECK t0, 2
  li   a0, -100
  div  t0, a0, a1
  CHECK t0, 0xFFFFFFF2
  divu t0, a0, a1
  CHECK t0, 0x24924916
  rem  t0, a0, a1
  CHECK t0, 0xFFFFFFFE
  remu t0, a0, a1
  CHECK t0, 2
  li   a1, -7
  div  t0, a0, a1
  CHECK t0, 14
  rem  t0, a0, a1
  CHECK t0, 0xFFFFFFFE
  li   a0, 100
  rem  t0, a0, a1
  CHECK t0, 2
  remu t0, a0, a1
  CHECK t0, 100
  li   a0, 1234
  div  t0, a0, zero
  CHECK t0, 0xFFFFFFFF
  divu t0, a0, zero
  CHECK t0, 0xFFFFFFFF
  rem  t0, a0, zero
  CHECK t0, 1234
  li   a0, -1234
  div  t0, a0, zero
  CHECK t0, 0xFFFFFFFF
  remu t0, a0, zero
  CHECK t0, 0xFFFFFB2E
  li   a0, 0x80000000
  li   a1, -1
  div  t0, a0, a1
  CHECK t0, 0x80000000
  rem  t0, a0, a1
  CHECK t0, 0
  divu t0, a0, a1
  CHECK t0, 0
  li   a0, 0xFFFFFFF0
  li   a1, 3
  divu t0, a0, a1
  CHECK t0, 0x55555550
  # back-to-back divides with the result used at once
  li   t0, 1000
  li   t1, 10
  divu t0, t0, t1
  divu t0, t0, t1
  addi t0, t0, 5
  CHECK t0, 15

  # jalr on a base that the instruction just before loads or multiplies.
  # Both finish in the memory stage, so the jump must wait a cycle. The base
  # register holds the address of fail until then, so a stale base ends the
  # program there. The first load misses and the second hits the line it
  # filled.
  addi s11, s11, 1
  li   s2, DATA + 0x40
  la   t1, jalr_after_miss
  sw   t1, 0(s2)
  la   t1, jalr_after_hit
  sw   t1, 4(s2)
  la   t1, fail
  lw   t1, 0(s2)
  jalr ra, 0(t1)
  j    fail
jalr_after_miss:
  la   t1, fail
  lw   t1, 4(s2)
  jalr ra, 0(t1)
  j    fail
jalr_after_hit:
  la   t2, jalr_after_mul
  li   t3, 1
  la   t1, fail
  mul  t1, t2, t3
  jalr ra, 0(t1)
  j    fail
jalr_after_mul:
  # the upper word of x * 0xFFFFFFFF is x - 1
  la   t2, jalr_after_mulhu
  li   t3, -1
  la   t1, fail
  mulhu t1, t2, t3
  jalr ra, 1(t1)
  j    fail
jalr_after_mulhu:
  la   t1, jalr_after_mulhu
  sub  t0, ra, t1
  CHECK t0, -4

  # branches on a value just loaded, which also wait a cycle
  li   t1, 0x80000000
  sw   t1, 8(s2)
  addi s11, s11, 1
  li   t2, 0x7FFFFFFF
  lw   t0, 8(s2)
  bltu t0, t2, fail
  lw   t0, 8(s2)
  bltu t2, t0, 1f
  j    fail
1:
  lw   t0, 8(s2)
  blt  t2, t0, fail
  lw   t0, 8(s2)
  blt  t0, t2, 1f
  j    fail
1:
  lw   t0, 8(s2)
  sltu t3, t2, t0
  CHECK t3, 1

  # Compares decided by one upper bit against every bit below it: x is
  # 1 << k and y is x - 1, for k from 0 to 30. Bit 31 follows below.
  li   s3, 1
  li   s4, 31
compare_bit:
  addi s5, s3, -1
  sltu t0, s5, s3
  CHECK t0, 1
  sltu t0, s3, s5
  CHECK t0, 0
  slt  t0, s5, s3
  CHECK t0, 1
  slt  t0, s3, s5
  CHECK t0, 0
  addi s11, s11, 1
  bltu s5, s3, 1f
  j    fail
1:
  bltu s3, s5, fail
  bgeu s3, s5, 1f
  j    fail
1:
  bgeu s5, s3, fail
  blt  s5, s3, 1f
  j    fail
1:
  blt  s3, s5, fail
  bge  s3, s5, 1f
  j    fail
1:
  bge  s5, s3, fail
  slli s3, s3, 1
  addi s4, s4, -1
  bnez s4, compare_bit

  # bit 31 decides the other way round when signed
  li   s3, 0x80000000
  li   s5, 0x7FFFFFFF
  sltu t0, s5, s3
  CHECK t0, 1
  sltu t0, s3, s5
  CHECK t0, 0
  slt  t0, s5, s3
  CHECK t0, 0
  slt  t0, s3, s5
  CHECK t0, 1
  addi s11, s11, 1
  bltu s5, s3, 1f
  j    fail
1:
  bltu s3, s5, fail
  blt  s3, s5, 1f
  j    fail
1:
  blt  s5, s3, fail
  bgeu s3, s5, 1f
  j    fail
1:
  bge  s5, s3, 1f
  j    fail
1:

  # equal low halves, upper halves differing in one bit
  li   a0, 0x00015678
  li   a1, 0x00025678
  sltu t0, a0, a1
  CHECK t0, 1
  sltu t0, a1, a0
  CHECK t0, 0
  li   a0, 0x40000000
  li   a1, 0x3FFFFFFF
  slt  t0, a1, a0
  CHECK t0, 1

  # sltiu and slti against an immediate that sign-extends into the upper bits
  li   a0, 0xFFFFF7FF
  sltiu t0, a0, -2048
  CHECK t0, 1
  li   a0, 0xFFFFF800
  sltiu t0, a0, -2048
  CHECK t0, 0
  li   a0, 0x7FFFFFFF
  sltiu t0, a0, -2048
  CHECK t0, 1
  slti  t0, a0, -2048
  CHECK t0, 0
  li   a0, 0x80000000
  slti  t0, a0, -2048
  CHECK t0, 1
  sltiu t0, a0, 2047
  CHECK t0, 0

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
