# A jump to an address with bit 1 set halts the core before it is taken
  .equ RESULT, 0x8000FFFC

  .text
start:
  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  li   t1, 0xF0000001
  la   t2, target
  jalr zero, 2(t2)
  sw   t1, 0(t0)
  ecall
target:
  sw   t1, 0(t0)
  sw   t1, 0(t0)
  ecall
