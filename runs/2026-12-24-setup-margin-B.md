# B planned with a setup margin for the core's hold padding

The third planned run of B with the gated core. The second, with
clock-tree hold floors (`runs/2026-12-23-hold-floors-B.md`), met the TNS
bar (-2772.3 ps) but the floors cost the core its hold against its SDC
alone (-8.6 ps over 13 endpoints against the baseline core's +9.9 ps) and
signoff's sdc group.

## Cause and change

A raised minimum input delay lets the core's hold repair stop short of
what its SDC asks, so no floor can keep that bar. Without floors (the
first attempt, `runs/2026-12-23-gated-core.md`) the core met hold against
its SDC, but its repair padded every response input from the SDC's early
uncore reference up to its core-clock tree, and the chip missed the TNS
bar (-4996.2 ps): the prototype, unrepaired, does not see the padding, so
the 0.12 ns setup margin tightened only two core inputs.

At dfa2736 B's rules give no fast-corner Liberty (no floor) and a setup
margin of 0.36 ns: the 0.12 ns of the home response and about 0.24 ns for
that padding. At the fast corner the core clock reaches its registers at
114.0 ps and the uncore reference at 32.3 ps (start hardening), the clock
ports' driving cells add 16.2 and 4.1 ps, and with 10 ps of hold
uncertainty and the flow's 15 ps hold margin a response path needs about
119 ps, 108 ps of them in buffers beyond its input buffer; those buffers
are about 2.25 times slower at the slow corner (13.0 to 14.7 ps against
28.7 to 33.4 ps on paths from `home_resp_data[39]` in the floors run's core). The
figures were read off the floors run's core with sta at both corners, this
session; one trial plan with 0.37 ns was made before the figure was worked
out to 0.36 ns, and it was not hardened.

## Run

One clone at dfa2736, linked to B's gated-core build folder, the floors
run's plan, masters, judging, window DRC and pin check moved aside with the
suffix `_floors`. `flow/planned.sh B` from 02:51 to 03:32 UTC, then
`flow/judge.sh B planned` (every step) to 04:13, with CI beside it until
about 03:00. The baseline and no-edit masters are the gated-core run's.

Plan: 114 s. No minimum delay raised. 44 core inputs tightened for setup,
all response inputs (`home_resp_data` and `home_resp_valid`), by 1 to
114 ps (`home_resp_data[39]`), 8 of them by 50 ps or more; 66 slice
outputs tightened by 2 to 150 ps, 24 by 50 ps or more. Plan check, the
owner's check and the proofs pass. Pins, netlists, abstracts and top are
the floors run's files; only the budget and judge fragments, the budget
lines of `changes.tcl` and the budget part of `report.txt` differ.

The core's hold repair inserted 57 buffers after the clock tree ("unable to
repair all hold checks within margin") and 114 after global routing; the
final core holds 1362 cells named `hold*` (floors run 1447, first attempt
1735, baseline 1324).

## Figures

| figure | baseline | floors run | this run |
|---|---|---|---|
| crossing setup WNS, TNS (failing of 3394), slow | -138.8 ps, -4575.1 ps (52) | -93.2 ps, -2772.3 ps (68) | +14.7 ps, 0.0 ps (0), 100% below the baseline |
| crossing hold WNS, fast | +59.8 ps | +40.2 ps | +49.7 ps, 0 failing |
| crossing slew and capacitance violators, slow and fast | 148 and 104 slew | 0 | 0 |
| pin check in chip coordinates | 0 | 0 | 0 (6382 pins, 7 seams, 2550 facing pairs, 414 tie outputs); final pins equal the plan's |
| markers outside the stock rules on the 64 windows | 48 (M4.S.2) | 0 | 4 (M4.S.2) |
| stock rules above the baseline on the windows | | M1.S.2 216/198 | M1.S.2 232/198, M1.S.6 56/50, M4.S.3 30/12 |
| stock markers on the windows | 46888 | 45326 | 45334 |
| core against its SDC alone (signoff slack) | setup -6.35 ps (7 endpoints), hold +9.9 ps | setup +23.8 ps, hold -8.6 ps (13) | setup +6.0 ps, hold +12.4 ps, no failing endpoint |
| core against its SDC with the judge fragment | as above | setup +11.4 ps, hold +10.9 ps | setup +3.0 ps, hold +12.4 ps, no failing endpoint |
| slice against its SDC, alone and with the fragment | setup +71.9 ps, hold +14.8 ps | setup +52.6 ps, hold +13.9 ps | setup +37.7 ps, hold +13.3 ps, no failing endpoint |
| worst slew in a master, 320 ps limit, slow/typical/fast | core 244.5 ps, slice 335.0 ps (42 pins over at fast) | core 260.7 ps, slice 242.2 ps | core 239.2 ps, slice 228.5 ps, no pin over at either limit |
| channel buffers and ties | | 276 and 69, 0.85% | 276 and 69, 23.5 um2, 0.84% of the core |
| core drop | | VDD 0.70%, VSS 0.71% | VDD 0.70%, VSS 0.71% |

| capturing core | hops | baseline WNS, TNS (failing) | floors run | this run |
|---|---|---|---|---|
| c2, c3 | 0 | +112.1 | +63.0 | +164.0 |
| c1, c4 | 1 | +3.0 | -36.7, -169.2 (11 each) | +62.8 |
| c0, c5 | 2 | -138.8, -2287.5 (26 each) | -93.2, -1216.9 (23 each) | +14.7 |

The worst path runs from `s0`'s tag SRAM (`g_way[2]`, `rd_out[15]`)
through the channels of `c2` and `c1` into `c0/pipeline.wb_result[8]`
by `home_resp_data[24]`, a port tightened by 2 ps: launch 383.5 ps,
launching logic 478.6 ps, channels 120.9 ps, nine hold buffers and the
input buffer behind the port 297.3 ps, core logic 372.5 ps, against a
required time of 1667.5 ps. The floors run's worst endpoint,
`c0/pipeline.wb_result[16]` (then -93.2 ps through `home_resp_data[39]`,
with six hold buffers behind the port and two at the register), is at
+51.0 ps. This run did not isolate how much of the gain comes from the
tightened core inputs and how much from the tightened slice outputs.

signoff: the planned core fails only the run record (the no-edit core
fails slack and the run record), whose rows in `runs/signoff.csv` were an
older planned run's; with `RECORD=1 flow/judge.sh B planned masters chip`
(ended 06:41 UTC) the rows of the planned core, slice and top were
renewed from this run and the core signs off (SIGNOFF PASS), the figures
unchanged. Its sdc group passes, with no raised
minimum delay. The slice fails gatesim, rtl, power and ir (signoff
elaborates it at its RTL default of four slices) and the run record, as
the no-edit slice does. Both masters pass equiv. The top fails macros (the
core's model lacks the channel ports), routing rules (no routed net at an
abutted top) and levels, as before.

![planned core](img/margin_B_core_placement.png)
![planned slice](img/margin_B_l2slice_placement.png)
![planned top](img/margin_B_top.png)

## Bars

Met: crossing TNS (0.0 ps, 100% below the baseline), hold, slew and
capacitance on crossing paths, the master bar (the core against its SDC
alone and with the fragment is better than the baseline core on setup and
hold; the slice has no failing endpoint, as the baseline slice, with a
lower worst setup slack, +37.7 ps against +71.9 ps, and hold slack,
+13.3 ps against +14.8 ps), other violations (no group fails that the no-edit
masters pass), feedthrough area, proofs, core drop, planning time.
Missed: the first bar's window DRC, with 4 M4.S.2 markers outside the
stock rules and three stock rules above the baseline (M1.S.2 232 against
198, M1.S.6 56 against 50, M4.S.3 30 against 12); the pin check itself
finds 0 violations.

## The drop with these rules

Then, in the same clone at dfa2736, the release-two drop planned against
this run's plan (`flow/drop.sh B build/flow/B/plan`, 04:20 to 04:41 UTC,
planned in 125 s), the dropped chip hardened
(`MASTER_EVENTS=1 flow/chip.sh B dropped build/flow/B/drop/plan_drop`, to
05:35) and judged (`flow/judge.sh B dropped`, to 06:17), beside the trace
and the whole-die run. The drop's baseline and no-edit masters are the
gated-core run's; the earlier dropped chip was moved aside with the
suffix `_gated`. The drop keeps 1486 connections and routes 18 afresh,
keeps 1642 pins on their sites, moves 9 and adds 27, keeps all 276
channels and 69 ties and adds 6 channels and 3 ties, as the earlier drop
did; it raises no minimum delay and tightens 62 core and 124 slice ports
for setup. Check, the owner's check, replay and proofs pass.

| figure | drop's baseline | earlier dropped chip (gated-core run) | this drop |
|---|---|---|---|
| crossing setup WNS, TNS (failing of 4168), slow | -277.4 ps, -22657.7 ps (192) | -122.9 ps, -5146.0 ps (110) | -11.5 ps, -47.2 ps (6), 99.8% below the baseline |
| crossing hold WNS, fast; slew and capacitance | +45.9 ps; 236 and 48 slew | +48.1 ps; 0 | +40.2 ps; 0 at both corners |
| pin check in chip coordinates | 0 | 0 | 0 (6508 pins, 7 seams, 2604 facing pairs, 432 tie outputs); final pins equal the plan's |
| window markers outside the stock rules | 24 (M4.S.2) | 0 | 0 |
| stock rules above the baseline on the windows | | GATE.ACTIVE.S.4 8/4, M4.S.3 28/24 | none; 45914 markers against 49540 |
| core against its SDC, alone and with the fragment | setup +14.9 ps, hold +6.8 ps | +8.6 ps | setup +4.0 ps, hold +14.6 ps, no failing endpoint |
| slice against its SDC, alone and with the fragment | setup +11.5 ps, hold +15.1 ps | +20.4 ps | setup +17.6 ps, hold +13.0 ps, no failing endpoint |
| worst slew in a master, slow | core 252.3 ps, slice 266.7 ps | | core 253.9 ps, slice 227.3 ps, no pin over 280 ps |
| channel cells and ties | | 282 and 72, 0.81% | 282 and 72, 24.0 um2, 0.81% of the core |
| core drop | | VDD 0.70%, VSS 0.71% | VDD 0.70%, VSS 0.71% |

The worst path runs from `s0`'s tag SRAM (`g_way[2]`, `rd_out[16]`)
into `c0/pipeline.wb_result[6]` (-11.5 ps): launch 373.1 ps, launching
logic 528.6 ps, channels 117.4 ps, twelve hold buffers and the input
buffer behind the port 349.9 ps, core logic 311.1 ps. signoff:
the dropped core fails rtl, sdc and the run record, the slice gatesim,
rtl, power, ir and the run record, the same groups as the drop's no-edit
masters; both pass equiv. The top fails macros, routing rules (no routed
net at an abutted top; 0 of 3196 nets open, 0 shorts) and levels, as the
drop's baseline top does. Every bar of the drop is met; the core's worst
setup slack and the slice's worst hold slack are lower than the
baseline's, with no failing endpoint.

## After the judging

Whole die (`flow/judge.sh B planned drc_die`, the deck on the 448
windows of the top, 04:13 to 05:07 UTC beside other runs): 307218 stock
markers against the baseline's 306254 (+0.3%), and 4 M4.S.2 markers
outside the stock rules (the same as on the abutment windows) against the
baseline's 48. Stock rules above the baseline: GATE.S.1 154 against 0
(floors run 484), M1.S.2 3196 against 2906, M4.S.5 8128 against 7344,
V5.M6.AUX.2 25644 against 25312. Not traced.

`make trace` (`flow/drc_trace.sh B baseline planned`, 03:50 to 05:20
UTC, the planned masters' own decks run anew): the 4 M4.S.2 markers are
formed across a line, on the nets of boundary pins, with no blocked track
(the baseline's 48 are across lines too). They are two markers, each in
two windows, on the line between `s0` and `s1` (x 278.2 um, y 34.572 to
34.596 um and 43.164 to 43.188 um), where the slice faces its own mirror
image, and y 34.584 and 43.176 um map onto each other under the R180
copy: the slice's M4 routing of `east_in_flit[45]` (pin at y 34.680 um)
and of `west_out_flit[46]` (pin at y 43.272 um) jogs one track below its
pin to within about 15 nm of the E edge. The floors run, with the same
pins, had none. Every M1.S.2 and M1.S.6 window marker lies inside one
master's own layout (M1.S.2 mostly on the W side, 170 against 128; the
planned core's own layout has 508 M1.S.2 markers against the baseline
core's 467, the slice's 74 against 52). M4.S.3: 18 inside a master's own
layout, 12 formed across a line, as in the baseline (12).

## Not run

A was not hardened again
(A's rules are unchanged). The dropped chip was not run with
`signoff --record`.
