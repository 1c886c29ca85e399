# Planned chip on arrangement A, third run

`flow/planned.sh A planned2` at f97cdd5 on the third plan
(`runs/2026-12-21-plan-A-3.md`: copies' points averaged, channel buffers
kept, channel budgets with reasons), frozen chip of 04d969e, same flow as
the baseline. The whole chip was built, routed, extracted and timed flat.

Crossing setup TNS came out about twice the baseline's (-6918.0 against
-3525.7 ps), so the 25% bar is missed again, and by more than in the second
run. Hold, slew and capacitance are clean on crossing paths and, for slew,
on the whole chip. The channels kept their buffers, 0.80% of the core's
cell area.

| figure | baseline | second run | third run |
|---|---|---|---|
| crossing setup WNS, slow | -67.6 ps | -72.1 ps | -109.5 ps |
| crossing setup TNS, slow | -3525.7 ps (84) | -3538.2 ps (88) | -6918.0 ps (100) |
| crossing hold WNS, fast | +29.2 ps | +20.2 ps | +4.9 ps |
| slew violators on crossing paths, slow and fast | 76 and 108 | 0 and 0 | 0 and 0 |
| slew violators, whole chip, slow and fast | 132 and 180 | 0 and 32 | 0 and 0 |
| capacitance violators | 0 | 0 | 0 |
| top detailed route; signoff opens and shorts | 0; 0 of 2,605, 0 | 0; 0 of 2,605, 0 | 0; 0 of 2,605, 0 |
| channel cells in the final core | 152, 11.1 um2, 0.38% | 0 | 324, 23.6 um2, 0.80% |
| worst and mean pin displacement | | 53.9 and 8.8 um | 16.9 and 2.1 um |

| master | run | std cells | setup WS ps | setup TNS ps | hold WS ps | seconds |
|---|---|---|---|---|---|---|
| core | baseline | 24,643 | -118.1 | -2312.7 | +5.9 | |
| core | no edits | 24,630 | -126.7 | -2807.8 | +2.7 | 8865 |
| core | third run | 24,925 | -135.5 | -3577.2 | +4.1 | 4897 |
| l2slice | baseline | 6,427 | +34.6 | 0.0 | +11.8 | |
| l2slice | no edits | 6,456 | +2.4 | 0.0 | +8.2 | 1878 |
| l2slice | third run | 6,488 | +1.8 | 0.0 | +9.9 | 823 |

Signoff's slack check of the third slice found one output 1 fs short of
its budget (`home_resp_data[61]`, -0.000994 ns), so both masters miss the
bar of being no worse against their own constraints than the baseline.

## Cause

Every failing endpoint is again a home response into `pipeline.wb_result`,
25 in each core. The worst path, c0's `wb_result` from s2's tag SRAM:

| stretch | baseline | second run | third run |
|---|---|---|---|
| slice clock to the SRAM | 129.6 | 125.2 | 128.6 |
| SRAM clock to output | 239.8 | 239.8 | 239.8 |
| slice logic to its pin | 341.7 | 360.7 | 369.0 |
| core hold buffers at the pin | 43.8 (one) | none | 77.0 (two) |
| core, rest of the path | 506.2 | 544.7 | 492.4 |
| slack | -67.6 | -72.1 | -109.5 |

The plan did what it set out to do: the home response pins now sit in a
7 um stretch between the two sides' logic, and the core's logic behind
them is shorter than in either earlier run. The loss is in the hold
buffers that the core's own repair puts right at these inputs. The core
SDC gives the home inputs a minimum input delay of 0 after the uncore
clock, while every such path starts at an SRAM whose clock-to-output alone
is 240 ps, so the master repairs hold that the chip does not have. About
62 of the 64 `home_resp_data` inputs carry a hold buffer in every run
(baseline 61, no edits 63, second 62, third 62); with the pins nearer
their logic the minimum path inside the core got shorter and the worst
inputs took two.

That budget is part of the frozen chip, so the planner leaves it alone.
The planner's fragment could carry a minimum input delay from the
prototype's own timing of the launching side, but the baseline would not
get the same help, and the comparison would then measure a budget, not a
pin plan. This is listed as open.

![third planned top](img/planned2_top.png)

![third planned core](img/planned2_core_placement.png) ![third planned slice](img/planned2_l2slice_placement.png)

## Signoff of the third masters

A whole signoff run of each master, with the plan's budget fragment read
(`signoff/core_plan.toml` for the core):

| group | no-edit core | third core | no-edit slice | third slice |
|---|---|---|---|---|
| grid | pass | fail: 648 supply pins of the channel buffers on no net | pass | pass |
| ir | pass | error: the channel buffers' current cannot be counted | error (run before the benches were set up) | pass |
| slack | fail (-126.7 ps) | fail (-135.5 ps; feedthrough0 3.9 ps over its budget) | pass | fail (1 fs) |
| electrical | fail (17 slews over 320 ps) | pass (against 280 ps) | pass | pass |
| exceptions | pass | pass | pass | pass |
| sdc | fail | fail | fail | fail |
| bench, coverage, gatesim, mutants, power | pass | pass | error (as for ir) | pass |
| placement, routing, macros, lvs, drc, equiv, rtl, crossings, constrained, clocks | pass | pass | pass | pass |

Keeping the channel buffers with `set_dont_touch` on the cells left them
unpowered: `global_connect` skips a dont_touch cell. On this run's own
floorplan database, a script that held the channel nets instead of the
cells, then ran `global_connect` and `remove_buffers`, kept all 324 channel
buffers with every supply pin connected, while holding the cells left all
324 unpowered and holding nothing lost all 324. The planner now holds the
nets (the commit after this record). That change has not been through a
hardening yet, so the bar on other violations is missed for this run and
open for the next.

The DRC deck on this top's GDS passed on 100 of the die's 496 windows,
as signoff draws them (33 min); markers of 17 rules that stock blocks
break too are not judged. Whether the sample covers every abutment line
was not checked.
