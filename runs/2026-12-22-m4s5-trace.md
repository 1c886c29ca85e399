# Where the M4.S.5 markers at the abutment lines come from

In every planned top of arrangement A, stock rule M4.S.5 (two M4 shapes on
adjacent tracks running side by side for less than 44 nm) had about twice
the markers of the baseline top on the 104 abutment windows. We traced them
on the release run's tops (`runs/2026-12-22-release-1.0.md`): baseline 504,
planned 1138, the same counts as the judged windows.

## Method

The deck's M4 spacing rules (M4.S.2 to M4.S.5, copied from the platform's
deck) were run flat on both whole tops and on each hardened master's own
`6_final.gds`, and the no-edit masters for reference. Each top marker was
matched against the master markers moved through the eight instance
transforms, and the two shapes of every marker were named from the
master's `6_final.def`. The scripts were scratch work in the build folder
and are not in the repository, so these figures cannot be rebuilt by a make
target.

## Findings

Every marker lies in one master's own routing. None is formed by shapes of
two masters across a line, and none involves a pin pair, a supply shape or
fill. Over the whole chip the planned top has fewer M4.S.5 markers than the
baseline (4472 against 4928; no edits 4152). The windows count more because
the planned masters put more of theirs near the S and W edges, which lie
on the abutment lines.

Each marker is a pair of M4 line ends on adjacent tracks, 24 nm apart, that
overlap by less than 44 nm, most by exactly 1 nm. One side is always a
router patch or a via pad. The technology LEF gives the router no minimum
parallel run on M4, so the router takes as legal what the deck flags.

| judged M4.S.5 markers | baseline | planned |
|---|---|---|
| E/W line within 1 um, net of an M4 pin on a track that a supply via pad blocks | 12 | 120 |
| E/W line within 1 um, other | 18 | 6 |
| N/S line within 1 um, nets of S-side M5 pins | 224 | 444 |
| N/S line within 1 um, other | 16 | 0 |
| 1 to 5 um from a line | 76 | 292 |
| over 5 um from a line | 158 | 276 |
| formed across a line | 0 | 0 |

| M4.S.5 in the master alone | baseline | no edits | planned |
|---|---|---|---|
| core | 922 | 760 | 776 |
| l2slice | 310 | 278 | 342 |

## Cause

On the W edge the first M5 strap pair lies 0.79 to 1.08 um in, and its
M2-to-M5 via stacks leave M4 pads at every rail, which block about a third
of the M4 tracks there. The planner keeps pins off tracks next to supply
straps, but it read only the special wires of `SPECIALNETS` and skipped its
via statements, so 26 of 81 core and 28 of 84 slice W pins were planned on
blocked tracks. Their routes dogleg to the next track at the pin, which gives
120 of the 126 judged E/W markers. The stock pin placer put only 5 of 165 W
pins on such tracks. The E edge's pads lie 4.75 um in, and blocked pins
there leave no marker near the line.

On the S edge the planned masters make more M4 jogs just above their M5
pins (106 core and 118 slice nets, against 48 and 86 in the baseline), and
each extra line end is another chance of a short stagger. In the core, 30
of the 41 S-edge markers are channel inputs that enter on S and turn
towards E or W.

M4.S.4, M1.S.2 and M1.S.6 also lie entirely in the masters. M1.S.2 has no
marker within 1 um of a line and the same whole-chip count (1960 against
1952). LIG.S.4-5 and V1.S.4 were not traced, and the markers 1 to 5 um from
the lines were sorted by shape pair only.

## Fix

The planner now reads the supply vias of a master's floorplan DEF and keeps
pins off the tracks that their pads block, as it does for straps (47e57d4).
A plan of arrangement A from the same inputs, not hardened, has 0 east and
west M4 pins on such tracks against 108 in the fifth run's plan (26 and 28
on the W sides), and its mean pin displacement rose from 2.09 to 2.48 um,
since the east pads, 4.75 um in, lie within `strap_reach` too. No master
has been hardened with it, so its effect on the markers is an estimate.

For the S edge, pin placement alone cannot help: the master flow needs the
deck's M4 rules after routing (under a minute a master) and a repair of the
line ends, or a router rule. Neither was tried.
