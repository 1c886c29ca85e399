# Plan of arrangement A with interface budgets

`flow/planned.sh A planned3` planned arrangement A at 4e80fed, and
`flow/planned.sh A planned4` again at 7e117c7, on the frozen chip of
04d969e. Both plans have the same pins, channels, netlists and budgets; the
second leaves the transition limit out of the core's fragment (see the
fifth planned run). Both passed `pinplan check`, the independent check and
the equivalence proofs of both masters.

| figure | third plan (f97cdd5) | this plan |
|---|---|---|
| pass time, 4 threads, shared machine | 151 s | 252 s and 331 s |
| prototype | 101 s | 172 and 272 s (slow and fast corner, budgets) |
| worst and mean displacement | 16.9 and 2.08 um | 16.9 and 2.09 um |
| pins on the third plan's site | | 3,480 of 4,312 |
| channels, buffers | 162, 324 | 162, 324 |
| core ports tightened for setup | | 56, mean 52 ps, largest 159 ps |
| slice ports tightened for setup | | 56, mean 72 ps, largest 172 ps |
| minimum input delays raised | | none |

The prototype is now timed with ideal clocks and the chip's derates, so the
slack tiers moved: 112 pins of each master are in tier 2 (slack below 0)
against 32, and 832 pins took other sites than in the third plan.

## Setup budgets

Every tightened port is on the home response: 54 bits of `home_resp_data`,
`home_resp_valid` and `home_phase`, the slice's outputs and the core's
inputs. With a margin of 0.12 ns their prototype slacks of -0.17 to +0.10 ns
give deficits of 0.02 to 0.29 ns, shared by the two sides' delays, about
60% to the slice. For example:

```
core  home_resp_data[7]  input max +0.150 ns  c3 from s1 short by 0.293 ns at the prototype (slack -0.173, margin 0.120), shares 0.604 and 0.635 ns
```

The core's 605 ps input delay on that bit becomes 755 ps, which the
floorplan stage's SDC of the core shows.

## Why no minimum delay was raised

The earliest arrival at the driver of every `home_resp_data` bit at the fast
corner is 39 to 79 ps after the uncore edge, and it starts at the slice's
response data register (`u_core.resp_data_q`), which carries the later
beats, not at the tag SRAM. A floor needs an arrival above 0.130 ns (0.010
of uncertainty and the 0.12 margin), so every core input keeps the SDC's
minimum of 0, and the core's hold repair will buffer these inputs as
before. The third run's record said that these paths cannot arrive earlier
than the SRAM's clock-to-output; that holds for the first beat only. The
figures come from a script that ran the planner's prototype on the same
inputs and listed the earliest path through each driver pin.

Not checked: the budgets' split was not compared with the hardened
masters' own shares; that is for the run records.
