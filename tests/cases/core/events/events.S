# Event counters read by csrr after each round of misses and stores. The
# testbench checks every group of four samples when it sees it written.
  .equ RESULT, 0x8000FFFC
  .equ SAMPLES, 0x8000E000
  .equ DATA, 0x00004000
  .equ UNCACHED_DATA, 0x80006000
  .equ ROUNDS, 24

  .text
start:
  li   s0, SAMPLES
  li   s1, DATA
  li   s2, UNCACHED_DATA
  li   s3, 0
  li   s4, ROUNDS
  li   s5, 0

round:
  # four new lines through the data cache, an uncached read and two stores
  slli t0, s3, 6
  add  t1, s1, t0
  lw   t2, 0(t1)
  add  s5, s5, t2
  lw   t2, 16(t1)
  add  s5, s5, t2
  lw   t2, 32(t1)
  add  s5, s5, t2
  lw   t2, 48(t1)
  add  s5, s5, t2
  lw   t3, 0(s2)
  add  s5, s5, t3
  sw   s5, 4(t1)
  sw   s5, 8(s2)

  # The csrr reads come only after the last store has left the pipeline
  nop
  nop
  nop
  nop
  csrr a0, 0xC03
  csrr a1, 0xC04
  csrr a2, 0xC05
  csrr a3, 0xC06
  slli t0, s3, 4
  add  t0, t0, s0
  sw   a0, 0(t0)
  sw   a1, 4(t0)
  sw   a2, 8(t0)
  sw   a3, 12(t0)

  addi s3, s3, 1
  blt  s3, s4, round

  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  ecall
