# Start hardenings of arrangement B

B's masters hardened alone with B's own settings (`flow/B/`,
`constraints/B/`): the core in its 76.032 um footprint with its four SRAMs
in one block hanging from the middle of the N edge, the slice in a 50.112
um footprint with its banks against N and S, both with the E and W bands
left to logic and pins. The master SDCs carry the 5% derates, 10% on the
SRAMs and a driving cell on every input. The stock pin placer holds each
port group to the side that faces its partner in B. `flow/harden.sh B start
MASTER`, NUM_CORES 4 and 6, on a machine shared with three hardenings and
the judging of arrangement A.

## First start, core period 1370 ps (4809f50)

| figure | core | slice |
|---|---|---|
| standard cells, taps and repair buffers included | 24,137 | 7,990 |
| utilization, cells and SRAMs over the footprint | 66% | 68% |
| setup WS, TNS, slow corner, derated (ORFS final report) | +0.57 ps, 0 | -3.89 ps, -10.6 ps |
| hold violations | 0 | 0 |
| run time | 5459 s | 1755 s |

The core's slack at the end of each stage shows how much the repair did:

| stage | core setup WS |
|---|---|
| detailed placement | -38.2 ps |
| clock tree, before our repair | -53.7 ps |
| global route, after repair | -12.3 ps |
| final | +0.57 ps |

The core met 1370 ps, but by 0.57 ps, while the rule asks for setup WS of
1% to 3% of the period (13.7 to 41.1 ps). The repair stops at zero slack,
and routing gave back about 13 ps, so a core whose period its repair can
reach ends near +13 ps whatever the period. The second start therefore
lengthens the period by 30 ps, to where the repair reached zero at global
route with room, and aims the core's repair 20 ps above zero
(`SETUP_SLACK_MARGIN`), so that it should end at about 20 + 13 ps, 2.4% of
1400 ps. The slice's failing path runs from a tag SRAM through the compare
to the response port (`home0_resp_data[3]`), under the response share of
0.55 of the core period; at 1400 ps the share grows by 16.5 ps.

## Cells

From the second start's counts, B holds 6 x 23,202 + 2 x 8,169 = 155,550
cells as placed (160,802 from the first start's), against the estimate of
about 120,000. The slice, with three home ports and NSLICE of 2, has 1,713
more cells than A's (6,456). Nothing was padded or cut.

## Second start, core period 1400 ps (580e5d0)

| figure | core | slice |
|---|---|---|
| standard cells, taps and repair buffers included | 23,202 | 8,169 |
| utilization, cells and SRAMs over the footprint | 64% | 68% |
| setup WS, TNS, slow corner, derated (ORFS final report) | +18.81 ps, 0 | +4.27 ps, 0 |
| hold violations | 0 | 0 |
| run time | 7341 s | 2160 s |

| stage | core setup WS |
|---|---|
| detailed placement | -52.3 ps |
| clock tree, before our repair | -41.5 ps |
| global route, after repair | +17.3 ps |
| final | +18.81 ps |

The core meets 1400 ps with 18.81 ps, 1.34% of the period, inside the rule
of 1% to 3%, so 1400 ps is B's core period and 2800 ps its uncore period.
Routing gave back only 1.5 ps this time, against 13 ps at 1370 ps, so the
margin of the repair did most of the work. The slice meets its constraints.
B's baseline and no-edit runs started from these masters.

![B start core](img/start_B_core_placement.png)
![B start slice](img/start_B_l2slice_placement.png)

## First baseline and no-edit runs of B (f0db403)

The owner's script on the 1400 ps start pins (276 core channels, 69 tie
outputs), both masters hardened again, the top assembled and timed flat,
and each master hardened again with no edits, beside each other:

| figure | baseline | no edits |
|---|---|---|
| core setup WS (ORFS final report) | +1.91 ps | +18.81 ps, as the start |
| slice setup WS | +9.62 ps | +4.27 ps, as the start |
| crossing setup WNS, TNS, slow (3394 endpoints) | +30.0 ps, 0.0 ps | |
| crossing hold WNS, fast | +37.1 ps | |

The worst crossing path runs from a slice's tag SRAM through two cores'
channels into c0's `pipeline.wb_result[14]` (and its mirror in c5). The
baseline's crossing WNS lies 30 ps above zero, while the band that B's
baseline must start in is -70 to -140 ps (5% to 10% of 1400 ps), so B
cannot be frozen with these shares. A's shares were kept unchanged in B;
they sum to one core period on the home link, and B's links, two hops
included, meet it. The shares have to be set anew from these paths
before the freeze, which also reruns the start and baseline hardenings,
since the shares are in the master SDCs.

## The first baseline timed again

Flat timing then joined each crossing net's pieces (run record of flat
timing with joined crossing nets). The same 1400 ps baseline missed by
251.9 ps, 18% of the period, with a TNS of -11594.2 ps over 143 endpoints.
Each bare feedthrough hop costs about 120 ps: cores c2 and c3 next to their
slice meet with +34.7 ps, c1 and c4 one hop away miss by 90 to 100 ps, c0
and c5 two hops away by 227 to 252 ps. No share shortens a wire that no
master's constraints see, so the period was set by the band:
`constraints/B/clocks.tcl` gives the arithmetic, which put 1550 ps at
-101.9 ps less what the masters would stop repairing once their budgets
grew.

## Third start, baseline and no-edit runs, core period 1550 ps (863cba5)

The start, then the baseline and no-edit runs from the start's placement,
beside each other on a machine shared with one planned hardening of A.

| figure | core | slice |
|---|---|---|
| standard cells and SRAMs, taps and repair buffers included | 22,610 | 8,030 |
| utilization, cells and SRAMs over the footprint | 63% | 68% |
| start setup WS, TNS, slow corner (ORFS final report) | +23.93 ps (1.54%), 0 | +68.52 ps, 0 |
| start run time | 2562 s | 1051 s |
| signoff sdc, slack, ir on the start master | pass; drop VDD 0.70%, VSS 0.71% (share 2%) | sdc and slack pass; power and ir cannot run (below) |
| baseline setup WS (ORFS final report) | +26.83 ps | +8.81 ps |
| no-edit setup WS | +23.93 ps, as the start | +68.52 ps, as the start |

The core meets 1550 ps with 1.54% of slack, inside the start rule,
because its repair stops about 20 ps above zero wherever the period lies;
at 1400 ps it ended at 1.34%. So both rules hold at 1550 ps.

| chip | crossing setup WNS, slow | TNS (failing endpoints) | hold WNS, fast | crossing slew violators, slow and fast |
|---|---|---|---|---|
| baseline, 3394 endpoints | -152.2 ps (9.8%) | -4521.0 ps (68) | +58.5 ps | 174, 15 |
| the same, re-timed at 980aa6b | -152.2 ps (9.8%) | -4889.9 ps (76) | +58.5 ps | 190, 26 |

| capturing core | hops | WNS | failing endpoints |
|---|---|---|---|
| c2, c3 | 0 | +66.9 ps | 0 |
| c1, c4 | 1 | -28.1, -32.5 ps | 5, 11 |
| c0, c5 | 2 | -138.9, -152.2 ps | 25, 27 |

The second row comes from flat timing at 980aa6b, whose flattener ties
only the port nodes that abut, so a feedthrough's own wire stays in series
(the first version chained all junctions of a crossing net and left sta a
loop to cut). WNS and hold are the same; 8 more endpoints fail.

The baseline lies in its band of -77.5 to -155 ps, near its far end: the
masters repaired 50 ps less than at 1400 ps, against the 0 to 40 ps
allowed for. B is frozen here (tag `chip-frozen-B`). The tag's commit
differs from 863cba5, where these runs were made, only in the comment of
`constraints/B/clocks.tcl` that records the outcome, so its hardening
stamps differ and a release run builds everything again.

From these counts B holds 6 x 22,610 + 2 x 8,030 = 151,720 cells as
placed, against the estimate of about 120,000. Nothing was padded or cut.

![B start core](img/start_B_core_placement.png)
![B start slice](img/start_B_l2slice_placement.png)
![B baseline top](img/baseline_B_top.png)

## Not run

- signoff's power and ir groups on B's slice: the workload is the slice
  testbench, which elaborates the RTL's default NSLICE of 4 while B's slice
  has 2, so the chain checks fail on the final netlist. NSLICE is a
  parameter, which signoff's bench does not set, and a define for it would
  change every hardening's input stamp, A's too.
- The top's drop check: the masters' timing views have no typical corner.
- The pictures above replace the second start's, which are in this
  record's history.
