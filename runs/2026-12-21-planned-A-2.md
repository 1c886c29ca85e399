# Planned chip on arrangement A, second run

`flow/planned.sh A` at 65099b6 on the second plan
(`runs/2026-12-21-plan-A-2.md`: every pin on M4 or M5, a transition budget
of 280 ps in each master's fragment), frozen chip of 04d969e, same flow as
the baseline. Unlike the first run, the core went through global routing
and the whole chip was built, routed, extracted and timed flat.

The partition-crossing setup TNS did not improve: -3538.2 ps against the
baseline's -3525.7 ps, so the 25% bar is missed. Hold, slew and
capacitance on crossing paths are clean. Every failing endpoint is of one
kind in both runs, a home response from a slice's tag SRAM (`rd_out`)
through the slice's hit logic and the core's load path into
`pipeline.wb_result`, 21 or 22 endpoints in each of the four core and home
slice pairs.

| figure | baseline | planned |
|---|---|---|
| crossing setup WNS, slow | -67.6 ps | -72.1 ps |
| crossing setup TNS, slow | -3525.7 ps, 84 endpoints | -3538.2 ps, 88 endpoints |
| crossing hold WNS, fast | +29.2 ps, none failing | +20.2 ps, none failing |
| slew violators on crossing paths, slow and fast | 76 and 108 (all in slices) | 0 and 0 |
| capacitance violators on crossing paths | 0 | 0 |
| slew violators, whole chip, slow and fast | 132 and 180 | 0 and 32 (8 in each core, inside) |
| top detailed route | 0 violations | 0 violations |
| top opens and shorts (signoff routing) | 0 of 2,605 nets, 0 | 0 of 2,605 nets, 0 |
| feedthrough cells in the final core | 152 cells, 11.1 um2, 0.38% | 0 cells |
| worst and mean pin displacement | (no ideals) | 53.9 and 8.8 um |

```
corner slow check max            corner fast check min
crossing_endpoints 3798          crossing_failing 0
crossing_failing 88              crossing_wns_ps 20.2
crossing_wns_ps -72.1
crossing_tns_ps -3538.2
```

| master | run | std cells | utilization | setup WS ps | setup TNS ps | hold WS ps | seconds |
|---|---|---|---|---|---|---|---|
| core | baseline | 24,643 | 65% | -118.1 | -2312.7 | +5.9 | |
| core | no edits | 24,630 | 65% | -126.7 | -2807.8 | +2.7 | 8865 |
| core | planned | 24,537 | 65% | -140.0 | -3391.5 | 0.0 | 5848 |
| l2slice | baseline | 6,427 | 41% | +34.6 | 0.0 | +11.8 | |
| l2slice | no edits | 6,456 | 41% | +2.4 | 0.0 | +8.2 | 1878 |
| l2slice | planned | 6,482 | 41% | +5.8 | 0.0 | +10.9 | 1513 |

The planned core is worse against its own constraints than the baseline
core (-140.0 against -118.1 ps, all on the two-cycle multiplier), and also
outside the scatter that the no-edit rerun shows (-126.7 ps); that bar is
missed for the core and met for the slice. The flow removed every one of
the planner's channel buffers, as it removed some of the owner's, so the
core's 162 channels are bare wires in its final netlist.

## Why the pins did not help

The worst path of both runs, c0's `wb_result[11]` from s2's tag SRAM:

| stretch | baseline | planned |
|---|---|---|
| slice clock to the SRAM | 129.6 | 125.2 |
| SRAM clock to output | 239.8 | 239.8 |
| slice logic to its pin | 341.7 | 360.7 |
| core, pin to register | 550.0 (a 44 ps hold buffer first) | 544.7 |
| slack | -67.6 | -72.1 |

The boundary itself costs nothing, since the pins abut; what a pin moves is
the wire between it and the logic on each side. The planned core had no
hold buffer on the input but a longer wire behind it (the input buffer
drives 8.8 fF against 1.1 fF), and the planned slice's hit logic came out
19 ps slower. The plan spread the home bus along the whole S edge (pins from
1.2 to 75.0 um), where the stock placer had packed it between 22.3 and
58.3 um next to its logic. The spread comes from the prototype: each copy
of a master is placed on its own, the copies' ideals disagree (3,811 pins
carry that reason), and the matching then settles each bit between four
different logic positions, none of which the hardened master keeps.

The next plan takes each master port's point as the mean over its copies
(`prototype -points master`), which brings the mean displacement from 8.8
to 2.1 um; it is being hardened as variant `planned2`.

![planned top](img/planned_top.png)

Not checked or open: the DRC deck on the top's GDS was not run; signoff's
whole run of the planned core was still going when this was written. The
plan's proofs (each edited master against the original with its channels
as wires, and the flattened chip) passed; the final netlists' proof against
the plan is signoff's equiv check, passed on the planned slice.
