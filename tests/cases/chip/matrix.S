# 8 by 8 matrix product of cached and uncached shared data, high halves kept

    .text
    .option norvc

# hart regions from the boot address
    auipc   s0, 0
    li      t0, 0x10000
    sub     t0, s0, t0
    srli    s5, t0, 12
    slli    t0, s5, 12
    li      s1, 0x40000
    add     s1, s1, t0
    li      s2, 0x80040000
    add     s2, s2, t0
    li      s3, 0x20000
    li      s4, 0x80020000

# A from the cached table and B from the uncached one, at a hart's own offset
    slli    t0, s5, 10
    add     s6, s3, t0
    add     s7, s4, t0

    li      a1, 0
row_loop:
    li      a2, 0
column_loop:
    li      a0, 0
    li      a4, 0
    li      a3, 0
dot_loop:
    slli    t1, a1, 5
    slli    t2, a3, 2
    add     t1, t1, t2
    add     t1, t1, s6
    lw      t3, 0(t1)
    slli    t1, a3, 5
    slli    t2, a2, 2
    add     t1, t1, t2
    add     t1, t1, s7
    lw      t4, 0(t1)
    mul     t5, t3, t4
    add     a0, a0, t5
    mulh    t5, t3, t4
    add     a4, a4, t5
    mulhsu  t5, t3, t4
    xor     a4, a4, t5
    addi    a3, a3, 1
    li      t6, 8
    blt     a3, t6, dot_loop

    slli    t1, a1, 5
    slli    t2, a2, 2
    add     t1, t1, t2
    add     t2, t1, s1
    sw      a0, 0(t2)
    sw      a4, 0x100(t2)
    addi    a2, a2, 1
    li      t6, 8
    blt     a2, t6, column_loop
    addi    a1, a1, 1
    blt     a1, t6, row_loop

# reduce every element of C and keep one byte of each, uncached
    li      a1, 0
    li      a2, 64
    li      a5, 1000003
reduce_loop:
    slli    t1, a1, 2
    add     t1, t1, s1
    lw      t2, 0(t1)
    remu    t3, t2, a5
    divu    t4, t2, a5
    xor     t3, t3, t4
    add     t1, a1, s2
    sb      t3, 0(t1)
    addi    a1, a1, 1
    blt     a1, a2, reduce_loop

    ecall
