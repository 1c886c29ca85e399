# mhartid read over and over from the instruction cache, long enough for the
# testbench to apply its resets meanwhile. Every read must give the hart id.

  .equ RESULT, 0x8000FFFC
  .equ LOOP_STARTED, 0x8000FFF0
  .equ READS, 0x8000FFE0
  .equ HART_ID, 0x5A
  .equ ITERATIONS, 1000

  .macro CHECK reg, value
    addi s11, s11, 1
    li   t6, \value
    bne  \reg, t6, fail
  .endm

  .text
start:
  li s11, 0
  li s0, 0
  li s1, -1
  li a0, 0

  # a few passes bring the loop into the cache
  li  t4, 4
  jal ra, read_loop
  li  t3, LOOP_STARTED
  li  t2, 1
  sw  t2, 0(t3)
  li  t4, ITERATIONS
  jal ra, read_loop

  # OR, AND and number of zero reads, for the testbench
  li  t3, READS
  sw  s0, 0(t3)
  sw  s1, 4(t3)
  sw  a0, 8(t3)

  CHECK s1, HART_ID
  CHECK s0, HART_ID
  CHECK a0, 0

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

  # An uncore reset takes hold only at every second core edge, so the nop on
  # odd counts makes the loop's length alternate between odd and even, and
  # the csrr meets both kinds of edge.
  .balign 16
read_loop:
  csrr  t0, mhartid
  or    s0, s0, t0
  and   s1, s1, t0
  sltiu t1, t0, 1
  add   a0, a0, t1
  andi  t2, t4, 1
  beqz  t2, 1f
  nop
1:
  addi  t4, t4, -1
  bnez  t4, read_loop
  ret
