# Arrangement A, seventh planned run: E and W pins clear of the S end

The third attempt at the stock DRC counts on the abutment windows. The
sixth run's markers were traced to their cause first. Every marker lies in
one master's own layout, and every DFFHQx4 carries one LIG.S.4-5 and one
V1.S.4 marker at a fixed place in the cell, so those window counts are the
number of flip-flops within reach of the middle line (2450 in the sixth
run's windows, 1446 in the baseline's, against the deck's 2454 and 1451).
The middle line lies on a border of the window grid, so the windows cover
each master's bottom 9.72 um along its whole S side.

The ring between diagonal neighbours has its straight line through the
shared four-tile corner, so the planner put the slices' ring inputs on E
and W between 1.0 and 12.6 um from the S end, and the hardened slices
pulled their ring datapath down after them: 404 DFFHQx4 in the slice's
bottom 9.72 um against 141 in the baseline. A placement trial of the slice
alone (global and detailed placement, the hardening's options) with E and
W pins kept 10 um from the S end cut the flip-flops in all windows from
2441 to 1355. The pins' spacing, phase, shape and layer were the same on
every side and were not the cause. `flow/rules.tcl` (72668b3) now keeps E
and W pins 10 um clear of the S end, and run `planned6` planned, hardened
and judged A with it (`flow/planned.sh A planned6`, `flow/judge.sh A
planned6`), with flat timing that joins each crossing net's pieces.

| figure | baseline | release 1.0 | sixth run | seventh run |
|---|---|---|---|---|
| plan, whole pass | | | | 266 s (prototype 221.5 s) |
| mean and worst pin displacement from the ideal | | | 2.48 and 16.88 um | 4.97 and 20.82 um |
| crossing setup TNS, slow | -4804.6 ps (96) | 0.0 ps | -32.4 ps (4) | 0.0 ps (WNS +0.8 ps) |
| crossing hold WNS, fast | +28.1 ps | +25.0 ps | +30.3 ps | +31.5 ps |
| crossing slew and capacitance violators | 76 and 108 slew | 0 | 0 | 0 |
| pin check in chip coordinates | 0 | 0 | 0 | 0 |
| core against its own SDC (signoff slack), WS and TNS | -118.1 ps, -2313 ps (41) | -130.3 ps, -2947 ps | -122.3 ps | -105.2 ps, -2533 ps (40) |
| slice against its own SDC | +34.3 ps | +22.6 ps | | +8.3 ps, passes |
| feedthrough cells, share of the core | | 0.80% | 0.80% | 0.80% |

Stock rules on the 104 abutment windows (no marker outside them in any run):

| rule | baseline | release 1.0 | sixth run | seventh run |
|---|---|---|---|---|
| M4.S.5 | 504 | 1138 | 822 | 670 |
| LIG.S.4-5 | 1451 | 2681 | 2454 | 1386 |
| V1.S.4 | 1462 | 2700 | 2486 | 1407 |
| M1.S.2 | 65 | 193 | 188 | 144 |
| M1.S.6 | 9 | 84 | 73 | 112 |
| M4.S.4 | 8 | 10 | 12 | 4 |
| M4.S.3 | 24 | | 20 | 4 |
| M5.S.5 | 78 | | 64 | 40 |
| V5.M6.AUX.2 | 2482 | | 2132 | 1960 |
| all stock rules | 42259 | | 44427 | 41903 |

The rule brought LIG.S.4-5, V1.S.4 and M4.S.4 below the baseline, and the
windows hold fewer markers in all than the baseline's. Three rules stay
above it: M4.S.5 (670 against 504), M1.S.2 (144 against 65) and M1.S.6
(112 against 9). M1.S.2 and M1.S.6 also sit at fixed places inside some
AND3x1, OR3x1, AOI21x1 and OAI21x1 cells, so they follow how many of those
land near the line; M4.S.5 follows the long M4 runs of the slices' ring
outputs, whose port buffers sit about 27 um from their corner pins. This
was the third attempt, so the bar stays missed with these figures.

Against its own SDC the core's WS is 12.9 ps better than the baseline's,
but its TNS is 220 ps worse over one endpoint fewer, so that bar is still
missed on TNS.

signoff of the masters with the judge fragment: the core fails ir, slack
and sdc, as the sixth run's did (the no-edit core fails slack, electrical,
ir and sdc), and the slice fails sdc only; both also fail the record group,
which has no row for this variant. The core's drop reads VDD 2.75% against
its 2% share, at a buffer of the uncore clock tree as before.

Over the whole die (`flow/judge.sh A planned6 drc_die`, 496 windows) the
seventh run has no more markers than the baseline in any rule, and fewer
in most:

| rule | baseline | sixth run | seventh run |
|---|---|---|---|
| M4.S.5 | 4928 | 4304 | 4552 |
| M1.S.2 | 1960 | 1912 | 1788 |
| M1.S.6 | 340 | 316 | 336 |
| V1.S.4 | 10724 | 10784 | 10696 |
| LIG.S.4-5 | 10548 | 10548 | 10548 |
| M4.S.4 | 60 | 36 | 34 |
| all stock rules | 222868 | 221744 | 221422 |

So the three rules still above the baseline on the windows are counts that
moved toward the middle line, not counts that grew.

## Not run

- The trace (`make trace`) of this run's markers.
