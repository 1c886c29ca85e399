# B planned again with clock-tree hold floors

The second attempt at B's crossing TNS bar with the gated core. The first
(`runs/2026-12-23-gated-core.md`) missed it: -4996.2 ps against the
baseline's -4575.1 ps.

## Cause

On the first attempt's worst path, from `s0`'s tag SRAM through the
channels of `c2` and `c1` into `c0/pipeline.wb_result[9]`, the core's
`home_resp_data` port feeds ten hold buffers and the core's input buffer
before any logic, 336 ps at the slow corner, and the register has two
more. At the fast corner the same path meets hold at c0's register by
+288 ps, so the buffers are not needed in the chip.

The core's SDC gives every response input a minimum input delay of 0,
counted from the reference register of the uncore clock in the core. That
clock reaches only 84 registers in the core and arrives early (31.4 ps
earliest, 32.3 ps mean at the fast corner in B's start hardening). The
responses are captured by core-clock registers, whose tree arrives at
100.8 to 137.3 ps. The core's hold repair (15 ps margin) therefore padded
every response input by about the difference between the two trees.

The planner's interface budgets exist to raise such minimum delays to the
earliest arrival the chip can deliver, less the hold uncertainty and a
margin. In the first attempt they raised nothing: the prototype has ideal
clocks, the earliest response arrivals at the slice's pins were 42 to 75 ps,
and the margin of 0.12 ns, derived for A to cover a launching tree up to
81 ps shorter than the capturing one, was larger than every arrival. In B
the launching tree is the longer one: the slice's uncore tree reaches its
registers at 69.5 ps or later, against the core's reference at 32.3 ps.

Register clock arrivals at the fast corner, ps (each master alone, from
its netlist and SPEF with ideal clock ports, this session):

| hardening | core, uncore clock (earliest, mean) | core, core clock (earliest, mean, latest) | slice, uncore clock (earliest, mean) |
|---|---|---|---|
| start | 31.4, 32.3 | 100.8, 114.0, 137.3 | 69.5, 83.6 |
| baseline | 49.3, 51.6 | 99.5, 107.7, 119.8 | 72.1, 82.6 |
| no-edit | 31.4, 32.3 | 100.8, 114.0, 137.3 | 69.5, 83.6 |
| first planned | 32.2, 33.7 | 97.9, 113.5, 141.7 | 70.0, 83.6 |

## Change

The planner takes `clock_arrival MASTER CLOCK -earliest NS -reference NS`
and adds to each floor the launching master's earliest arrival less the
capturing master's reference (Planner interfaces, Interface budgets). B's
rules give the start hardening's figures above and a hold margin of
0.06 ns: 40 ps for launching logic that the repair may speed up, as in A,
and 20 ps for the spread of the trees between hardenings (the core's
uncore reference lies between 32.3 and 51.6 ps in the table). A's rules
give no arrivals; A's plan made again with the change equals the gated-core
run's plan file for file but for the run times in `report.txt`.

## Run

One clone at 6eaf1f7, linked to the gated-core run's build folder of B, the
first attempt's plan, masters and judging moved aside. `flow/planned.sh B`
from 22:37 to 23:24 UTC, then `flow/judge.sh B planned` (every step) to
00:00, on a machine with a CI run beside it until 23:00. The baseline and
no-edit masters are the gated-core run's.

Plan: 167 s (prototype 124.2 s). 69 core inputs raised on the uncore
clock, by 9 ps (`home_resp_last`) to 43 ps (`home_req_ready`), each
reason naming a tree term of +37.2 ps; 7 core inputs keep their delay (a
copy with no floor); the same 2 core inputs and 2 slice outputs tightened
for setup as in the first attempt. Plan check, the owner's check and the
proofs pass. Only the core's budget and judge fragments differ from the
first attempt's plan (pins, netlists, abstracts and top are the same
files), and the slice's hardening gives the same `6_final.def`.

The core's hold repair inserted 606 buffers after the clock tree and 68
after global routing (first attempt: 163, with "unable to repair all hold
checks within margin", and 152). The final core holds 1447 cells named
`hold*` (first attempt 1735, baseline 1324).

## Figures

| figure | baseline | first attempt | this run |
|---|---|---|---|
| crossing setup WNS, TNS (failing of 3394), slow | -138.8 ps, -4575.1 ps (52) | -128.1 ps, -4996.2 ps (96) | -93.2 ps, -2772.3 ps (68), 39.4% below the baseline |
| crossing hold WNS, fast | +59.8 ps | +41.0 ps | +40.2 ps, 0 failing |
| crossing slew and capacitance violators, slow and fast | 148 and 104 slew | 0 | 0 |
| pin check in chip coordinates | 0 | 0 | 0 (6382 pins, 7 seams, 2550 facing pairs, 414 tie outputs); final pins equal the plan's |
| markers outside the stock rules on the 64 windows | 48 (M4.S.2) | 0 | 0 |
| stock rules above the baseline on the windows | | M1.S.2 226/198, M4.S.3 22/12, M4.S.4 22/12 | M1.S.2 216 against 198 |
| stock markers on the windows | 46888 | 45356 | 45326 |
| core against its SDC with the plan's judge fragment (signoff slack) | -6.35 ps setup (7), +9.9 ps hold | +11.0 ps | setup +11.4 ps, hold +10.9 ps, 0 failing |
| core against its SDC alone | as above | passes | setup +23.8 ps, hold -8.6 ps over 13 endpoints (`home_resp_data[0]` to `dcache.data_ram/wd_in[0]`) |
| slice against its SDC | +71.9 ps | +52.6 ps | +52.6 ps, no failing endpoint (the slice has no raised delay) |
| channel buffers and ties | | 276 and 69, 0.85% | 276 and 69, 23.8 um2, 0.85% of the core |
| core drop | | VDD 0.70%, VSS 0.71% | VDD 0.70%, VSS 0.71% |
| worst slew in a master, 320 ps limit | | | core 260.7 ps, slice 242.2 ps, no pin over at any corner |

| capturing core | hops | baseline WNS, TNS (failing) | first attempt | this run |
|---|---|---|---|---|
| c2, c3 | 0 | +112.1 | +47.5 | +63.0 |
| c1, c4 | 1 | +3.0 | -48.3, -447.9 (20 each) | -36.7, -169.2 (11 each) |
| c0, c5 | 2 | -138.8, -2287.5 (26 each) | -128.1, -2050.1 (28 each) | -93.2, -1216.9 (23 each) |

The worst path is now into `c0/pipeline.wb_result[16]` from the same SRAM:
six hold buffers and the input buffer behind the port (about 200 ps at the
slow corner) and two at the register, against ten and two on the first
attempt's worst path.

signoff: the planned core fails sdc and the run record. The sdc group
fails every raised delay ("min at most 0" against the mean clock arrival):
signoff asks a block's minimum input delays to be at most 0, which a hold
floor breaks by design; the no-edit core does not fail sdc. The core alone
(the SDC without the fragment) fails slack on hold by 8.6 ps over 13
endpoints, all behind raised ports, where the baseline core holds +9.9 ps;
in the chip those paths meet hold (crossing hold WNS +40.2 ps). Every other
group of the core passes, the gate-level benches with the reset sweeps
among them. The slice fails gatesim, rtl, power and ir (signoff elaborates
it at its RTL default of four slices) and the run record, as the no-edit
slice and the first attempt's do. The top
fails macros (the core's model lacks the channel ports), routing rules (no
routed net at an abutted top; 0 of 3142 nets open, 0 shorts) and levels,
as before.

`make trace` (`flow/drc_trace.sh B baseline planned`, 00:00 to 01:11):
every one of the 216 M1.S.2 window markers lies inside one master's own
layout (core 210, slice 6), none is formed across a line and none lies on
the routing of a net with a boundary pin; most sit over AND3x1 cells
(172). The core's W-side strip holds 154 against the baseline's 128,
while the planned core's own layout has fewer M1.S.2 markers than the
baseline core's (433 against 467). The count follows how many such cells
the placement puts in the strip that the windows cover, as A's traces
found for the library-drawn rules.

Whole die (`flow/abutment_drc.sh -a -j 6`, the judge's drc_die step, on
the 448 windows of both tops, 00:06 to 01:48): 307746 stock markers
against the baseline's 306302 (+0.5%), and no marker outside the stock
rules (the baseline has 48 M4.S.2). Rules above the baseline: GATE.S.1 484
against 0, M4.S.5 8164 against 7344, V5.M6.AUX.2 26130 against 25312 and
M4.S.4 128 against 102; M1.S.2 is lower over the whole die (2716 against
2906). The GATE.S.1 markers are the masters' own: the planned core's
layout alone has 77 in seven columns of 11 (6 x 77 + 2 x 11 = 484 with
the slice's 11), the baseline masters none; one column sits on a
`FILLERxp5` cell. Their cause was not traced further.

![planned core with hold floors](img/floors_B_core_placement.png)
![planned top with hold floors](img/floors_B_top.png)

The slice's layout is the first attempt's (`img/gated_B_l2slice_placement.png`).

## Bars

Met: pin check, crossing TNS (39.4% below), hold, slew and capacitance on
crossing paths, feedthrough area, proofs, core drop, planning time.
Missed, three bars: the master bar on the core's hold against its SDC
alone (-8.6 ps over 13 endpoints against the baseline core's +9.9 ps; with
the plan's judge fragment the core is no worse than the baseline, and its
setup against its SDC alone is better, +23.8 ps); one stock DRC count on
the windows (M1.S.2 216 against 198); and signoff's sdc group on the core,
which the no-edit core passes.

## Not run

The drop of B was not planned again with the new rules; its figures in the
gated-core record come from the rules without arrivals. A was not hardened
again (its plan is unchanged). No `signoff --record`.
