# Planned chip on arrangement A, fifth run: the core without a transition limit

`flow/planned.sh A planned4` at 7e117c7, from a clone of the repository at
that commit, on the same plan as the fourth run except that the core's
budget fragment has no transition limit (`transition_budget 0.28 -masters
l2slice`). The core analysis had shown that the limit over the whole core
made the placer's repair upsize cells on the failing multiplier paths. The
slice's inputs were the fourth run's, and its hardening came out identical
(`6_final.v` and `6_final.def` byte for byte), so its figures serve both runs.

| figure | baseline | fourth run | fifth run |
|---|---|---|---|
| crossing setup WNS, slow | -67.6 ps | +7.2 ps | +14.4 ps |
| crossing setup TNS, slow | -3525.7 ps (84) | 0.0 ps (0) | 0.0 ps (0) |
| crossing hold WNS, fast | +29.2 ps | +7.6 ps | +16.0 ps |
| slew and capacitance violators, crossing paths and whole chip, both corners | 76 and 108 slews on crossing paths | 0 | 0 |
| channel cells in the final core | 152, 0.38% | 324, 0.79% | 324, 0.80% |
| core setup WS, TNS, failing endpoints (own SDC, judge fragment) | -118.1, -2312.7, 41 | -124.1, -3452, 53 | -130.3, -2947, 42 |
| core setup WS against its SDC alone | | | -130.3 ps |
| core hold WS | +5.9 | +5.2 | +3.6 ps (SDC alone +12.4) |
| slice setup against the SDC alone | +34.6 | +22.6 ps | +22.6 ps |
| core hardening | | 8160 s | 6285 s |

The worst crossing path is the same kind as in the fourth run: launch and SRAM
371.0 ps, slice logic 337.9 ps, three hold buffers at the core's port 111.5
ps, core 375.0 ps, slack +14.4 ps (`flow/crossing_paths.tcl`).

Without the limit the core's TNS came out 505 ps better than in the fourth
run and its WS 6.2 ps worse. Against the baseline core it is still 12.2 ps
worse in WS and 634 ps in TNS. The core analysis put the spread of this flow
at 8 to 11 ps of WS between hardenings that differ only by small input
changes, and the baseline is one of them, so the bar of being no worse than
the baseline's hardening is missed by about the flow's own scatter. Three
attempts with figures now miss it: -135.5 ps (third run), -124.1 ps (fourth)
and -130.3 ps (fifth).

## The core's hardenings side by side

Every hardening of the core master in this flow, from each run's
`6_report.json`, plus two experiments of the core analysis that went
through the final report (scratch runs of the project's ORFS settings, not
judged; `e1` is the no-edit inputs with the 280 ps limit added, `e2` the
third plan without it):

| hardening | transition limit | std cells | setup WS ps | setup TNS ps | hold WS ps |
|---|---|---|---|---|---|
| start (stock pins) | none | 24,630 | -126.7 | -2807.8 | +2.7 |
| no edits (identical to start) | none | 24,630 | -126.7 | -2807.8 | +2.7 |
| baseline (owner's pins and channels) | none | 24,643 | -118.1 | -2312.7 | +5.9 |
| e2 (third plan) | none | | -129.3 | -2801 | |
| fifth run | none | 24,786 | -130.3 | -2947.7 | +3.6 |
| e1 (stock pins) | 280 ps | | -131.3 | -3157 | |
| second run | 280 ps | 24,537 | -140.0 | -3391.5 | 0.0 |
| third run | 280 ps | 24,925 | -135.5 | -3577.2 | +4.1 |
| fourth run (with setup budgets) | 280 ps | 25,055 | -124.1 | -3452.3 | +5.2 |

The no-edit run reproduced the start run bit for bit, so the flow is
deterministic and its scatter is its answer to small input changes: moving
every pin by one track moved placement WS by up to 11 ps in the analysis.
Without the limit, the hardenings land between -118.1 and -130.3 ps; the
fourth run's setup budgets made its repair work harder on the load path and
it came out best of the planned ones despite the limit.

## Slews judged at one limit

`flow/judge_electrical.sh planned4 build/flow/A/plan_planned4` ran signoff's
electrical check on the baseline and fifth-run masters at both limits
(pins over the limit, slow / typical / fast corner):

| master | at 320 ps | at 280 ps |
|---|---|---|
| baseline core | 14 / 14 / 18 | 37 / 26 / 44 |
| baseline slice | 19 / 19 / 27 | 44 / 43 / 46 |
| fifth-run core | 0 / 0 / 0 | 0 / 0 / 3 (worst 280.3 ps) |
| fifth-run slice | 0 / 0 / 0 | 0 / 0 / 0 |

## Signoff

Whole runs of the core with the judge fragment (`signoff/core_plan.toml`):

| group | no-edit core | fourth-run core | fifth-run core |
|---|---|---|---|
| slack | fail (-126.7 ps) | fail (-124.1 ps) | fail (-130.3 ps) |
| ir at the 2% share | see below | fail (VSS 2.82%) | fail (VDD 3.35%, VSS 3.26%) |
| electrical | fail (17 slews over 320 ps) | pass | pass |
| grid | pass | pass | pass |
| sdc | fail | fail | fail |
| every other group that ran | pass | pass | pass |

The drop figures of the core change between hardenings by more than the
plan does (baseline VDD 3.46% and VSS 2.47%), since the worst point is at a
clock buffer of the uncore tree each time. The no-edit core's drop at 2%
was run again for the comparison; its figure is in the README.

The top's groups (`signoff/chip.toml --only
placement,macros,grid,routing,levels`): placement and grid pass; routing
cannot run (no routed signal net at an abutted top, as before); macros fails
on the 324 channel ports that the core's RTL model lacks; levels fails
because no master's whole run passes. `flow/final_pins.sh` found 0
violations in chip coordinates on the final databases, and no pin moved
from the plan.

## DRC on the abutment lines

`flow/abutment_drc.sh` ran the flow's KLayout deck on the 104 windows that
the ten abutment lines cross. No top has a marker of a rule outside
signoff's stock list. Markers of stock rules:

| rule | baseline | third run | fourth run | fifth run |
|---|---|---|---|---|
| LIG.S.4-5 | 1451 | 2800 | 2736 | 2681 |
| M1.S.2 | 65 | 225 | 233 | 193 |
| M1.S.6 | 9 | 64 | 72 | 84 |
| M4.S.3 | 24 | 12 | 0 | 10 |
| M4.S.4 | 8 | 12 | 0 | 10 |
| M4.S.5 | 504 | 986 | 1242 | 1138 |
| M5.S.5 | 78 | 32 | 96 | 48 |
| V1.S.4 | 1462 | 2800 | 2742 | 2700 |
| V2.M3.AUX.2 | 4575 | 4575 | 4575 | 4575 |
| V4.M5.AUX.2 | 10340 | 10340 | 10340 | 10340 |
| V5.M6.AUX.2 | 2482 | 2388 | 2300 | 2288 |
| V6.M7.AUX.2 | 2046 | 2046 | 2046 | 2046 |
| V7.M8.AUX.2 | 19215 | 19215 | 19215 | 19215 |

Six stock rules have more markers in each planned top than in the
baseline's (in the fifth run LIG.S.4-5, M1.S.2, M1.S.6, M4.S.4, M4.S.5 and
V1.S.4), so the bar that no rule has more markers is missed. LIG, V1 and
M1 markers lie inside the standard cells, spread over the windows. M4.S.5
(parallel run of two M4 shapes on adjacent tracks shorter than 44 nm) is the
one that gathers at the lines: within 1 um of them the fourth run has 600
markers against the baseline's 270, which points at M4 pins on the east and
west edges and the wires that the router brings next to them. That was not
traced further. The fifth run's top took 2134 s with 4 jobs.

![fifth planned top](img/planned4_top.png)

![fifth planned core](img/planned4_core_placement.png) ![fifth planned slice](img/planned4_l2slice_placement.png)
