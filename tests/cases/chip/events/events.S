# Event counters read by csrr after each round of shared reads and own
# stores. The event monitor checks each group of four samples as the core
# writes it, and the reference model checks the own-line writes.

    .text
    .option norvc

    .equ ROUNDS, 40

# hart regions from the boot address
    auipc   s0, 0
    li      t0, 0x10000
    sub     t0, s0, t0
    li      s1, 0x40000
    add     s1, s1, t0
    li      s2, 0x80040000
    add     s2, s2, t0
    li      s3, 0x20000
    li      s4, 0x80020000
    li      t1, 0x800
    add     s6, s2, t1
    li      s7, 0
    li      s8, ROUNDS
    li      s9, 0

round:
# eight new shared lines through the data cache, of both owners
    slli    t0, s7, 7
    add     t1, s3, t0
    li      t2, 8
lines:
    lw      t3, 0(t1)
    add     s9, s9, t3
    addi    t1, t1, 16
    addi    t2, t2, -1
    bnez    t2, lines

# the same four uncached shared lines every round, which the slices keep
    lw      t3, 0(s4)
    add     s9, s9, t3
    lw      t3, 16(s4)
    xor     s9, s9, t3
    lw      t3, 32(s4)
    add     s9, s9, t3
    lw      t3, 52(s4)
    xor     s9, s9, t3

# own stores, cached and uncached, word and halfword
    slli    t0, s7, 5
    add     t1, s1, t0
    sw      s9, 0(t1)
    sw      s7, 16(t1)
    add     t1, s2, t0
    sw      s9, 4(t1)
    sh      s7, 22(t1)

# The counters are read only after the last store has left the pipeline,
# and group g goes to the samples at 16 * g
    nop
    nop
    nop
    nop
    csrr    a0, 0xC03
    csrr    a1, 0xC04
    csrr    a2, 0xC05
    csrr    a3, 0xC06
    slli    t0, s7, 4
    add     t0, t0, s6
    sw      a0, 0(t0)
    sw      a1, 4(t0)
    sw      a2, 8(t0)
    sw      a3, 12(t0)

    addi    s7, s7, 1
    blt     s7, s8, round

    sw      s9, 0x7FC(s1)
    ecall
