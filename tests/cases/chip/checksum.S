# Shared table checksum, a loop larger than the instruction cache, uncached byte lanes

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

# multiply-accumulate over 512 table lines, from a hart's own start line
    li      a0, 0
    li      a1, 0
    li      a2, 512
    slli    a3, s5, 7
table_loop:
    add     t1, a1, a3
    andi    t1, t1, 511
    slli    t1, t1, 4
    add     t1, t1, s3
    lw      t2, 0(t1)
    lw      t3, 8(t1)
    mul     t4, t2, t3
    add     a0, a0, t4
    mulhu   t4, t2, t3
    xor     a0, a0, t4
    andi    t5, a1, 31
    bnez    t5, table_next
    srli    t6, a1, 3
    add     t6, t6, s1
    sw      a0, 0(t6)
table_next:
    addi    a1, a1, 1
    blt     a1, a2, table_loop

# fold the partial sums back in through the cache
    li      a1, 0
    li      a4, 0
    li      t3, 16
fold_loop:
    slli    t1, a1, 2
    add     t1, t1, s1
    lw      t2, 0(t1)
    add     a4, a4, t2
    addi    a1, a1, 1
    blt     a1, t3, fold_loop
    sw      a4, 64(s1)

# a store that hits must drop the line, so the reload sees it
    lw      t1, 128(s1)
    addi    t1, t1, 1
    sw      t1, 128(s1)
    lw      t2, 128(s1)
    sw      t2, 132(s1)

# uncached word, half and byte lanes
    sw      a0, 0(s2)
    lw      t1, 0(s2)
    sh      t1, 6(s2)
    sb      t1, 9(s2)
    sb      a4, 11(s2)
    lhu     t2, 6(s2)
    lb      t3, 9(s2)
    lh      t4, 2(s4)
    lbu     t5, 7(s4)
    add     t2, t2, t3
    xor     t2, t2, t4
    add     t2, t2, t5
    sw      t2, 12(s2)
    lw      t3, 8(s2)
    sw      t3, 16(s2)

# 2.5 KB of straight code run four times, so it misses in the instruction cache
    li      a1, 4
    li      a5, 0
long_loop:
    .rept 320
    addi    a5, a5, 3
    xor     a5, a5, a1
    .endr
    addi    a1, a1, -1
    bnez    a1, long_loop
    sw      a5, 20(s2)

# division corner cases
    li      t1, -7
    li      t2, 2
    div     t3, t1, t2
    rem     t4, t1, t2
    divu    t5, t1, t2
    remu    t6, t1, t2
    sw      t3, 256(s1)
    sw      t4, 260(s1)
    sw      t5, 264(s1)
    sw      t6, 268(s1)
    div     t3, t1, zero
    rem     t4, t1, zero
    li      t1, 0x80000000
    li      t2, -1
    div     t5, t1, t2
    rem     t6, t1, t2
    sw      t3, 272(s1)
    sw      t4, 276(s1)
    sw      t5, 280(s1)
    sw      t6, 284(s1)

    ecall
