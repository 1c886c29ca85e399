# Both arrangements rebuilt with the core's configuration gate

The core's `loaded` flag now falls at the uncore edge that clears the
configuration (16c1ed9), which changes the core's netlist in both
arrangements, so every hardening that a judged figure comes from was made
again. `make release`'s stages ran from two clean clones with empty build
folders (`/var/cache/sawfish-pa/A/build` and `/var/cache/sawfish-pa/B/build`,
each linked as `build/`) on a new machine of the usual kind (15 cores), A
and B beside each other, A's at a lower priority. The start stages ran at
16c1ed9 and the later stages at 3fff6bb, whose hardening inputs are the
same (the commits between touch the specification, the testbenches, the
signoff benches and the fingerprint files). Judging steps that began after
19:27 ran at d75067b, which only merges the core's two gate-level sweep runs
into one.

| stage | arrangement | ran (UTC) | result |
|---|---|---|---|
| start | B | 16:48 to 17:23 | core 2123 s, slice 810 s |
| start | A | 16:48 to 17:35 | core 2863 s, slice 677 s |
| event masters to placement | B | 16:48 to 17:01 | |
| resynth | B, A | 17:23 to 17:46, 17:35 to 18:02 | both equal the fingerprints of the start netlists |
| baseline, noedit, planned | B | 17:23 to 18:58 | plan in 147 s |
| baseline, noedit, planned | A | 17:35 to 19:56 | plan in 218 s |
| judging of baseline, noedit, planned | B | 18:43 to 21:03 | every step ran |
| judging of baseline, noedit, planned | A | 19:09 to 20:51 | every step ran |
| drop | B, A | 18:58 to 19:10, 19:56 to 20:25 | planned in 236 s and 276 s |
| drop chips | B | 19:10 to 21:14 | the dropped core's detailed route was killed for memory at 20:20 (the kernel's OOM killer, with eleven flows on the machine); the dropped chip was run again from its global route at 20:31 |
| judging of the drop | B | 21:10 to 21:50 | every step ran |

The gate-level benches of the no-edit masters of A and B and of B's
baseline masters first ran with both sweeps as runs of their own, which
made 13 runs against signoff's limit of 12, so their design group failed.
Those masters steps were run again at d75067b (`flow/judge.sh ARRANGEMENT
VARIANT masters`) and the figures below are from the second run.

## Netlists

The core's netlist differs from the frozen one: 21,266 cells against
21,022 from synthesis, and `tools/netlist_fingerprint.tcl` gives 2671298
514992338 against 2645398 2508475530. Both slices equal their frozen
netlists. The old RTL (1c41fc3) synthesized again on this machine by
`flow/resynth.sh A` gives the frozen fingerprints exactly, so the tools are
those of the freeze and every change below comes from the new netlist.
One AND gate in the RTL moves about 1% of the synthesized cells, and the
hardened core follows.

## Starts and baselines

| figure | A frozen | A now | B frozen | B now |
|---|---|---|---|---|
| core cells after hardening | 24,630 | 24,810 | 22,606 | 23,394 |
| core setup WS, TNS (ORFS final report) | -126.7, -2807.8 ps | -179.6, -4922.7 ps | +23.93 ps, 0 | -0.12 ps, -0.12 ps |
| slice setup WS | +2.4 ps | +2.4 ps | +68.52 ps | +68.5 ps |
| baseline crossing setup WNS, slow | -82.6 ps | -81.1 ps | -152.2 ps | -138.8 ps |
| baseline crossing TNS (failing endpoints) | -4804.6 ps (96) | -4686.3 ps (116) | -4889.9 ps (76) | -4575.1 ps (52) |
| baseline crossing hold WNS, fast | +28.1 ps | +23.7 ps | +58.5 ps | +59.8 ps |
| baseline core against its own SDC (signoff slack) | -118.1 ps | -156.7 ps, -4429 ps (54) | +26.4 ps | -6.35 ps, -13.1 ps (7) |

Both baselines still lie in their bands (A -55 to -110 ps, 7.4%; B -77.5
to -155 ps, 9.0%). A's core is 53 ps worse than frozen on the same
multiplier paths (`pipeline.ex` to `pipeline.mem_product_high`). B's start
misses its period by 0.12 ps on a response input, `home_resp_data[29]` to
`pipeline.wb_result[13]`, behind twelve hold buffers (430 ps) that the
hold repair put there because the response inputs have no minimum delay;
its register-to-register paths leave 29 ps (`core_clk period_min` 1520.6
ps). The start rule of 1% to 3% is therefore missed by B's new start, and
the start's slack says nothing about how close 1550 ps lies to the core's
limit: the core met 1370 ps in B's first start (the core before the gate),
so the period lies at least 180 ps above it.

## Arrangement B

Judged with `flow/judge.sh` (the steps of `make judge`) against the
baseline and no-edit masters of this run.

| figure | baseline | planned |
|---|---|---|
| plan, whole pass | | 147 s (prototype 94.5 s); 2 core input and 2 slice output ports tightened for setup |
| crossing setup WNS, TNS (failing of 3394), slow | -138.8 ps, -4575.1 ps (52) | -128.1 ps, -4996.2 ps (96) |
| crossing hold WNS, fast | +59.8 ps | +41.0 ps |
| crossing slew violators, slow and fast | 148 and 104 | 0 and 0 |
| pin check in chip coordinates | 0 | 0 (6382 pins, 7 seams, 2550 facing pairs, 414 tie outputs) |
| markers outside the stock rules on the 64 windows | 48 (M4.S.2) | 0 |
| core, slice against their own SDCs (signoff slack) | -6.35 ps (7 endpoints), +71.9 ps | +11.0 ps, +52.6 ps |
| channel and tie cells | | 276 and 69, 23.8 um2, 0.85% of the core |
| core drop at its 2% share | | VDD 0.70%, VSS 0.71% |

| capturing core | hops | baseline WNS, TNS (failing) | planned WNS, TNS (failing) |
|---|---|---|---|
| c2, c3 | 0 | +112.1 | +47.5 |
| c1, c4 | 1 | +3.0 | -48.3, -447.9 (20 each) |
| c0, c5 | 2 | -138.8, -2287.5 (26 each) | -128.1, -2050.1 (28 each) |

The planned chip misses the TNS bar, 9.2% above the baseline, where
release two's, with the core before the gate, was 42.8% below its own.
The loss is on the one-hop cores. c1's worst path, from `s0`'s tag SRAM
through `c2`'s channel into `c1/pipeline.wb_result[19]`, arrives at
1742.4 ps against 1661.1 ps for the baseline's worst into c1:

| stretch | baseline | planned |
|---|---|---|
| clock and SRAM to its output | 375.1 | 386.3 |
| slice logic to its output buffer | 521.5 | 533.7 |
| from the slice's port through c2 to c1's register | 764.5 | 822.4 |
| required | 1664.1 | 1694.1 |

In the planned core the response port feeds seven hold buffers and the
register three more, about 340 ps in all, against six at the port in the
baseline, about 190 ps. The planner's prototype gave the response link at c5 at least
+96 ps of slack (`home_resp_data[39]`, +113 ps on `[7]`), so with its 120 ps margin
it tightened two core inputs and left the rest of the response port at
the master's share; flat timing finds -128.1 ps on the same link. Why the
prototype reads these paths 240 ps too fast was not found in this run.

Stock rules on the windows above the baseline: M1.S.2 226 against 198,
M4.S.3 22 against 12, M4.S.4 22 against 12. Every other rule is equal or
lower (M4.S.5 676 against 924, M5.S.5 136 against 500), 45356 markers in
all against 46936. They were not traced.

signoff: the planned core fails only the run record (a row that only a
recorded run writes); the no-edit core fails slack (-0.47 ps, the start's
path) and the record; the baseline core slack, electrical and the record.
Both the no-edit and the planned slice fail gatesim, rtl, power and ir,
because signoff elaborates the slice at its RTL default of four slices, and
the record. The planned core's gate-level bench passed all its runs, the
reset sweeps among them.

The drop of B, planned against this plan in 236 s, kept 1642 pins, all
276 channels and 69 ties, moved 9 pins and added 27 pins, 6 channels and
3 ties; checks, replay and proofs pass. Its own baseline (`flow/baseline.sh
B drop`), no-edit masters and the dropped chip were hardened and judged:

| figure | drop's baseline | dropped chip |
|---|---|---|
| crossing setup WNS, TNS (failing of 4168), slow | -277.4 ps, -22657.7 ps (192) | -122.9 ps, -5146.0 ps (110), 77.3% below |
| crossing hold WNS, fast | +45.9 ps | +48.1 ps |
| crossing slew violators, slow and fast | 236 and 48 | 0 and 0 |
| pin check in chip coordinates | 0 | 0 (6508 pins, 7 seams, 2604 facing pairs, 432 tie outputs) |
| markers outside the stock rules on the 64 windows | 24 (M4.S.2) | 0 |
| stock rules above the baseline | | GATE.ACTIVE.S.4 8 against 4, M4.S.3 28 against 24 |
| all stock markers on the windows | 49564 | 45970 |
| core, slice against their own SDCs | +14.9 ps, +11.5 ps | +8.6 ps, +20.4 ps |
| channel and tie cells | | 282 and 72, 24.0 um2, 0.81% of the core |
| core drop | | VDD 0.70%, VSS 0.71% |

The drop's baseline is much slower than release two's (-11923.5 ps), and
the dropped chip misses two stock DRC counts, one fewer than in release
two; the markers were not traced. signoff: the dropped core fails rtl
(signoff elaborates the RTL without the event defines), sdc (the event
inputs' input delay) and the record, as the drop's no-edit core does; the
slices fail gatesim, rtl, power, ir and the record in both.

## Arrangement A

Judged with `flow/judge.sh` (the steps of `make judge`) against the
baseline and no-edit masters of this run. The plan uses the rules of the
seventh planned run.

| figure | baseline | planned |
|---|---|---|
| plan, whole pass | | 218 s |
| crossing setup WNS, TNS (failing of 3798), slow | -81.1 ps, -4686.3 ps (116) | -11.3 ps, -72.8 ps (8), 98.4% below |
| crossing hold WNS, fast | +23.7 ps | +34.7 ps |
| crossing slew and capacitance violators | 0 | 0 |
| pin check in chip coordinates | 0 | 0 (4312 pins, 10 seams, 1707 facing pairs) |
| top nets open, shorts (signoff) | | 0 of 2605, 0 |
| core against its own SDC (signoff slack), WS and TNS | -156.7 ps, -4429 ps (54) | -138.4 ps, -3522 ps (45) |
| slice against its own SDC | +28.9 ps | +10.5 ps |
| core drop, VDD and VSS | 2.02%, 1.67% | 1.66%, 1.67% (no edits 1.85%, 1.67%) |
| channel cells | | 324, 23.6 um2, 0.80% of the core |

Stock rules on the 104 windows (no marker outside them in either):

| rule | baseline | planned |
|---|---|---|
| M4.S.5 | 314 | 726 |
| M1.S.2 | 97 | 143 |
| M1.S.6 | 16 | 73 |
| GATE.S.1 | 0 | 11 |
| GATE.ACTIVE.S.4 | 4 | 8 |
| LIG.S.4-5 | 1605 | 1308 |
| V1.S.4 | 1597 | 1296 |
| M4.S.3, M4.S.4 | 8, 8 | 0, 0 |
| M5.S.5 | 138 | 8 |
| all | 42444 | 41565 |

So A's planned chip meets every bar but the stock DRC counts on the
windows, and the core's own-constraint bar, missed by every planned run
before the gate, is met. The markers were not traced.

signoff: the planned core fails slack, sdc (no derates, no driving cell on
the clock ports, as frozen) and the run record, as the no-edit core does;
the planned slice fails sdc, the no-edit slice sdc and the record. The
top fails macros (the core's model lacks the channel ports), routing's
rules item (an abutted top holds no routed net) and levels, as in every
run. The drop of A, planned against this plan in 276 s, kept all 1957
connections and 162 channels, moved no pin and added 6; checks, replay and
proofs pass.

## Not run

The deck over the whole die and `make trace` for either arrangement's new
markers; signoff's recorded runs (`--record`) for these variants, so every
master fails the record group; the top's drop check (no typical corner in
the masters' views); a start of the gated core at 1370 ps, so its own limit
is known only from the core before the gate; and a second attempt at B's
TNS and DRC bars.

![A gated-core planned core](img/gated_A_core_placement.png)
![A gated-core planned slice](img/gated_A_l2slice_placement.png)
![A gated-core planned top](img/gated_A_top.png)
![B gated-core planned core](img/gated_B_core_placement.png)
![B gated-core planned slice](img/gated_B_l2slice_placement.png)
![B gated-core planned top](img/gated_B_top.png)
