# Arrangement B planned, hardened and judged (first planned run)

The planner ran on B's frozen start floorplans and netlists (tag
`chip-frozen-B`, commit 095ae00), both masters were hardened from the plan,
the top was assembled, and `flow/judge.sh B planned` (8e22225) judged the
chip with every step against B's frozen baseline (863cba5 runs, judged with
the same script) and the no-edit masters. `flow/planned.sh B`, NUM_CORES 5,
on a machine shared with a planned hardening of A and the drop below.

## Planning pass

| stage | seconds |
|---|---|
| read | 4.7 |
| prototype (floorplan 17.1, placement 44.8, timing 26.6) | 88.5 |
| route | 7.0 |
| ideals | 2.2 |
| assign | 16.8 |
| edit | 1.9 |
| write | 0.3 |
| whole pass, as `planned.sh` timed it | 123 |

Plan check, independent check and the equivalence proofs of core, slice and
flattened chip pass. The plan holds 276 channels in the core (552 buffers)
and 69 tie outputs; 1656 core and 552 slice pins sit in the last tier, with
a mean displacement of 241 and 288 tracks.

## Bars

Both chips' flat timing was run again at 980aa6b after a fix of the
flattener (a feedthrough's wire had been bypassed by a 1 milliohm tie, run
record of flat timing): the planned figures are the same, and the
baseline's TNS is -4889.9 ps over 76 endpoints where it was -4521.0 ps
over 68.

| bar | baseline | planned | state |
|---|---|---|---|
| pin check on the final databases in chip coordinates | 0 violations | 0 violations (6382 pins, 7 seams, 2550 facing pairs) | met |
| markers outside the stock rules on the 64 abutment windows | 16 (M4.S.2, across the c0/c1 and c1/c2 seams) | 0 | met |
| stock rules with more markers than the baseline's on the windows | | M1.S.4-5 6 against 0; every other rule equal or below (M4.S.5 788 against 956, LIG.S.4-5 2056 against 2230, V1.S.4 2146 against 2328) | missed on one rule |
| crossing setup TNS, slow | -4889.9 ps (76 endpoints), WNS -152.2 ps | -460.8 ps (26 endpoints), WNS -40.5 ps | met (90.6% below) |
| crossing hold WNS, fast | +58.5 ps | +58.1 ps | met |
| crossing slew and capacitance violators, slow and fast | 190 and 26 slew, 0 capacitance | 0 and 0 | met |
| each master against its own constraints (signoff slack, no plan budgets) | core +26.4 ps, slice +4.9 ps | core +20.9 ps, slice +52.1 ps, both passing | met: no failing endpoint, the core's margin 5.5 ps smaller |
| other violations against the no-edit rerun | | see below | met |
| feedthrough buffers and tie cells, share of the core's other cells | 0 (bare wires, 69 tie cells) | 83.6 um2, 3.02% of the core; 2.74% of the chip's cells | missed on the core by 0.02 points |
| equivalence of each edited master to the original plus its feedthroughs | | plan proofs of core, slice and chip pass; signoff equiv of both final masters passes | met |
| core drop at its 2% share | | VDD 0.70%, VSS 0.72% (signoff ir) | met |
| planning pass under fifteen minutes | | 123 s | met |

Other violations: the planned core's signoff run fails only slack, and only
on the plan's own channel budgets (131 of 349 endpoints at SS, worst
`feedthrough151`, -45.2 ps against a 49 ps budget), which the no-edit core
does not carry; without the plan's budgets it passes. The planned slice
fails gatesim, rtl, power and ir exactly as the no-edit and baseline
slices do (signoff elaborates the slice with NSLICE 4, see the start
record). Electrical: the planned core has no pin over 320 ps and 24, 16
and 21 over the 280 ps budget at SS, TT and FF, against 48, 20 and 52 in the
baseline core. The top run fails macros (the core's model lacks the
channel ports), routing (no routed signal net at an abutted top) and
levels, as A's does.

Crossing paths by capturing core, in ps:

| capturing core | hops | baseline WNS | planned WNS | planned failing endpoints |
|---|---|---|---|---|
| c2, c3 | 0 | +66.9 | +79.3 | 0 |
| c1, c4 | 1 | -28.1, -32.5 | +6.3 | 0 |
| c0, c5 | 2 | -138.9, -152.2 | -40.5 | 13 each |

The worst planned path (`s0/u_core.g_way[2].u_tag` to
`c0/pipeline.wb_result[11]`) has no hold buffer behind the core's port,
where the baseline's has three (168.7 ps).

## Causes of the misses

Feedthrough area. The plan puts two BUFx2 in each channel (43.3 um2 with
the ties, 1.23% of the core), but 109 of the 276 channel budgets sit at the
floor of 49 ps, two buffers' least delay, while a channel across the 76 um
core takes about 94 ps with its wire. The core's repair then upsized the
channel buffers (148 BUFx12f, 146 BUFx6f) in a vain attempt on those
budgets, and the placer put both buffers of a channel at its output end,
which leaves 20 fF of input wire to the neighbour's driver. A floor that
counts the channel's own wire, and buffers held at even spacing, are the
fixes to try; this is the first attempt.

Stock DRC. The six M1.S.4-5 markers are new in the planned top; they were
not traced (`make trace` reads A's folders only).

Over the whole die (`flow/judge.sh B VARIANT drc_die`, 448 windows, 8e22225)
the planned top has no marker outside the stock rules (the baseline's 16
M4.S.2), fewer markers in all (305658 against 305736), and more than the
baseline in five stock rules: GATE.S.1 286 against 154, M1.S.4-5 18 against
0, M1.S.6 378 against 272, M4.S.4 106 against 100 and M4.S.5 7828 against
7476. Unlike A's seventh run, B's window excess is not only markers that
moved toward the lines.

## Not run

- The trace of B's markers.
- The top's drop check (no typical corner in the masters' views).

![B planned core](img/planned_B_core_placement.png)
![B planned slice](img/planned_B_l2slice_placement.png)
![B planned top](img/planned_B_top.png)

## The drop, planned

`flow/drop.sh B build/flow/B/plan` (095ae00) planned the event-port drop
against this plan in 130 s (prototype 118.5 s). 4198 pins were kept from
the plan; the core's netlist changed with 6 pins moved (displaced by the
new channels of tier 4), 18 pins, 6 channels and 3 tie outputs added, and
the slice's with 3 pins moved and 9 added, so both masters are marked for
hardening. All 276 channels were kept. Plan check, independent check,
replay and proofs pass. The first call stopped in the slice's elaboration
with no diagnostic in the log; the same call again passed, and the cause
was not found. The drop's own baseline and the hardening of the dropped
masters were not run.
