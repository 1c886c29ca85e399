# Arrangement A with the home slices of c0 and c1 swapped, so neither shares an edge

set columns 4
set rows 2

# instance master column row orientation, row 0 on the south edge
set tiles {
    c0 core    0 1 R0
    s0 l2slice 1 1 R0
    c1 core    2 1 R0
    s1 l2slice 3 1 R0
    s2 l2slice 0 0 MX
    c2 core    1 0 MX
    s3 l2slice 2 0 MX
    c3 core    3 0 MX
}

# core, home slice, its port group, then any tiles passed on the way
set home {
    {c0 s3 home}
    {c1 s2 home}
    {c2 s0 home}
    {c3 s1 home}
}

# west to east, position is the slice identity
set chain {s2 s0 s3 s1}

set config_chain {s2 c0 s0 c2 s3 c1 s1 c3}

set parameters {
    core    {}
    l2slice {NSLICE 4 NHOME 1}
}
