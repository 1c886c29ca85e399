# Planning pass on arrangement A

Commit a819739 (planner as of 795d661), `PLAN_ONLY=1 flow/planned.sh A`,
four planner threads, on the start run's synthesized netlists and
floorplans, while three master hardenings shared the machine.

The pass planned 4,312 master pins and 162 core feedthroughs in 413 s of
wall time, within the fifteen-minute aim. Both checks passed on the written
plan: the planner's own `pinplan check` and the owner's checker
`baseline/check.tcl`, which shares no code with the planner.

| stage | seconds |
|---|---|
| read | 10.9 |
| prototype (floorplan, placement, timing) | 304.3 (29.7, 237.2, 37.4) |
| route | 47.6 |
| ideals | 3.0 |
| assign | 39.4 |
| edit | 5.3 |
| write | 0.9 |

```
master       tier    pins   worst um    mean um   mean trk  reasons
core         1         16      2.261      0.744      14.41        8
core         4       1728     54.361      7.443     139.63     1464
l2slice      4       2264     54.361      9.100     170.66     1885
all                  4312     54.361      8.671     163.31     3583
  3583  copies disagree
core              162        324       23.620      0.67%
chip: 94.478 um2 of buffers against 23350.675 um2 of cells (0.40%)
check: 0 violations
check: 4312 partition pins in 8 instances, 898 chip ports, 1957 nets of chip.v traced
check: pass
```

Nearly every displaced pin carries "copies disagree": the flat prototype
gives each copy of a master its own ideal, and mirrored copies pull a port
to different offsets, so the mean displacement (8.7 um) mostly measures the
spread between copies. The buffer area is the planner's count on its own
netlist; the bar is judged on the final netlists after hardening, which has
not been done yet. This plan was made before the baseline was frozen and is
not tuned on the chip.
