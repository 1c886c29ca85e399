# sawfish-pa

sawfish-pa places the partition pins of an abutted ASAP7 chip at floorplan
time. It is a Tcl package, `pinplan`, that runs inside OpenROAD. One pin set
is planned per master and serves every copy of it, mirrored ones included.
Nets between partitions that are not neighbours get feedthrough channels, and
the affected masters are edited and marked for hardening again.

The repository also holds the test chip that the planner is judged on: a
RISC-V core master and an L2 slice master, written here as compact
parameterized RTL, with their constraints, the flows that harden the masters
and assemble the top, and the owner's script that makes the baseline. The
specification is `doc/spec.rst`, the planner's user guide is
`doc/guide.rst`, and the design review table is `doc/design_review.rst`.

## Layout

| folder | contents |
|---|---|
| `pinplan/`, `bin/pinplan` | the planner |
| `rtl/` | the `core` and `l2slice` masters, shared modules and SRAM simulation models |
| `arrangements/`, `tools/arrange.tcl` | tile arrangements and the top generator |
| `constraints/` | master and top SDCs, clock periods and interface shares |
| `flow/` | master hardening (ORFS), top assembly, flat timing, planner rules of a full-size chip |
| `baseline/` | the owner's script that lines up stock pins and adds feedthroughs, and its independent plan checker |
| `tb/` | testbenches of each master and of the whole chip |
| `tests/` | planner tests, the reduced chip end to end, constraint checks, planted faults |
| `signoff/`, `designs/` | signoff configurations of the masters |
| `doc/` | specification, design review, baseline and fault notes |
| `runs/` | records of the runs that decided something |

## Use

```
bin/pinplan plan RULES OUTDIR                       # plan a chip
bin/pinplan check RULES PLANDIR                     # legality of a written plan
bin/pinplan drop RULES PLANDIR OUTDIR               # plan new netlists against an earlier plan
bin/pinplan replay RULES CHANGES OUTDIR             # rebuild a plan from its change list
bin/pinplan replay RULES DROP OUTDIR -previous PLANDIR
```

`doc/guide.rst` shows a block owner how to write a rules file, run these
commands and feed the results to a hardening flow. The planner chapter of
the specification (`doc/planner.rst`) fixes every rule, file and message;
`flow/rules.tcl` is the rules file of the full-size chip.

## Tests

`make -j"$(nproc)" -O test` is the test command, and CI runs it through
`.ci/run`, with `make faults`, the planted-fault run, beside it at a lower
priority. `make test` starts the two reduced chips first and runs the other
tests beside them. It lints the RTL with the event port off and on, checks
the constraints against the specification, runs the master testbenches and
the chip testbench on the reduced forms of arrangements A and B, the same
three with the event port of the release-two drop (`make tb-events`), the
top generator's, the seam check's, the netlist fingerprint's, the flat
chip's, the buffer placement hook's, the DRC trace's and the owner's
script's checks, the planner's unit and refusal tests (667), and the
planner end to end on the reduced chip: plan, replay, both legality checks,
equivalence proofs and the owner's script, then a netlist drop of the
reduced chip planned against that plan, with its replay, both checks and
proofs.

The full-size flows run outside CI, for arrangement A by default:

```
make start       # each master hardened alone with the stock pin placer
make baseline    # owner's script on the start pins, masters hardened again, top, flat timing
make noedit      # each master hardened again from its start netlist and pins, no edits
make planned     # the planner on the start floorplans, the same hardening, top and timing
make judge       # the records' figures: paths, pin check, abutment DRC, signoff of masters and top
make resynth     # both masters synthesized again from the current sources, against the frozen netlists
make drop        # the release-two drop (event port) planned against make planned's plan
make drop-chips  # the drop's own baseline and no-edit masters, and the dropped chip hardened
make judge-drop  # the three judged, the dropped chip against the drop's baseline
make release     # all in order (drop-chips and judge-drop for B only)
```

`ARRANGEMENT=B` selects arrangement B, whose flow settings, constraints and
planner rules are its own (`flow/B/`, `constraints/B/`, `flow/rules_B.tcl`,
`signoff/*_B.toml`); A's are unchanged by them. The drop's baseline is the
owner's flow repeated on the dropped netlists: the stock flow of the masters
with the event port to their placement, then the owner's script
(`flow/baseline.sh B drop`); its no-edit masters come from `flow/noedit.sh
B drop`.

The planner at the current commit also keeps pins off the tracks that
supply via pads block, and A's rules keep east and west pins 10 um clear
of the south end, so `make planned` now plans arrangement A differently
from release 1.0; that plan was hardened and judged as the seventh planned
run. `make judge` runs `flow/judge.sh`, which writes each judging step's
log and verdict under `build/judge/VARIANT` (`build/judge/B/VARIANT` for
B). Flat timing loads the chip flattened by `flow/flat_chip.py`, so that
each net that crosses a partition carries the parasitics of all its
pieces.

`flow/planned.sh A VARIANT` hardens a plan beside an earlier one, and
`flow/prove.sh` repeats the plan's equivalence proofs. Each stage is redone
only when the content of its inputs changes, so a run resumes in a later
session. `build/` is best a link to a cache folder. The judging scripts are
`flow/summary.sh` (master and crossing figures), `flow/crossing_paths.tcl`
(stretches of the worst crossing paths), `flow/final_pins.sh` (the
independent pin check on the hardened masters' databases in chip
coordinates), `flow/abutment_drc.sh` (the DRC deck on every window that an
abutment line crosses) and `flow/judge_electrical.sh` (slews of baseline
and planned masters at both limits). Signoff configurations are in
`signoff/`: `core.toml` and `l2slice.toml` for a master of any variant,
`core_plan.toml` for a core with a plan's channels (run with the plan's
judge fragment in `PLAN_BUDGET_SDC`), and `chip.toml` for the top, each
with a `_B` twin for arrangement B.

## Status

Figures come from the run records in `runs/`, each of which names its commit
and run. The judged chips of both arrangements are those of the gated-core
run (`runs/2026-12-23-gated-core.md`): `make release`'s stages for A and B
from clean clones with empty build folders, after the core's `loaded` flag
was gated by the configuration stage's own flag, the start stages at
16c1ed9 and the others at 3fff6bb, judged at 3fff6bb and d75067b. The
gate changed the core's netlist, so release 1.0 of A and release two of B,
and every earlier run, were made with the core before it; their figures
stay in their records, and the acceptance tables below no longer use them.
A's hardening inputs at the current commit are those of the run. B's
differ from 3fff6bb in one comment of `constraints/B/clocks.tcl`, which
no longer claims that B's start rule holds, so B's hardening stamps differ
and `make release ARRANGEMENT=B` at the current commit builds B again.
B's planned chip was then planned and hardened twice more against the
same baseline: with clock-tree hold floors at 6eaf1f7
(`runs/2026-12-23-hold-floors-B.md`), and with no floor and a setup
margin of 0.36 ns at dfa2736 (`runs/2026-12-24-setup-margin-B.md`).
B's acceptance table below is the second's, and the drop of B was
planned against it with the same rules, hardened and judged; the commits
after dfa2736 change documents and records only.

| item | state | figure and source |
|---|---|---|
| `.ci/run` from a clean clone with an empty HOME (`make -j"$(nproc)" -O test`, with `make faults` beside it) | pass, inside its aim | 425 s from a clone of c65d7c2 in a bare shell (PATH only) on an otherwise idle machine; 473 s at c9651b0; 376 s at 755dc03; 422 s at 2066cdb; 768 s at 290874a at nice 5 beside B's planned hardening; 496 s at 81b43e1 beside about eight flows; 372 s at 32866a6 on an idle machine |
| planted faults | pass | ten rows: eight caught, two shown equivalent; the planner's F008 to F010 caught at e3c7413 (`doc/faults.rst`) |
| planner unit and refusal tests | pass | 667 of 667 at 290874a, among them tie outputs, via keep-outs, the channel floor and clock arrivals each tested from the specification by a session that did not write the code |
| reduced chip end to end, with a drop | pass | plan, replay, two checks, proofs, then a drop with its replay, checks and proofs (8 min) |
| full planning pass under fifteen minutes, arrangement A | met | 252 s and 331 s with interface budgets on a shared machine (`runs/2026-12-21-plan-A-4.md`) |
| interface budgets | built | 56 ports a side tightened for setup, no minimum delay raised (`runs/2026-12-21-plan-A-4.md`) |
| netlist drops | built, run at full size | `drop`, `replay -previous`; reduced chip in CI; the release-two drop of A planned against the release plan in 312 s: 1957 connections and all 162 channels kept, 0 pins moved, 6 added, both masters marked, checks, replay and proofs pass (`runs/2026-12-22-drop-A.md`, ac5b8c9) |
| event port of the release-two drop | built, tested | RTL behind the masters' defines and parameters; with them off A's netlists equal the frozen ones (`make resynth` at d159974 and ac5b8c9); slice, core and chip testbenches with the port on, each check seen to fail on a planted fault |
| user guide | written, tried | a new user planned, checked and dropped the reduced chip from it (`runs/2026-12-21-guide-try.md`) |
| start run | done | core setup WNS -127 ps at 1100 ps, 65% utilization; slice 41% (`runs/2026-12-21-start-A.md`) |
| baseline in the 5% to 10% band | met, frozen at 04d969e (tag `chip-frozen-A`) | crossing setup WNS -82.6 ps (7.5%), TNS -4804.6 ps with every piece of each crossing net timed (`runs/2026-12-22-flat-timing.md`, 48485cb); -67.6 ps and -3525.7 ps as first timed (`runs/2026-12-21-baseline-A.md`) |
| no-edit rerun of both masters | done | core WS -126.7 ps, slice +2.4 ps; identical to the start run's hardening (`runs/2026-12-21-planned-A-2.md`) |
| signoff of the baseline masters and top | run | `runs/2026-12-21-signoff.md` |
| first planned run | failed | core stopped in global routing, 179 pins on M6/M7 (`runs/2026-12-21-planned-A.md`) |
| second and third planned runs, pins only | done, TNS bar missed | -3538.2 ps at 65099b6 and -6918.0 ps at f97cdd5 (`runs/2026-12-21-planned-A-2.md`, `-3.md`) |
| fourth and fifth planned runs, interface budgets | done, TNS bar met | 0.0 ps at 4e80fed and 7e117c7 (`runs/2026-12-21-planned-A-4.md`, `-5.md`) |
| release 1.0 from a clean checkout | done | a588cc2; every stage equal to its frozen figures; judged by `flow/judge.sh` with `make judge`'s steps (`runs/2026-12-22-release-1.0.md`) |
| A rebuilt on a new machine | done | start, baseline and release 1.0's planned run built again from committed files; every figure the same (`runs/2026-12-22-planned-A-6.md`) |
| sixth planned run, supply via pads kept clear | judged | crossing TNS -32.4 ps (WNS -8.1 ps, 4 endpoints), hold +30.3 ps, flat-timed again at 48485cb (-42.7, -10.7 and +19.0 ps as first timed); core -122.3 ps against its SDC; abutment windows M4.S.5 822 against 504 in the baseline and 1138 in release 1.0 (`runs/2026-12-22-planned-A-6.md`) |
| flat timing with joined crossing nets | done | sta had timed each crossing net with one piece of its parasitics; `flow/flat_chip.py` flattens the chip, and every judged figure was timed again (`runs/2026-12-22-flat-timing.md`, 48485cb) |
| seventh planned run, E and W pins clear of the S end (third DRC attempt) | judged | crossing TNS 0.0 ps (WNS +0.8 ps), hold +31.5 ps; windows below the baseline in LIG.S.4-5, V1.S.4 and M4.S.4 and in all (41903 against 42259), above it in M4.S.5 (670 against 504), M1.S.2 (144 against 65) and M1.S.6 (112 against 9); core -105.2 ps, TNS -2533 ps against its SDC (`runs/2026-12-23-planned-A-7.md`, 72668b3) |
| arrangement B: generator, specification, chip testbench | done | one row of eight tiles, R180 copies, widths per master, joined outer chain ports, one configuration chain per half; reduced B in the chip testbench with idle-link checks (ea7d950) |
| arrangement B: planner | built | tie outputs (d0d271c), self-facing mirrored seams (5127f99), channel choice with backtracking (7e60981); B's full planning pass on its frozen start in 123 s |
| arrangement B: seam check and owner's script | built | `tools/seam_check.tcl` fails B on A's floorplans and passes B's; the owner's script plans an eight-tile B row with ties and two-hop channels |
| arrangement B: start | done, with the core before its gate | core period 1550 ps, set by the baseline's band and at least 180 ps above the core's limit (the first start met 1370 ps by 0.57 ps); setup WS +23.93 ps, which the repair's 20 ps aim gives at any period it reaches, slice +68.52 ps; core 63%, slice 68% utilization, 151,720 cells as placed (`runs/2026-12-22-start-B.md`, 863cba5) |
| arrangement B: baseline and no-edit runs, freeze | met, frozen at 095ae00 (tag `chip-frozen-B`) | baseline crossing setup WNS -152.2 ps (9.8%), TNS -4889.9 ps over 76 endpoints, hold +58.5 ps; 190 slew violators on crossing paths at the slow corner (re-timed at 980aa6b, -4521.0 ps over 68 as first timed); no-edit masters equal the start (`runs/2026-12-22-start-B.md`, 863cba5). The 1400 ps start met its rule but its baseline, timed flat with joined crossing nets, missed by 251.9 ps (18%) |
| arrangement B: first planned run | judged, two bars missed | crossing TNS -460.8 ps against -4889.9 ps, feedthrough cells 3.02% of the core, M1.S.4-5 6 against 0 (`runs/2026-12-23-planned-B.md`, 095ae00, judged at 8e22225) |
| release two: `make release ARRANGEMENT=B` from a clean checkout | done, every bar met on the planned chip | start and baseline reproduced B's freeze; the planned chip (600db35, third attempt at the feedthrough area) meets every bar, see the acceptance table below; `make resynth` equal (`runs/2026-12-23-release-two-B.md`) |
| release two: the drop on B, planned, its own baseline, hardened and judged | done, one bar missed | drop planned in 92 s (1642 pins and all 276 channels kept, 9 pins moved, 27 added); against the drop's own baseline (crossing TNS -11923.5 ps, WNS -194.6 ps) the dropped chip has -3662.5 ps (69.3% below), 0 pin violations, 0.84% feedthrough cells, but three stock DRC rules above the baseline's count (GATE.S.1 22 against 0) (`runs/2026-12-23-release-two-B.md`) |
| core configuration gate | done, tested | the core's `loaded` is its core-clock register of the configuration stage's flag gated by the flag itself (16c1ed9); the core testbench's reset sweeps (an uncore reset 0 to 51 core cycles after a load while `csrr mhartid` runs, and one across the start cycle after a core reset) fail on the core before the gate, with a zero `mhartid` read and a boot fetch of line 0, and pass with it; the signoff benches run them at gate level |
| gated-core run of A: start, baseline, no-edit, planned, judged | done, two bars missed | start core -179.6 ps (frozen -126.7 ps); baseline crossing TNS -4686.3 ps (WNS -81.1 ps, in its band); planned -72.8 ps, 98.4% below; five stock DRC rules above the baseline on the windows; see the acceptance table (`runs/2026-12-23-gated-core.md`) |
| gated-core run of B: start, baseline, no-edit, planned, drop, judged | done, four bars missed | start core -0.12 ps, missing the start rule; baseline crossing TNS -4575.1 ps (WNS -138.8 ps, in its band); planned -4996.2 ps, above the baseline, with three stock DRC rules above the baseline on the windows; the dropped chip -5146.0 ps against its baseline's -22657.7 ps, with two stock DRC rules above; see the acceptance table (`runs/2026-12-23-gated-core.md`) |
| B planned again with clock-tree hold floors (second attempt at the TNS bar with the gated core) | done, TNS bar met, three bars missed | crossing TNS -2772.3 ps over 68 endpoints against the baseline's -4575.1 ps (39.4% below), WNS -93.2 ps, hold +40.2 ps; missed: one stock DRC rule above the baseline (M1.S.2 216 against 198), the core's hold against its SDC alone (-8.6 ps against +9.9 ps), and signoff's sdc group on the core's 69 raised minimum delays (`runs/2026-12-23-hold-floors-B.md`, 6eaf1f7) |
| B planned with a setup margin for the core's hold padding (third attempt with the gated core) | done, one bar missed | crossing TNS 0.0 ps (WNS +14.7 ps, no failing endpoint) against the baseline's -4575.1 ps, hold +49.7 ps; core against its SDC alone setup +6.0 ps and hold +12.4 ps against -6.35 ps and +9.9 ps; missed: the windows' DRC (4 M4.S.2 markers outside the stock rules, M1.S.2, M1.S.6 and M4.S.3 above the baseline) (`runs/2026-12-24-setup-margin-B.md`, dfa2736) |
| the drop on B planned again with the 0.36 ns margin, hardened and judged | done, every bar met | against the drop's own baseline (-22657.7 ps) the dropped chip has -47.2 ps (99.8% below), 0 pin violations, no window marker outside the stock rules and no stock rule above the baseline, 0.81% feedthrough cells (`runs/2026-12-24-setup-margin-B.md`, dfa2736) |
| B's core clock near its limit | missed | the core runs at 1550 ps, at least 180 ps (13%) above its limit, which lies at or below about 1370 ps, because the baseline's band was kept where both could not hold (`constraints/B/clocks.tcl`) |

## Acceptance on arrangement A

The gated-core run of A (`runs/2026-12-23-gated-core.md`): the planned
chip against the baseline and no-edit masters of the same run, all made
from the start stage at 16c1ed9, the planned stage with the current rules
(E and W pins 10 um clear of the S end, as in the seventh planned run).

| bar | gated-core run, planned (3fff6bb) | state |
|---|---|---|
| no pin overlap, off-track pin, spacing violation, misaligned abutment pin or top-level open | the pin check on the final databases in chip coordinates finds 0 violations (4312 pins, 10 seams, 1707 facing pairs), baseline 0 too; signoff finds 0 opens of 2,605 top nets and 0 shorts, and the top's placement and grid groups pass; on the 104 abutment windows no marker lies outside the stock rules, but five stock rules have more markers than the baseline's top: M4.S.5 726 against 314, M1.S.2 143 against 97, M1.S.6 73 against 16, GATE.S.1 11 against 0, GATE.ACTIVE.S.4 8 against 4 (41565 markers in all against 42444) | missed on the stock DRC counts, met otherwise |
| crossing setup TNS at least 25% below the baseline's -4686.3 ps (116 endpoints) | -72.8 ps (WNS -11.3 ps, 8 endpoints), 98.4% below | met |
| no hold, slew or capacitance violation on crossing paths | hold WNS +34.7 ps, 0 slew, 0 capacitance at both corners | met |
| each re-hardened master no worse against its own constraints than its baseline hardening | core -138.4 ps, TNS -3522 ps over 45 endpoints against -156.7 ps, -4429 ps over 54; slice passes its SDC (+10.5 ps against +28.9 ps, no failing endpoint); no pin of either planned master over 320 ps (baseline none either) | met |
| other violations no worse than a rerun with no edits | the core fails slack, sdc and the run record, as the no-edit core does; the slice fails sdc only, the no-edit slice sdc and the run record; the core's drop is VDD 1.66% and VSS 1.67% against 1.85% and 1.67% without edits | met |
| feedthrough buffers at most 3% of area | 324 channel cells, 23.6 um2, 0.80% of the core | met |
| each edited master proved equal to the original plus its feedthroughs | plan proofs at full size; signoff equiv of both final masters | met |
| full planning pass under fifteen minutes | 218 s on a machine shared with about ten flows | met |

## Acceptance on arrangement B

B's planned chip with a setup margin for the core's hold padding
(`runs/2026-12-24-setup-margin-B.md`, dfa2736): planned and hardened again
and judged against the baseline and no-edit masters of the gated-core run
(`runs/2026-12-23-gated-core.md`), all from the start stage at 16c1ed9.
The earlier planned runs with the gated core, at 3fff6bb (-4996.2 ps) and
with clock-tree hold floors at 6eaf1f7 (-2772.3 ps, the core missing hold
against its SDC alone), stay in their records.

| bar | planned with a 0.36 ns setup margin and no hold floor (dfa2736) | state |
|---|---|---|
| no pin overlap, off-track pin, spacing violation, misaligned abutment pin or top-level open | the pin check on the final databases in chip coordinates finds 0 violations (6382 pins, 7 seams, 2550 facing pairs, 414 tie outputs); signoff finds 0 opens of 3,142 top nets and 0 shorts; on the 64 abutment windows 4 markers lie outside the stock rules (M4.S.2; the baseline has 48), and three stock rules have more markers than the baseline's top: M1.S.2 232 against 198, M1.S.6 56 against 50, M4.S.3 30 against 12 (45334 stock markers in all against 46888) | missed on the window DRC, met otherwise |
| crossing setup TNS at least 25% below the baseline's -4575.1 ps (52 endpoints) | 0.0 ps (WNS +14.7 ps, no failing endpoint of 3394), 100% below | met |
| no hold, slew or capacitance violation on crossing paths | hold WNS +49.7 ps, 0 slew, 0 capacitance at both corners (baseline 148 and 104 slew violators) | met |
| each re-hardened master no worse against its own constraints than its baseline hardening | core against its SDC alone: setup +6.0 ps, hold +12.4 ps, against -6.35 ps (7 endpoints) and +9.9 ps; with the plan's judge fragment: setup +3.0 ps, hold +12.4 ps; slice, alone and with the fragment: setup +37.7 ps and hold +13.3 ps against +71.9 ps and +14.8 ps, no failing endpoint in either; no pin of either planned master over 320 ps or 280 ps (the baseline slice has 42 over 320 ps at the fast corner) | met: the core better on both; the slice with no failing endpoint, at lower worst slacks |
| other violations no worse than a rerun with no edits | the core fails no group: first only the run record, whose `runs/signoff.csv` rows were an older run's, and with those rows renewed from this run (`--record`) it signs off (the no-edit core fails slack and the run record); the slice fails gatesim, rtl, power and ir at NSLICE 4, as the no-edit slice does, and the run record before its rows were renewed | met |
| feedthrough buffers at most 3% of area | 276 channel buffers and 69 tie cells, 23.5 um2, 0.84% of the core | met |
| each edited master proved equal to the original plus its feedthroughs | plan proofs of core, slice and chip; signoff equiv of both final masters | met |
| core drop at its 2% share | VDD 0.70%, VSS 0.71% | met |
| full planning pass under fifteen minutes | 114 s | met |

The release-two drop on B, planned at dfa2736 against the plan of the
setup-margin run with the same rules (125 s; 1642 pins, all 276 channels
and 69 ties kept, 9 pins moved, 27 pins, 6 channels and 3 ties added, no
minimum delay raised, 62 core and 124 slice ports tightened for setup;
checks, replay and proofs pass), hardened and judged against its own
baseline (the stock flow on the dropped masters, then the owner's script)
and no-edit masters of the gated-core run
(`runs/2026-12-24-setup-margin-B.md`):

| bar | drop's baseline | dropped chip | state |
|---|---|---|---|
| pin check in chip coordinates | 0 violations | 0 violations (6508 pins, 7 seams, 2604 facing pairs, 432 tie outputs); final pins equal the plan's; 0 of 3196 top nets open, 0 shorts | met |
| markers outside the stock rules on the 64 windows | 24 (M4.S.2) | 0 | met |
| stock rules above the baseline's count | | none (45914 markers against 49540) | met |
| crossing setup TNS at least 25% below | -22657.7 ps (192), WNS -277.4 ps | -47.2 ps (6), WNS -11.5 ps, 99.8% below | met |
| crossing hold, slew, capacitance | hold +45.9 ps; 236 and 48 slew violators | hold +40.2 ps, 0 slew, 0 capacitance | met |
| each master against its own constraints, alone and with the fragment | core setup +14.9 ps, hold +6.8 ps; slice +11.5 ps, +15.1 ps | core +4.0 ps, +14.6 ps; slice +17.6 ps, +13.0 ps; no failing endpoint; no pin over 280 ps | met: no failing endpoint, at a lower worst setup slack in the core and hold slack in the slice |
| other violations against the drop's no-edit rerun | no-edit core fails rtl, sdc, record; slice gatesim, rtl, power, ir, record | the same groups | met |
| feedthrough buffers and tie cells | | 282 channel cells and 72 ties, 24.0 um2, 0.81% of the core | met |
| equivalence | | drop proofs of core, slice and chip; signoff equiv of both final masters | met |
| core drop at its 2% share | | VDD 0.70%, VSS 0.71% | met |

## Releases

Release 1.0 (a588cc2, arrangement A) and release two (arrangement B, its
planned stage at 600db35) were each run from a clean checkout with an
empty build folder, with the core before its configuration gate. Release
1.0 reproduced A's frozen start and baseline and the fifth planned run file
for file and met every bar but the stock DRC counts on the windows and the
core's own constraints (`runs/2026-12-22-release-1.0.md`). Release two met
every bar on B's planned chip, with crossing TNS -2795.7 ps against the
baseline's -4889.9 ps, and its drop missed three stock DRC counts
(`runs/2026-12-23-release-two-B.md`). Neither release's hardenings can be
remade from the current sources, since the gate changed the core's
netlist; the gated-core run takes their place in the acceptance tables.

## Known issues

- B's setup margin of 0.36 ns is derived for one cause, the core's hold
  padding behind its response inputs (about 0.24 ns at the slow corner),
  and it tightens both sides of every short crossing: 44 core inputs by up
  to 114 ps and 66 slice outputs by up to 150 ps. The run did not separate
  what the core's and the slice's tightening each gave, and the planned
  slice closes its SDC at a lower worst slack than the baseline slice
  (+37.7 ps against +71.9 ps, no failing endpoint in either). The core's
  hold repair after the clock tree reported "unable to repair all hold
  checks within margin"; the repair after global routing closed it (core
  hold +12.4 ps against its SDC alone). On worst slacks alone the planned
  slice is below its baseline here and in A's table (+10.5 against
  +28.9 ps); the acceptance chapter judges a master's WNS and TNS by its
  failing endpoints.
- No full-size rules use `clock_arrival` now: B's rules raise no floor,
  for the reason that the status row of the floors run gives.
- `clock_arrival` accepts a clock that no SDC defines, a repeated option
  (the last one counts) and numbers in Tcl's other forms (`0x10` reads as
  16 ns), as the other rules commands do; none is refused.
- A's rules give no `clock_arrival`, so A's hold floors still raise
  nothing; A meets its TNS bar without them, and its plan is unchanged.
- Stock DRC rules on the abutment windows: the planned chips have rules
  above their baselines in both arrangements. A, gated-core run: M4.S.5
  726 against 314, M1.S.2 143 against 97, M1.S.6 73 against 16, GATE.S.1
  11 against 0 and GATE.ACTIVE.S.4 8 against 4, while the windows' total is
  lower (41565 against 42444). B planned with the 0.36 ns margin: M1.S.2
  232 against 198, M1.S.6 56 against 50, M4.S.3 30 against 12, and 4
  M4.S.2 markers outside the stock rules (the baseline has 48 across
  seams), 45334 stock markers against 46888
  (`runs/2026-12-24-setup-margin-B.md`). `make trace` finds the M4.S.2
  markers formed across the self-facing line between `s0` and `s1`, two
  markers each in two windows, where the slice's routing of two pin nets
  jogs one track below its pins to within about 15 nm of the E edge and
  meets its own mirror image; the floors run, with the same pins, had
  none. Every M1.S.2 and M1.S.6 window marker lies inside one master's own
  layout, and 12 of the 30 M4.S.3 are formed across a line, as the
  baseline's 12. Over the whole die: 307218 stock markers against 306254,
  GATE.S.1 154 against 0, M1.S.2, M4.S.5 and V5.M6.AUX.2 above the
  baseline (not traced). No marker
  lies outside the stock rules in A's planned chip. On A, three attempts
  before the gate missed the bar too (release 1.0, the sixth and the
  seventh planned runs, `runs/2026-12-23-planned-A-7.md`); `make trace`
  then found every marker inside one master's own layout. LIG.S.4-5,
  V1.S.4, M1.S.2, M1.S.6 and the GATE rules are drawn into certain library
  cells, so their window counts follow how many of those cells lie in the
  strip that the windows cover (each master's bottom 9.72 um); M4.S.5
  follows the slices' ring outputs, whose port buffers sit about 27 um
  from their corner pins and run long M4 wires along the S edge. The
  gated-core run's markers of A and of B's first planned run were not
  traced, and A's whole die was not run.
- The core misses its own 1100 ps period in every hardening of A on the
  multiplier paths (`pipeline.ex` to `pipeline.mem_product_high`): gated
  start -179.6 ps, baseline -156.7 ps, planned -138.4 ps. The gated core
  came out 53 ps worse than the frozen one (-126.7 ps) from one gate's
  change to synthesis, so two hardenings of almost the same logic differ by
  more than the own-constraint bar measures. That bar is met in the
  gated-core run (TNS -3522 against -4429 ps) and was missed by three
  planned runs before the gate.
- B's core clock is not near its limit. B runs the core at 1550 ps, the
  period at which its baseline lands in its band (5% to 10% below zero);
  the core met 1370 ps by 0.57 ps in B's first start, so its limit lies at
  or below about 1370 ps, and the period at least 180 ps (13%) above it.
  Both rules of B's freeze cannot hold, and the band was kept, with the
  arithmetic in `constraints/B/clocks.tcl`. The start's setup slack says
  nothing of the limit, because the core's repair aims 20 ps above zero at
  any period it can reach. The gated-core start misses its period by 0.12
  ps on a response input behind twelve hold buffers, so it misses the
  start rule of 1% to 3% too, while its register-to-register paths leave
  29 ps. With the period eased, each master's own-constraint bar on B
  compares masters that have time to spare, and the requirement of a core
  clock near its limit is not met on B.
- B's feedthrough area bar took three attempts. The first run's channel
  budgets sat at a 49 ps floor that no channel across the core meets, so
  the repair upsized its buffers (3.02%); the second attempt's floor counted
  the wire but the placer left one buffer at each end of the line, and the
  repair upsized further (about 3.5% at global routing). The third holds
  one buffer a channel at its even place with a floor from the library
  tables (0.86% in release two, 0.85% in the gated-core run), but its
  single-buffer channels are slower than upsized pairs. A floor that lets
  the repair upsize only the critical channels was not tried.
- B's baseline is not a clean chip: the deck finds M4.S.2 markers across
  the c0/c1 and c1/c2 seams (48 in the gated-core run), where the owner's
  script puts a channel output of one core against a site of its
  neighbour that has no pin, beside the neighbour's own M4 wiring. The
  independent pin check passes it. The baseline is kept as it stands,
  since changing the owner's script would change its figures.
- The drop on B had stopped in the slice's elaboration with no diagnostic:
  ORFS's sub-make passed on only command-line variables and dropped the
  event define, which B's slice settings append to. `flow/harden.sh` now
  makes that step in its own make call (fec8d36); why a second call had
  passed in the earlier session was not found.
- Hardening stamps hash the RTL even for a variant whose netlist comes from
  a plan, so any RTL change rebuilds every planned master from scratch.
- Supply via pads now block the tracks within `strap_reach` on both edges,
  so the east pads 4.75 um in take about a third of the east M4 tracks
  too, although they left no marker near the line; the mean pin
  displacement of arrangement A's plan rose from 2.09 to 2.48 um.
- The core's static drop at its 2% share: in A's gated-core run the
  baseline core reads VDD 2.02% and VSS 1.67%, the no-edit core 1.85% and
  1.67% and the planned core 1.66% and 1.67%, so only the baseline misses
  it; every core of A before the gate missed it (no edits 4.19% and
  4.26%), at a clock buffer each time. B's cores read about 0.7%.
  The specification's physical chapter gives each partition 2% and the top
  3%, and signoff judges them so. The top's drop check cannot run: the
  masters' timing views have no typical corner.
- No minimum input delay was raised: the earliest response arrives 39 to
  79 ps after the edge, from the slice's response register, below the
  0.13 ns that a floor needs. So the core's hold repair still buffers 61 of
  its 64 `home_resp_data` inputs, three buffers on the worst, and the setup
  budgets had to win the time back elsewhere.
- With a setup budget tightened, a master's own repair shortens its share of
  the path and the chip meets timing, but the master's ORFS report shows
  the budgeted figures; the bar is judged with the judge fragment.
- A channel's budget floor (two buffers' least delay, 49 ps) lies below
  what the buffers take with their real wire: in the third run
  `feedthrough0` missed its 67 ps budget by 3.9 ps.
- Where two copies pull a shared pin equally far apart, the weighted median
  puts it at one end (56 um from the other copy's spot in the reduced chip),
  where a site between them would halve the worst.
- In a drop, prototype noise of 1 to 2 ps in a fresh budget can list an
  unchanged master as `budgets changed`. A change to one copy of a master
  only is refused, as `plan` refuses it. No natural case reaches the second
  release trigger of kept routes (a failed route); it was checked only by
  switching off the first.
- The planner refuses mismatched fast-corner Liberty with a count and an
  example cell; the guide's refusal table says what to do.
- Signoff of the top: the routing rules item cannot run (no routed signal
  net at an abutted top), macros fails on the core's channel ports that its
  RTL model lacks, and levels fails because no master passes a whole run.
- The chip is frozen with a core period of 1100 ps, about 14% below the core
  master's own limit (about 1280 ps), so the stock repair runs 40 to 55
  minutes in each of the clock tree and global route steps.
- The master SDCs lack the 5% derates, the SRAMs' 10% and a driving cell on
  the clock ports, so every master fails signoff's sdc check; the planner's
  prototype applies the derates instead. The chip is frozen with them.
- The baseline masters fail signoff's electrical check (slews to 355 ps at
  the fast corner, 14 and 19 pins over 320 ps at the slow one) and the
  baseline core has 20 channel inputs that meet logic with no buffer.
- The stock flow's placement removes channel buffers it did not place; the
  planner holds the channel nets, which keeps all 324 buffers powered
  (fourth and fifth runs).
- The slice lands at 41% utilization in the shared footprint, below the
  specification's 60% to 70%; no offered fakeram7 view raises it without
  outgrowing the footprint.
- The cell counts differ from the estimates: the core synthesizes to about
  17,700 cells and the slice to about 4,200 (6,576 after hardening), against
  about 16,000 and 12,000. Nothing was padded or cut.
- Synthesis of the core in ORFS takes about 14 minutes, so CI synthesizes
  the reduced chip with a plain yosys script and one threshold voltage.
- The core's mutant score is 28 of 30; survivors 18 and 20 remain.
- The slice decides `home_req_ready` a cycle ahead, so a home port that
  already holds ready is served before a chain request that reaches its
  buffer head in the same cycle, even on the chain's turn (the chain waits
  one more request). With more than one home port, a request for another
  slice that waits for chain credit holds every home port's ready low. Both
  are the frozen RTL's behaviour, stated in the specification and tested.
- On the dropped chip of B in the gated-core run, two stock DRC rules have
  more markers on the abutment windows than the drop's own baseline:
  GATE.ACTIVE.S.4 8 against 4 and M4.S.3 28 against 24, while the total
  and every other rule are lower and no marker lies outside the stock
  rules (the drop's baseline has 24). They were not traced. Release two's
  dropped chip, with the core before the gate, had three rules above its
  baseline (GATE.S.1 22 against 0, GATE.ACTIVE.S.4 6 against 2, M1.S.6 30
  against 24), all traced inside one master's own layout under library
  cells, none across a line or on a pin's net.
- signoff cannot elaborate the masters with the event port: it reads the
  RTL without the defines that add the ports, and the RTL stops where a
  define and its parameter differ, so the rtl group fails on every dropped
  master (the equiv group, against the synthesized netlist, passes). The
  cores' sdc group fails on the drop's three variants alike, because B's
  core SDC gives the event inputs at most 0.465 ns of input delay where
  signoff asks for 0.8525 ns; a change to B's constraints would change
  every B hardening's stamp.
- B's gated-core baseline lies at -138.8 ps in its band of -77.5 to -155
  ps. B's plan puts 1656 core and 552 slice pins in the last tier (groups
  with a channel input that some copy leaves unused), with a mean
  displacement of about 240 tracks and a worst of 36 um, and 1420 pins
  carry the reason "copies disagree".
- Over B's whole die the first planned run's top had more markers than the
  baseline in five stock rules (GATE.S.1 286 against 154, M1.S.4-5 18
  against 0, M1.S.6 378 against 272, M4.S.4 106 against 100, M4.S.5 7828
  against 7476), though fewer in all; none was traced. The whole die of
  release two's tops was not run.
- `flow/channel_area.tcl` counts only tie outputs named `tie<k>`, so the
  baseline's `tielo_through_*` ties (69 cells, 3.02 um2 in B) show as none
  in its summary. `flow/judge_electrical.sh` exits 1, a verdict, where a
  report is missing, rather than 2.
- signoff's RTL checks of B's slice elaborate the RTL's default NSLICE of
  4, while B's slice has 2; only the define for NHOME is passed. Those
  checks fail on B's slice, and so do its power and drop groups, whose
  workload is the slice testbench (chain check fails on the final
  netlist). A define for NSLICE would change every hardening's stamp.
- The seam check counts each seam alone and does not check that a master
  port gets the same mapping in every copy, so it passed a first reduced B
  that the planner refused (copies disagree).
- The chip testbench simulates the generator's top, where every home link
  is a wire; channels, tie outputs and the end cores' idle channel inputs
  rest on the plan's proofs alone. The chip proof does not see a tie cell
  that drives 1 where the tied output goes nowhere; the master proof and
  the independent check do.
- Tie outputs: `tie_cell` takes any one-output cell, a drop's move reason
  for a tie can name the wrong cause, a tie is made wherever an unused
  input would face nothing even if another output could have faced it,
  and `flow/channel_area.tcl` counts any output named `tie` and digits.
- On a side that faces its own mirror image, the first round's track phase
  is chosen over the whole side, and a side with both mirrored and plain
  groups in one tier can still lose a group to a partner site; no test
  covers the second.
- The owner's script: its rule that a pin on a self-facing side keeps its
  mirror image is not exercised by any test, and its tie check knows only
  TIELO cells driven through buffers or assigns.
- A first `make trace` runs the deck on each master alone (35 to 90
  minutes a master on a loaded machine).

- A change list's `netlist` lines fingerprint the whole file, and Yosys
  writes the checkout's path and the source line numbers into the netlist.
  So `replay` refuses a netlist synthesized again in another folder, or
  from a source edited above a block, even with the same logic, and a
  drop from such a netlist marks its master as changed. `make resynth`
  compares netlists without those attributes.
- The event port tests: the chip testbench's reference model predicts only
  `hpmcounter5` (every store is one write), so the other counters are
  checked by the event monitors. A core that counted at every edge with
  event valid high, not only at the mid edge, is caught only by the core
  testbench's stray-event run, because the increment register hides a
  second count on the next edge. A counter reads zero right after a core
  reset only in principle: the boot fetch counts first, so the tests check
  the counts after the reset instead.
