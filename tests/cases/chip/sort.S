# Insertion sort in place through the data cache, then uncached sums and divisions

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

# copy 64 never-written words of the own region to its start
    li      a1, 0
    li      a2, 64
copy_loop:
    slli    t1, a1, 2
    add     t1, t1, s1
    lw      t2, 0x400(t1)
    sw      t2, 0(t1)
    addi    a1, a1, 1
    blt     a1, a2, copy_loop

# insertion sort, signed
    li      a1, 1
outer_loop:
    slli    t1, a1, 2
    add     t1, t1, s1
    lw      t2, 0(t1)
    mv      a3, a1
inner_loop:
    beqz    a3, inner_done
    addi    t3, t1, -4
    lw      t4, 0(t3)
    bge     t2, t4, inner_done
    sw      t4, 0(t1)
    mv      t1, t3
    addi    a3, a3, -1
    j       inner_loop
inner_done:
    sw      t2, 0(t1)
    addi    a1, a1, 1
    blt     a1, a2, outer_loop

# weighted sum of the sorted words
    li      a0, 0
    li      a1, 0
sum_loop:
    slli    t1, a1, 2
    add     t1, t1, s1
    lw      t2, 0(t1)
    addi    t3, a1, 1
    mul     t2, t2, t3
    add     a0, a0, t2
    addi    a1, a1, 1
    blt     a1, a2, sum_loop
    sw      a0, 0(s2)

# shared words divided by small numbers, signed and unsigned
    li      a1, 0
    li      a2, 16
divide_loop:
    slli    t1, a1, 4
    add     t2, t1, s4
    lw      t3, 0(t2)
    add     t2, t1, s3
    lw      t4, 4(t2)
    addi    t5, a1, 3
    divu    t6, t3, t5
    rem     t4, t4, t5
    slli    t1, a1, 3
    add     t1, t1, s2
    sw      t6, 64(t1)
    sw      t4, 68(t1)
    addi    a1, a1, 1
    blt     a1, a2, divide_loop

    ecall
