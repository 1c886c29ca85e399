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
script's checks, the planner's unit and refusal tests (634), and the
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
and run. The judged chip is release 1.0 (`runs/2026-12-22-release-1.0.md`):
`make release`'s stages from a clean checkout with an empty build folder,
the start stage at c615c15 and the others at a588cc2, which is the release's
commit. It reproduced the frozen start and baseline runs and the fifth
planned run (`runs/2026-12-21-planned-A-5.md`, 7e117c7, variant `planned4`)
file for file. Arrangement B's judged chips are release two's
(`runs/2026-12-23-release-two-B.md`): `make release ARRANGEMENT=B`'s
stages from a clean checkout with an empty build folder in one session,
the planned stage and the drop at 600db35 and the drop's chips at 65d5d1a;
the record's table gives each stage's commit.

| item | state | figure and source |
|---|---|---|
| `.ci/run` from a clean clone with an empty HOME (`make -j"$(nproc)" -O test`, with `make faults` beside it) | pass, inside its aim | 372 s from a clone of 32866a6 in a bare shell (PATH only) on an idle machine; 593 s at 65d5d1a beside three hardenings |
| planted faults | pass | ten rows: eight caught, two shown equivalent; the planner's F008 to F010 caught at e3c7413 (`doc/faults.rst`) |
| planner unit and refusal tests | pass | 634 of 634 at 65d5d1a, among them tie outputs, via keep-outs and the channel floor each tested from the specification by a session that did not write the code |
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
| arrangement B: start | done | core period 1550 ps, set by the baseline's band; met with setup WS +23.93 ps (1.54%, the rule is 1% to 3%), slice +68.52 ps; core 63%, slice 68% utilization, 151,720 cells as placed; core drop 0.71% of its 2% share (`runs/2026-12-22-start-B.md`, 863cba5) |
| arrangement B: baseline and no-edit runs, freeze | met, frozen at 095ae00 (tag `chip-frozen-B`) | baseline crossing setup WNS -152.2 ps (9.8%), TNS -4889.9 ps over 76 endpoints, hold +58.5 ps; 190 slew violators on crossing paths at the slow corner (re-timed at 980aa6b, -4521.0 ps over 68 as first timed); no-edit masters equal the start (`runs/2026-12-22-start-B.md`, 863cba5). The 1400 ps start met its rule but its baseline, timed flat with joined crossing nets, missed by 251.9 ps (18%) |
| arrangement B: first planned run | judged, two bars missed | crossing TNS -460.8 ps against -4889.9 ps, feedthrough cells 3.02% of the core, M1.S.4-5 6 against 0 (`runs/2026-12-23-planned-B.md`, 095ae00, judged at 8e22225) |
| release two: `make release ARRANGEMENT=B` from a clean checkout | done, every bar met on the planned chip | start and baseline reproduced B's freeze; the planned chip (600db35, third attempt at the feedthrough area) meets every bar, see the acceptance table below; `make resynth` equal (`runs/2026-12-23-release-two-B.md`) |
| release two: the drop on B, planned, its own baseline, hardened and judged | done, one bar missed | drop planned in 92 s (1642 pins and all 276 channels kept, 9 pins moved, 27 added); against the drop's own baseline (crossing TNS -11923.5 ps, WNS -194.6 ps) the dropped chip has -3662.5 ps (69.3% below), 0 pin violations, 0.84% feedthrough cells, but three stock DRC rules above the baseline's count (GATE.S.1 22 against 0) (`runs/2026-12-23-release-two-B.md`) |

## Acceptance on arrangement A

Against the frozen baseline. Earlier planned runs are in their records: the
second (-3538.2 ps) and third (-6918.0 ps) moved pins only and missed the
TNS bar.

| bar | release 1.0 (a588cc2) | state |
|---|---|---|
| no pin overlap, off-track pin, spacing violation, misaligned abutment pin or top-level open | plan checks pass; the independent pin check on the final databases in chip coordinates finds 0 violations (baseline 0 too); signoff finds 0 opens of 2,605 top nets and 0 shorts, and the top's placement and grid groups pass; the DRC deck on all 104 windows that the abutment lines cross has no marker outside signoff's stock rules, but six stock rules have more markers than in the baseline's top (M4.S.5 1138 against 504). Every M4.S.5 marker lies in one master's own routing, none across a line, and the whole planned chip has fewer than the baseline (4472 against 4928); 120 of the extra ones near the lines come from W-edge pins that the planner put on tracks blocked by supply via pads (`runs/2026-12-22-m4s5-trace.md`) | missed on the stock DRC counts, met otherwise |
| crossing setup TNS at least 25% below the baseline's -4804.6 ps | 0.0 ps (WNS +12.8 ps), flat-timed again at 48485cb (`runs/2026-12-22-flat-timing.md`); as first timed 0.0 ps (+14.4 ps) against -3525.7 ps, fourth run 0.0 ps (+7.2 ps) | met |
| no hold, slew or capacitance violation on crossing paths | hold WNS +25.0 ps (+16.0 ps as first timed), 0 slew, 0 capacitance at both corners | met |
| each re-hardened master no worse against its own constraints than its baseline hardening | core WS -130.3 ps, TNS -2947 ps against -118.1 and -2312.7 ps; slice passes its SDC (+22.6 ps against +34.6, no failing endpoint); slews at one limit: planned masters 0 at 320 ps, baseline 14 and 19 | missed for the core |
| other violations no worse than a rerun with no edits | core signoff fails slack, ir and sdc, the no-edit core slack, electrical, ir and sdc; at the 2% drop share the no-edit core reads VDD 4.19% and VSS 4.26%, the fifth-run core 3.35% and 3.26%; the slice passes every group but sdc and the run record (a row that only a recorded run writes), and both slices pass their drop at 2% | met: no check has more failing items than in the no-edit rerun |
| feedthrough buffers at most 3% of area | 324 channel cells, 0.80% of the core, all powered (signoff grid passes) | met |
| each edited master proved equal to the original plus its feedthroughs | plan proofs at full size, signoff equiv of the final masters | met |

## Acceptance on arrangement B

Release two's run of B (`runs/2026-12-23-release-two-B.md`): `make
release ARRANGEMENT=B`'s stages from a clean clone with an empty build
folder, the planned stage at 600db35 (the third attempt at the feedthrough
area), judged against B's frozen baseline (095ae00), which the run rebuilt
with the same figures, and the run's own no-edit masters.

| bar | release two, planned (600db35) | state |
|---|---|---|
| no pin overlap, off-track pin, spacing violation, misaligned abutment pin or top-level open | the pin check on the final databases in chip coordinates finds 0 violations (6382 pins, 7 seams, 2550 facing pairs); on all 64 windows that the abutment lines cross the deck finds no marker outside the stock rules (the baseline has 16 M4.S.2 across seams) and no stock rule above the baseline's count (M4.S.5 756 against 956, M1.S.2 220 against 274) | met |
| crossing setup TNS at least 25% below the baseline's -4889.9 ps | -2795.7 ps (WNS -104.3 ps, 68 endpoints), 42.8% below | met |
| no hold, slew or capacitance violation on crossing paths | hold WNS +49.4 ps, 0 slew, 0 capacitance at both corners | met |
| each re-hardened master no worse against its own constraints than its baseline hardening | core +16.5 ps against +26.4 ps, slice +52.1 ps against +4.9 ps, no failing endpoint in either | met |
| other violations no worse than a rerun with no edits | the core fails only the run record, as the no-edit core does; the slice the same four groups as the no-edit slice (NSLICE) | met |
| feedthrough buffers at most 3% of area | 276 channel buffers and 69 tie cells, 23.9 um2, 0.86% of the core | met |
| each edited master proved equal to the original plus its feedthroughs | plan proofs of core, slice and chip; signoff equiv of both final masters | met |
| core drop at its 2% share | VDD 0.70%, VSS 0.71% | met |
| full planning pass under fifteen minutes | 341 s on a machine shared with six hardenings | met |

B's first planned run (095ae00, `runs/2026-12-23-planned-B.md`) had met the
TNS bar by more (-460.8 ps, 90.6% below) but missed the area bar (3.02%) and
one stock DRC count (M1.S.4-5 6 against 0).

## Release 1.0

Release 1.0 is commit a588cc2. `make release`'s stages ran from clean
clones with an empty build folder: the start stage at c615c15 on
2026-12-21 (the flow inputs of the two commits are the same), and the
baseline, no-edit and planned stages at a588cc2 on 2026-12-22, beside each
other since each starts from the start stage alone. Each variant was then
judged with `make judge`'s steps. Every stage reproduced its frozen figures,
and the hardened masters and the planned top are the same files as those of
the frozen runs and the fifth planned run, so the acceptance table above is
this run's. The no-edit masters were judged again at fc4f165, after a fix
of the judging script. `make resynth` and `make drop` joined the release
target after the run; the drop was planned against this run's plan
(`runs/2026-12-22-drop-A.md`). Record: `runs/2026-12-22-release-1.0.md`.

## Release two

Release two is arrangement B, with the release-two drop. `make release
ARRANGEMENT=B`'s stages ran from a clean clone with an empty build folder
on 2026-12-23 (`runs/2026-12-23-release-two-B.md`, which gives each
stage's commit and times): the start stage reproduced B's frozen start and
the baseline its frozen figures, the planned stage (600db35) meets every
bar of the acceptance chapter on B, and the drop was planned against that
plan in 92 s, its own baseline built, and the dropped chip hardened and
judged against it, where it meets every bar but three stock DRC counts.
The commits after 65d5d1a change judging scripts, tests, records and, at
8e461e3, how the planner reads Liberty files; every hardening's stamp is as
it was, and the plan at 8e461e3 is the run's plan file for file apart from
the report's stage times, so `make planned` there plans again to the same
files and hardens nothing.

## Known issues

- The core misses the bar of being no worse against its own constraints
  than its baseline hardening in every planned run: WS -140.0, -135.5,
  -124.1 and -130.3 ps against -118.1 ps. Removing the planner's transition
  limit from the core (fifth run) took back the TNS the limit had cost
  (-2947 against -3452 ps) but not the WS. The core misses its own 1100 ps
  period in every hardening (start -126.7, baseline -118.1 ps) on the same
  multiplier paths, and hardenings that differ only by small input changes
  spread over 8 to 11 ps of WS, which is the remaining gap. Three attempts
  with figures have missed it. The seventh run's core has a better WS than
  the baseline's (-105.2 against -118.1 ps) but a worse TNS (-2533 against
  -2313 ps over 40 and 41 endpoints), so the bar is still missed on TNS.
- Stock DRC rules on the abutment windows of A: three attempts have
  missed the bar. Release 1.0 had six rules above the baseline (M4.S.5
  1138 against 504); the sixth run, with supply via pads kept clear, still
  six (M4.S.5 822); the seventh, with E and W pins 10 um clear of the S end,
  three: M4.S.5 670 against 504, M1.S.2 144 against 65 and M1.S.6 112
  against 9, while LIG.S.4-5, V1.S.4 and M4.S.4 and the windows' total
  (41903 against 42259) fell below the baseline
  (`runs/2026-12-23-planned-A-7.md`). No rule outside the stock list has a
  marker, and `make trace` finds every marker inside one master's own
  layout. LIG.S.4-5, V1.S.4, M1.S.2 and M1.S.6 are drawn into certain
  library cells, so their window counts follow how many of those cells
  lie in the strip that the windows cover (each master's bottom 9.72 um);
  M4.S.5 follows the slices' ring outputs, whose port buffers sit about
  27 um from their corner pins and run long M4 wires along the S edge.
  Over the whole die the seventh run has no more markers than the
  baseline in any rule (M4.S.5 4552 against 4928, M1.S.6 336 against 340,
  LIG.S.4-5 equal), so the window excess is markers moved toward the
  middle line.
- B's feedthrough area bar took three attempts. The first run's channel
  budgets sat at a 49 ps floor that no channel across the core meets, so
  the repair upsized its buffers (3.02%); the second attempt's floor counted
  the wire but the placer left one buffer at each end of the line, and the
  repair upsized further (about 3.5% at global routing). Release two (the
  third) holds one buffer a channel at its even place with a floor from the
  library tables and meets it at 0.86%, but its single-buffer channels are
  slower: crossing TNS is 42.8% below the baseline against the first run's
  90.6%, and the one-hop cores c1 and c4 have more TNS than in the
  baseline (-148.9 against -102.7 ps each). A floor that lets the repair
  upsize only the critical channels was not tried.
- B's baseline is not a clean chip: the deck finds 16 M4.S.2 markers across
  the c0/c1 and c1/c2 seams, where the owner's script puts a channel output
  of one core against a site of its neighbour that has no pin, beside the
  neighbour's own M4 wiring. The independent pin check passes it. The
  baseline is frozen as it stands, since changing the owner's script would
  change its figures.
- The drop on B had stopped in the slice's elaboration with no diagnostic:
  ORFS's sub-make passed on only command-line variables and dropped the
  event define, which B's slice settings append to. `flow/harden.sh` now
  makes that step in its own make call (fec8d36); why a second call had
  passed in the earlier session was not found.
- Hardening stamps hash the RTL even for a variant whose netlist comes from
  a plan, so the event-port RTL (which leaves every netlist of A the same)
  makes the next call rebuild release 1.0's planned masters from scratch.
  Such a call emptied their build folder on 2026-12-22 and was stopped; they
  are not hardened again yet, and their flat-timed figures were taken just
  before (`runs/2026-12-22-flat-timing.md`).
- Supply via pads now block the tracks within `strap_reach` on both edges,
  so the east pads 4.75 um in take about a third of the east M4 tracks
  too, although they left no marker near the line; the mean pin
  displacement of arrangement A's plan rose from 2.09 to 2.48 um.
- The core's static drop misses its 2% share in every hardening (baseline
  VDD 3.46% and VSS 2.47%, no edits 4.19% and 4.26%, fourth run VSS 2.82%,
  fifth run 3.35% and 3.26%), at a clock buffer of the uncore tree each
  time; the slice meets it (0.97%). The specification's physical chapter
  gives each partition 2% and the top 3%, and signoff now judges them so.
  The top's drop check cannot run: the masters' timing views have no
  typical corner.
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
- The chip is frozen with a core period of 1100 ps, about 10% below the core
  master's own limit (about 1230 ps), so the stock repair runs 40 to 55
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
- On the dropped chip of B, three stock DRC rules have more markers on the
  abutment windows than the drop's own baseline: GATE.S.1 22 against 0,
  GATE.ACTIVE.S.4 6 against 2 and M1.S.6 30 against 24, while the total and
  every other rule are lower and no marker lies outside the stock rules
  (the drop's baseline has 52). This is the drop's first attempt. The
  trace puts every such marker inside one master's own layout, under
  XNOR2x2, AO211x2, OAI21x1 and AOI21x1 cells, none across a line or on a
  pin's net; GATE.S.1 grew in both masters' own layouts (slice 44 against
  22, core 33 against 0), the other two moved toward the lines.
- signoff cannot elaborate the masters with the event port: it reads the
  RTL without the defines that add the ports, and the RTL stops where a
  define and its parameter differ, so the rtl group fails on every dropped
  master (the equiv group, against the synthesized netlist, passes). The
  cores' sdc group fails on the drop's three variants alike, because B's
  core SDC gives the event inputs at most 0.465 ns of input delay where
  signoff asks for 0.8525 ns; a change to B's constraints would change
  every B hardening's stamp.
- B's baseline sits near the far end of its band (-152.2 ps against -155
  ps). B's plan puts 1656 core and 552 slice pins in the last tier (groups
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
