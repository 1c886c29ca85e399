# An illegal instruction halts the core before the store behind it
  .equ RESULT, 0x8000FFFC

  .text
start:
  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  .word 0xFFFFFFFF
  li   t1, 0xF0000001
  sw   t1, 0(t0)
  ecall
