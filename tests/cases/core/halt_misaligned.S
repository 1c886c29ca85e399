# A misaligned store halts the core without writing
  .equ RESULT, 0x8000FFFC

  .text
start:
  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  li   t1, 0xF0000001
  sw   t1, -2(t0)
  sw   t1, 0(t0)
  ecall
