# Planned chip on arrangement A, fourth run: interface budgets

`flow/planned.sh A planned3` at 4e80fed on the plan with interface budgets
(`runs/2026-12-21-plan-A-4.md`), frozen chip of 04d969e, same flow as the
baseline. The whole chip was built, routed, extracted and timed flat. This
is the third attempt at the crossing TNS bar that went at its cause, after
the second and third runs had moved pins only.

No partition-crossing path fails any more: setup WNS is +7.2 ps at the slow
corner against the baseline's -67.6 ps, and TNS is 0 against -3525.7 ps, so
the 25% bar is met. Hold, slew and capacitance on crossing paths stay
clean, and the channel buffers are now kept and powered.

| figure | baseline | third run | fourth run |
|---|---|---|---|
| crossing setup WNS, slow | -67.6 ps | -109.5 ps | +7.2 ps |
| crossing setup TNS, slow | -3525.7 ps (84) | -6918.0 ps (100) | 0.0 ps (0) |
| crossing hold WNS, fast | +29.2 ps | +4.9 ps | +7.6 ps |
| slew and capacitance violators, crossing paths, both corners | 76 and 108 slews | 0 | 0 |
| slew and capacitance violators, whole chip, both corners | 132 and 180 slews | 0 | 0 |
| channel cells in the final core | 152, 0.38% | 324, 0.80% | 324, 0.79% |
| core signoff grid | pass | fail (648 supply pins open) | pass |
| pin check of the final databases in chip coordinates | 0 violations | 0 | 0 |

The figures of the last row come from `flow/final_pins.sh` (the
independent check on the pins of each master's `6_final.odb`), the others
from `flow/chip.sh` and `flow/summary.sh`.

## Where the gain came from

`flow/crossing_paths.tcl` splits the worst crossing path into its stretches
(ps, slow corner, flat timing's derates). The worst endpoint is the same kind
in all three runs, a slice tag SRAM's `rd_out` into the core's
`pipeline.wb_result`:

| stretch | baseline | third run | fourth run |
|---|---|---|---|
| launch clock and SRAM clock to output | 369.4 | 368.4 | 371.0 |
| slice logic to its pin | 341.7 | 369.0 | 337.9 |
| core hold buffers at the pin | 43.8 (one) | 77.0 (two) | 116.4 (three) |
| core, rest of the path | 506.2 | 492.4 | 373.9 |
| required time | 1193.5 | 1197.3 | 1206.4 |
| slack | -67.6 | -109.5 | +7.2 |

Against the third run, which had the same kind of pins and no budgets:

- The core's setup budgets did most of it. Its `home_resp_data` inputs
  were tightened by up to 159 ps, so its own repair worked on the load path
  behind them, which came out 118.5 ps shorter.
- The slice's setup budgets shortened its logic from the SRAM to the pin by
  31.1 ps.
- No minimum delay was raised, so the min budgets gave nothing. The core's
  hold repair put three buffers on the worst input instead of two (39.4 ps
  more), because its own path behind the pin got shorter. 61 of the 64
  `home_resp_data` inputs carry a hold buffer at the port, as in the
  baseline (61) and the third run (62).
- The pins are those of the third plan on 3,480 of 4,312 sites; the clock
  and required time moved by 11.7 ps in the path's favour.

## Each master against its own constraints

Signoff ran whole on both masters with the plan's judge fragment (channel
budgets, transition budget, no setup budget, no raised minimum since there
is none), `signoff/core_plan.toml` and `signoff/l2slice.toml`.

| master | baseline | fourth run |
|---|---|---|
| core setup WS and TNS (signoff slack, SS) | -118.1, -2312.7 ps | -124.1, -3452 ps, 53 endpoints |
| core hold WS | +5.9 ps | +5.2 ps |
| slice setup slack at the SDC's figures | +34.6 ps | pass (signoff slack, all 18 items) |
| core static drop at its 2% share | VDD 3.46%, VSS 2.47% (fail) | VDD pass, VSS 2.82% (fail) |
| slice static drop at 2% | 0.97% (pass) | pass |

The core is 6.0 ps worse than the baseline core on its own constraints, so
that bar is missed by this run. The core analysis found the cause: the
planner's transition limit of 280 ps applied to the whole core made the
placer's repair upsize cells on the multiplier paths, which cost 4.6 to 6.2
ps of WS in matched hardenings with and without it. The fifth run leaves the
limit to the slice.

In the core's ORFS report the setup figures are those of the budgeted SDC,
-124.1 ps and -3452.3 ps; signoff with the judge fragment gives the same,
since the home response inputs no longer fail even with their budgets.

## Not checked here

The top's signoff groups were run for the fifth run's top, which has the
same pins. The DRC table of this top is in the fifth run's record. The
core's mutants and DRC groups of its signoff run passed and are not
summarized here.
