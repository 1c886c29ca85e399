# Without the event counters, csrr of hpmcounter3 is an illegal CSR access
# and halts the core before the store behind it
  .equ RESULT, 0x8000FFFC

  .text
start:
  li   t0, RESULT
  li   t1, 1
  sw   t1, 0(t0)
  li   t1, 0xF0000001
  csrr t2, 0xC03
  sw   t1, 0(t0)
  ecall
