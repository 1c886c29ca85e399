# Baseline on arrangement A

`flow/baseline.sh A`, then `flow/chip.sh A baseline` after the flow fixes
of the same day; chip sources, constraints and flow settings as in commit
2b0384a, owner's script as in 099b86d. The owner's script lined up the
start run's stock pins and added 162 two-buffer feedthroughs to the core;
its plan passed the independent checker. Both masters were hardened again
through the same flow, the top assembled from their abstracts, routed and
timed flat in `sta` (final netlists, ORFS parasitics per instance, 5% derate,
10% on the SRAMs).

The partition-crossing setup WNS lands at -67.6 ps, 6.1% of the 1100 ps core
period below zero, inside the required band of 5% to 10% (-55 to -110 ps).
The chip is therefore frozen as it stands: RTL, constraints, clocks, budgets,
flow settings and the owner's script are those of the commit that adds this
record, and every later judged run must harden from the same input stamps.

| figure | baseline |
|---|---|
| crossing endpoints timed | 3,798 |
| crossing setup WNS, slow | -67.6 ps (-6.1% of the period) |
| crossing setup TNS, slow | -3525.7 ps over 84 endpoints |
| crossing hold WNS, fast | +29.2 ps, no violation |
| slew violations, whole chip, slow and fast | 132 and 180 pins, all inside the core copies |
| capacitance violations | none |
| top detailed route | 0 violations, no top wire to extract |
| feedthrough cells in the final core netlist | 152 cells, 11.1 um2, 0.38% of the core's other cells |

```
corner slow check max
crossing_endpoints 3798
crossing_failing 84
crossing_wns_ps -67.6
crossing_tns_ps -3525.7
corner fast check min
crossing_failing 0
crossing_wns_ps 29.2
```

| master | std cells | std area um2 | utilization | setup WS ps | setup TNS ps | hold WS ps |
|---|---|---|---|---|---|---|
| core | 24,643 | 2983.9 | 65% | -118.1 | -2312.7 | +5.9 |
| l2slice | 6,427 | 746.3 | 41% | +34.6 | 0.0 | +11.8 |

Against its start run the core is 8.6 ps better in WNS and 495 ps better in
TNS, within the repair's own scatter; the flow removed the owner's channel
buffers on some channels and kept them on others.

![baseline top](img/baseline_top.png)

Not checked or not clean yet: signoff of the baseline masters and of the top
(routing, opens and DRC by signoff's own checkers) has not been run, so the
first acceptance bar is judged so far only by the owner's plan checker and
the router's zero count. The slew report covers the whole chip and is not
yet cut down to crossing paths. The hardening wall times are no stage times:
the slice was hardened twice by the make-date problem fixed in 7c8459b, and
the core shared the machine with four other hardenings.
