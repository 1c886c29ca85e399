# A pin fixed in s0 holds the chain input on the slice's S side, so s1's
# chain input comes from the die through c0.  The core channel it takes must
# be the one that the chain link from s1 to s0 takes through c1, because the
# two slices' chain inputs face the same core site.
source [file join [file dirname [info script]] .. twobytwo rules.tcl]
fixed_pin s0 {west_in[0]} M5 7.608 8.64
