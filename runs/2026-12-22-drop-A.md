# Release-two drop of arrangement A, planned against the release plan

Run on 2026-12-22 with `flow/drop.sh A <release plan>` from a clone of
commit ac5b8c9 (the event port RTL), against the plan that the release run's
`planned` stage wrote from a clean checkout of a588cc2. Hardening after the
drop was not run: it is judged on the second arrangement.

## What the drop is

Both masters were synthesized by the start flow with the event port on
(`MASTER_EVENTS=1`: the defines and the parameters) and taken to the
floorplan on the same footprint. The top got the event nets from
`tools/arrange.tcl -events 1`: two ports per home link, slice to core, 12
new connections in all. Every other net of the chip is the same.

| master | A, cells (synthesis) | A, area um2 | with events, cells | with events, area um2 |
|---|---|---|---|---|
| core | 21,026 | 3,480.4 | 22,118 | 3,651.1 |
| l2slice | 4,402 | 2,230.3 | 4,425 | 2,228.0 |

## Result

From the drop's report (`plan_drop/report.txt`):

```
Netlist drop

  1957  connections kept
    12  connections routed afresh
     0  of them released for new connections
     0  connections of the earlier plan removed
  1078  pins on their earlier site
     0  pins moved
     6  pins added
     0  pins removed
   162  channels kept
     0  channels added
     0  channels removed
```

| item | figure |
|---|---|
| pass time | 312 s on a machine shared with three hardenings (read 10.1 s, prototype 290.5 s, route 0.6 s, assign 0.6 s, edit 5.5 s) |
| pins kept on their earlier site | 1078 of 1078 |
| pins moved | 0 |
| pins new | 6: `home_event_valid` and `home_event_kind[1:0]` on each master, south side on M5, facing each other across the abutment |
| channels kept | 162 of 162, 324 buffers, 0.64% of the core |
| masters marked | `core netlist changed, 3 pins added`, `l2slice netlist changed, 3 pins added` |
| plan check | 0 violations |
| independent check | pass (4336 partition pins, 898 chip ports, 1969 nets traced) |
| replay of `drop.tcl` with `-previous` | every file equal to the drop's |
| proofs | core, l2slice and chip equivalent |

The six new pins lie within 0.03 um of their ideal crossing, except
`home_event_valid`, which sits 1.47 um away with the reason `side full`.

Both masters changed, so their budgets were computed afresh from the new
prototype: of the 112 port budgets of the release plan, 104 changed (median
20 ps, largest 83 ps) and 8 are no longer needed, and the three channel
budgets moved by 1 to 4 ps. No event port was short at the prototype, so
none got a budget. These figures come from `drop.tcl`.

## A's netlists from the new sources

`flow/resynth.sh A` synthesized both masters again from ac5b8c9's sources
with the event port off. Each netlist equals the frozen one once Yosys's
source attributes are taken out (core 2645398 bytes, CRC 2508475530;
l2slice 636133, 868245700, as in `flow/netlists_A.txt`). The same script on
d159974's sources, before the RTL change, gave the same lines. The RTL keeps
every module header and `always_ff` line where it was, and in the checkout
where the frozen netlists were made the new netlists were equal to them byte
for byte (length and CRC of the `netlist` lines of A's change list).

## Not done

The masters were not hardened after the drop, and no timing of the event
port at the top was run. The reduced chip's drop in CI is still the
stand-in made from its synthesized netlists.
