# Release two: arrangement B from a clean checkout

`make release ARRANGEMENT=B`'s stages, run from a clean clone of the
repository with an empty build folder (`/var/cache/sawfish-pa/release-2/build`,
linked as `build/`) on a new machine of the usual kind (15 cores), all in one
session. The stages ran beside each other where they start from the same
results, as release 1.0's did, and the clone was moved to newer commits
between stages. Every move was checked against the hardening stamps: the
start, event, baseline and no-edit builds keep the stamps they were made
with at every commit named here (`flow/harden.sh` recomputed them), so no
stage below would be redone by `make release` at the release commit except
where the table says so.

| stage | commit of its scripts | ran (UTC) | result |
|---|---|---|---|
| start | 0e069f8 (hardening inputs as at B's freeze, 095ae00) | 03:10 to 03:45 | core 2046 s, slice 738 s; core setup WS +23.93 ps, slice +68.52 ps, as frozen. The core's `harden.sh` then failed after its last step: a copy of the script had been written over it in place while it ran (fixed at 92f29d9); `make start` again at 92f29d9 resumed both in 3 s |
| event masters to placement (`harden.sh -place B events`) | fec8d36 | 03:20 to 03:35 | the slice's elaboration had stopped twice at 0e069f8 with no diagnostic (fixed at fec8d36, below) |
| baseline | 92f29d9 | 03:54 to 05:00 | crossing setup WNS -152.2 ps, TNS -4889.9 ps over 76 endpoints, hold +58.5 ps, as frozen and re-timed |
| noedit | 92f29d9 | 03:54 to 04:50 | both masters hardened again from the start netlists and pins |
| planned, second attempt | 92f29d9 | 03:54 to 04:42 | stopped by hand in the core's detailed routing once its global-route database showed the cause below |
| planned, third attempt | 600db35 | 04:42 to 05:37 | plan in 341 s, then as below |
| judging of baseline, noedit, planned | 600db35 (the planned run's last steps at 65d5d1a, whose judging scripts are the same) | 04:50 to 06:32 | every step ran (`flow/judge.sh`, the steps of `make judge`) |
| drop | 600db35 | 05:18 to 05:24 | planned against the third attempt's plan in 92 s; checks, replay and proofs pass |
| drop chips (`make drop-chips`) | 65d5d1a | 06:04 to 06:51 | the drop's baseline, its no-edit masters and the dropped chip, beside each other |
| resynth | 65d5d1a | 06:44 to 06:53 | both netlists equal the frozen fingerprints |
| judging of the drop (`make judge-drop`'s three calls, beside each other) | 65d5d1a (the pin step again at 9ae613d, below) | 06:51 to 07:40 | every step ran |

At eb02620 the stamps of all eighteen builds (start, events, baseline,
noedit, planned, the drop's three variants and resynth, for both masters)
were recomputed and match the builds, and the plan at that commit is the
run's plan file for file apart from the report's stage times.

Two stages were begun and stopped. A drop planned against the second
attempt's plan (b00c745, 04:00) was hardening when the third attempt was
started, and its dropped chip was stopped at 04:42. The drop's own baseline
and no-edit builds begun at 600db35 carried the new placement hook in their
stamps although their plans place no buffer; `flow/harden.sh` now hashes
the hook only for plans that use it (65d5d1a), and both were begun again.

## Start and baseline

The start stage reproduced B's frozen start: setup WS +23.93 ps on the core
(1.54% of 1550 ps) and +68.52 ps on the slice, 22,606 and 8,022 standard
cells. The synthesized netlists give the fingerprints now in
`flow/netlists_B.txt` (B's core netlist is A's, since the core's RTL and
parameters are the same). The baseline came out as frozen: crossing setup
WNS -152.2 ps and TNS -4889.9 ps over 76 of 3394 endpoints at the slow
corner, hold WNS +58.5 ps at the fast corner, 190 and 26 slew violators on
crossing paths.

## The feedthrough area, second and third attempts

B's first planned run missed the 3% area bar with 3.02% of the core
(`runs/2026-12-23-planned-B.md`). The second attempt (7edd47b) gave each
channel a budget floor that counts its own wire. It made things worse: at
global routing the core held 256 BUFx12f and 46 BUFx6f on its channels,
96.6 um2 with the ties, about 3.5% of the core. Timing a placed channel
showed why:

```
feedthrough146_in (in)                  1.7    1.7
feedthrough146_buffer0/Y (BUFx2)  16.6 fF  73.2   74.9
feedthrough146_buffer1/A                25.6  100.5
feedthrough146_buffer1/Y (BUFx2)         62.7  163.2
max_delay 88.0                     slack -75.4
```

The placer left the first buffer at the input pin and the second at the
output pin, so one BUFx2 drove the whole 76 um wire. The placer sees the
same wirelength wherever two buffers sit on the line between the pins. The
floor also came out 40% below what the timer sees, since it left out the
port's driving cell and load and used the tables' first row only.

The third attempt (600db35) put in every fix those reports justify:

- each buffer's place is written into the plan at even spacing on the line
  between the channel's pins, and a plan-only hook moves the buffers there
  after global placement (276 moved in the core, detailed placement then
  legal at 0.2 um mean displacement in a trial on the second attempt's
  placement);
- the floor is the channel's delay from the library tables at propagated
  transitions, with the ports' driving cell, load and derate of B's
  constraints. It gives 139.4 ps for a placed two-buffer channel where the
  timer gives 136.8 ps;
- one buffer a channel instead of two, since on a 76 um channel two BUFx2
  in series take 118 ps and one 84 ps: the whole wire's Elmore delay is only
  16 ps.

| figure | first run | second attempt | third attempt |
|---|---|---|---|
| buffers a channel, floor | 2, 49 ps | 2, 76 to 105 ps | 1, 85 to 129 ps |
| budgets at their floor | 109 of 276 | 134 | 152 |
| channel cells after repair | 148 BUFx12f, 146 BUFx6f, ... | 256 BUFx12f, 46 BUFx6f, ... (global route) | 189 BUFx2 SL, 60 BUFx2 R, 14 BUFx3 SL, 6 BUFx3 L, 4 BUFx6f, 3 BUFx4f (global route, the same area as the final netlist) |
| channel and tie cells | 83.6 um2, 3.02% | 96.6 um2, about 3.5% (global route) | 23.9 um2, 0.86% |
| crossing setup TNS | -460.8 ps (26) | | -2795.7 ps (68) |

The repair now swaps the channel buffers' threshold voltage instead of
upsizing them. The price is crossing timing: the single BUFx2 channels are
slower than the first run's upsized pairs, so the TNS bar holds by less
(42.8% below the baseline against 90.6%).

| capturing core | hops | baseline WNS, TNS (failing) | third attempt WNS, TNS (failing) |
|---|---|---|---|
| c2, c3 | 0 | +66.9 | +66.6 |
| c1, c4 | 1 | -32.5, -102.7 (11 each) | -26.6, -148.9 (9 each) |
| c0, c5 | 2 | -152.2, -2342.2 (27 each) | -104.3, -1248.8 (25 each) |

The worst path runs from `s0/u_core.g_way[2].u_tag` through two cores'
channels into `c0/pipeline.wb_result[14]`: launch and SRAM 371.2 ps, slice
507.4 ps, capture side 879.4 ps, no hold buffer. A floor at the least delay
of one buffer without its load would let the repair upsize only the
critical channels; that was not tried.

## Bars on B, third attempt

Against B's frozen baseline and the no-edit rerun of this release, at both
corners with the 5% derate.

| bar | baseline | planned | state |
|---|---|---|---|
| pin check on the final databases in chip coordinates | 0 violations | 0 violations (6382 pins, 7 seams, 2550 facing pairs, 414 tie outputs), 0 pins off the plan | met |
| markers outside the stock rules on the 64 abutment windows | 16 (M4.S.2) | 0 | met |
| stock rules above the baseline's count on the windows | | none: M4.S.5 756 against 956, LIG.S.4-5 2190 against 2230, V1.S.4 2262 against 2328, M1.S.2 220 against 274, M1.S.6 32 against 42, M4.S.4 4 against 28, the rest equal or below | met |
| crossing setup TNS at least 25% below the baseline's | -4889.9 ps (76), WNS -152.2 ps | -2795.7 ps (68), WNS -104.3 ps, 42.8% below | met |
| crossing hold, slew and capacitance | hold +58.5 ps; 190 and 26 slew, 0 capacitance | hold +49.4 ps; 0 slew, 0 capacitance at both corners | met |
| each master against its own constraints (signoff slack without the plan's budgets) | core +26.4 ps, slice +4.9 ps | core +16.5 ps, slice +52.1 ps, no failing endpoint in either | met: no failing endpoint, the core's margin 9.9 ps smaller |
| other violations against the no-edit rerun | no-edit core fails record only; no-edit slice gatesim, rtl, power, ir, record | planned core fails record only (figures differ from the first run's row); planned slice gatesim, rtl, power, ir | met |
| feedthrough buffers and tie cells, share of the core | | 276 channel cells and 69 ties, 23.9 um2, 0.86% of the core's other cells | met |
| equivalence of each edited master | | plan proofs of core, slice and flattened chip; signoff equiv of both final masters passes (core 418 outputs, 1886 registers) | met |
| core drop at its 2% share | | VDD 0.70%, VSS 0.71% | met |
| planning pass under fifteen minutes | | 341 s (read 11.1, prototype 286.2, route 12.0, assign 23.9 s) on a machine shared with six hardenings | met |

The slice's gatesim, rtl, power and ir groups fail in every variant because
signoff elaborates the slice with its RTL default of four slices (B has
two); the no-edit and baseline slices fail them the same way. The core's
slews at the 280 ps line: 45, 28 and 28 pins at SS, TT and FF against 48,
20 and 52 in the baseline core; no pin of either master is over 320 ps. The
top run fails macros (the core's model lacks the channel ports), routing
(an abutted top holds no routed signal net) and levels (the masters'
verdicts), as in every run.

## The drop on B

`flow/drop.sh B build/flow/B/plan` planned the event-port drop against the
third attempt's plan in 92 s (prototype 79.1 s). 1486 connections, 1642
pins on their earlier sites, all 276 channels and all 69 tie outputs were
kept; 18 connections were routed afresh and 27 pins, 6 channels and 3 tie
outputs added. Nine pins moved, each displaced by a new channel output of
tier 4:

```
core/feedthrough52_in       W M4 49.032 -> W M4 69.288  displaced by core/feedthrough281_out
core/home_req_valid         E M4 17.880 -> E M4  8.568  displaced by core/feedthrough279_out
l2slice/home2_req_valid     W M4 17.880 -> W M4  8.568  displaced by core/feedthrough279_out
```

(and six more of the same kind, three in each master). Both masters are
marked: the core for its netlist, 6 pins moved, 18 added, 6 channels and 3
tie outputs, the slice for its netlist, 3 pins moved and 9 added. Plan
check, independent check, replay and proofs pass.

The drop's own baseline is the owner's flow on the dropped netlists: both
masters with the event port through the stock flow to placement, their
stock pins lined up by the owner's script on the top with the event nets,
then hardened, assembled and timed (`flow/baseline.sh B drop`). The drop's
no-edit masters come from the same placement (`flow/noedit.sh B drop`).
The dropped chip was hardened from the drop's plan (`MASTER_EVENTS=1
flow/chip.sh B dropped`).

| crossing figure | B's baseline | drop's baseline | dropped chip |
|---|---|---|---|
| endpoints | 3394 | 4168 | 4168 |
| setup WNS, slow | -152.2 ps | -194.6 ps | -145.1 ps |
| setup TNS, slow (failing) | -4889.9 ps (76) | -11923.5 ps (130) | -3662.5 ps (84), 69.3% below the drop's baseline |
| hold WNS, fast | +58.5 ps | +48.0 ps | +47.9 ps |
| slew violators, slow and fast | 190 and 26 | 228 and 44 | 0 and 0 |
| WNS and TNS at c0, c5 (two hops) | -152.2, -2342.2 ps | -194.6, -5130.2 ps | -145.1, -1576.8 ps |
| WNS and TNS at c1, c4 (one hop) | -32.5, -102.7 ps | -64.0, -831.9 ps | -51.3, -254.9 ps |

Bars of the dropped chip against the drop's baseline and no-edit masters:

| bar | drop's baseline | dropped chip | state |
|---|---|---|---|
| pin check in chip coordinates | 0 violations | 0 violations (6508 pins, 7 seams, 2604 facing pairs, 432 tie outputs), 0 pins off the plan | met |
| markers outside the stock rules on the 64 windows | 52 (M4.S.2 40, M6.S.2 8, V6.S.1-2-3 4) | 0 | met |
| stock rules above the baseline's count | | GATE.S.1 22 against 0, GATE.ACTIVE.S.4 6 against 2, M1.S.6 30 against 24; every other rule equal or below (M4.S.5 808 against 1024, LIG.S.4-5 2134 against 2702) | missed on three rules |
| crossing setup TNS at least 25% below | -11923.5 ps | -3662.5 ps | met |
| crossing hold, slew, capacitance | | hold +47.9 ps, 0 slew, 0 capacitance | met |
| each master against its own constraints | core +13.9 ps, slice +30.1 ps | core +1.4 ps, slice +26.3 ps, no failing endpoint | met: no failing endpoint, the core's margin 12.5 ps smaller |
| other violations against the drop's no-edit rerun | no-edit core fails rtl, sdc, record; slice gatesim, rtl, power, ir, record | core rtl, sdc, record; slice gatesim, rtl, power, ir, record | met |
| feedthrough buffers and tie cells | | 282 channel cells and 72 ties, 24.8 um2, 0.84% of the core | met |
| equivalence | | drop proofs of core, slice and chip; signoff equiv of both final masters (core 427 outputs and 2142 registers, slice 449 and 774) | met |
| core drop at its 2% share | | VDD 0.70%, VSS 0.71% | met |
| planning pass | | 92 s | met |

`flow/drc_trace.sh B drop_baseline dropped` (9ae613d, 07:30 to 08:35)
puts every marker of those three rules inside one master's own layout,
none formed across a line and none on the routing of a net with a boundary
pin. The 22 GATE.S.1 markers sit under XNOR2x2 cells of the slice, more
than 5 um from its E side, and the rule grew in both masters' own layouts
(slice alone 44 against 22, core 33 against 0). The six GATE.ACTIVE.S.4
markers sit under AO211x2 cells of the core 1 to 5 um from its E side,
where the core alone has 12 in both variants, and the M1.S.6 markers under
OAI21x1 and AOI21x1 cells of the core (43 against 49 in the core alone), so
those two moved toward the lines. These rules are drawn into the cells, so
their counts follow which cells the hardening places near the lines; the
planner has no hold on that.

The first pin check of both drop variants found 36 "idle" nets: the
judging script checked them against B's top without the event nets, where
each slice's event outputs drive nets that top does not hold. Checked
against the top with the event nets (9ae613d) both have none. signoff's rtl
group fails on every master with the event port, since signoff elaborates
the RTL without the defines that add the ports (the RTL stops where a
define and its parameter differ); the equiv group, which compares the final
netlist with the synthesized one, passes. The cores' sdc group fails in all
three drop variants alike: the event input ports carry at most 0.465 ns of
input delay, and signoff asks for at least 0.8525 ns at B's period.

Not run: the deck over the whole die, the trace of the planned chip's
markers (no rule was above the baseline), the top's drop check (no typical corner in the masters' views), and signoff's
recorded runs (`--record`) for this release.

![B release two core](img/release2_B_core_placement.png)
![B release two slice](img/release2_B_l2slice_placement.png)
![B release two top](img/release2_B_top.png)
