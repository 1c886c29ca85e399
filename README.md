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
specification is `doc/spec.rst`, and the design review table is
`doc/design_review.rst`.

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
bin/pinplan plan RULES OUTDIR        # plan a chip
bin/pinplan check RULES OUTDIR       # legality of a written plan
bin/pinplan replay RULES OUTDIR/changes.tcl NEWDIR
```

The rules file is described in the planner chapter of the specification;
`flow/rules.tcl` is the one used on the full-size chip.

## Tests

`make test` is the test command, and CI runs it through `.ci/run`, followed by
`make faults`, the planted-fault run. `make test` lints the RTL, checks the
constraints against the specification, runs the master testbenches and the
chip testbench on the reduced arrangement, the planner's unit and refusal
tests, and the planner end to end on the reduced chip (plan, replay, both
legality checks, equivalence proofs and the owner's script).

The full-size flows run outside CI, for arrangement A by default:

```
make start       # each master hardened alone with the stock pin placer
make baseline    # owner's script on the start pins, masters hardened again, top, flat timing
make noedit      # each master hardened again from its start netlist and pins, no edits
make planned     # the planner on the start floorplans, the same hardening, top and timing
make release     # all four in order
```

`flow/planned.sh A VARIANT` hardens a plan beside an earlier one, and
`flow/prove.sh` repeats the plan's equivalence proofs. Each stage is redone
only when the content of its inputs changes, so a run resumes in a later
session. `build/` is best a link to a cache folder. Signoff configurations
are in `signoff/`: `core.toml` and `l2slice.toml` for a master of any
variant, `core_plan.toml` for a core with a plan's channels (run with the
plan's budget fragment in `PLAN_BUDGET_SDC`), and `chip.toml` for the top.

## Status

The figures below come from the run records in `runs/`, each of which names
its commit and run.

| item | state | figure and source |
|---|---|---|
| `.ci/run` from a clean clone with an empty HOME (`make test`, then `make faults`) | pass | 978 s at f6eabb0, on a machine shared with signoff runs |
| planted faults | pass | five caught, one shown equivalent (`runs/2026-12-21-faults.md`) |
| planner unit and refusal tests | pass | 204 of 204 |
| reduced chip end to end | pass | plan, replay, two checks, three proofs (`runs/2026-12-21-reduced.md`) |
| full planning pass under fifteen minutes, arrangement A | met | 151 s for the third plan, 183 s for the second (`runs/2026-12-21-plan-A-3.md`, `runs/2026-12-21-plan-A-2.md`) |
| start run | done | core setup WNS -127 ps at 1100 ps, 65% utilization; slice 41% (`runs/2026-12-21-start-A.md`) |
| baseline in the 5% to 10% band | met, frozen at 04d969e (tag `chip-frozen-A`) | crossing setup WNS -67.6 ps (6.1%), TNS -3525.7 ps (`runs/2026-12-21-baseline-A.md`) |
| no-edit rerun of both masters | done | core WS -126.7 ps, slice +2.4 ps (`runs/2026-12-21-planned-A-2.md`) |
| signoff of the baseline masters and top | run | `runs/2026-12-21-signoff.md` |
| first planned run | failed | core stopped in global routing, 179 pins on M6/M7 (`runs/2026-12-21-planned-A.md`) |
| second planned run, whole chip | done | crossing TNS -3538.2 ps (`runs/2026-12-21-planned-A-2.md`, 65099b6) |
| third planned run, copies' points averaged | done | crossing TNS -6918.0 ps (`runs/2026-12-21-planned-A-3.md`, f97cdd5) |

`make planned` at the current commit runs the third plan's settings, with
the channel nets held instead of the channel buffers, which has not been
hardened yet.
Acceptance on arrangement A against the frozen baseline, from the two
planned runs that built the whole chip:

| bar | second run (65099b6) | third run (f97cdd5) |
|---|---|---|
| no pin overlap, off-track pin, spacing violation or misaligned abutment pin; no top-level open | met as far as judged: plan checks pass, 0 opens and 0 shorts of 2,605 top nets (signoff), 0 router violations | same, and the DRC deck on the top passed on 100 of 496 windows (signoff's sample) |
| crossing setup TNS at least 25% below the baseline's -3525.7 ps | missed: -3538.2 ps | missed: -6918.0 ps |
| no hold, slew or capacitance violation on crossing paths | met: hold WNS +20.2 ps, 0 slew, 0 capacitance | met: hold WNS +4.9 ps, 0 slew, 0 capacitance |
| each re-hardened master no worse against its own constraints | missed for the core (WS -140.0 against -118.1 ps), met for the slice | missed for the core (-135.5 ps) and, by 1 fs, for the slice |
| other violations no worse than a rerun with no edits | missed: the core lost all channel buffers (324 ports with no buffer) and its budgets had no reasons | missed: the kept channel buffers had open supply pins (signoff grid fails, ir cannot run); the slice met it |
| feedthrough buffers at most 3% of area | met: 0 channel cells left | met: 324 cells, 0.80% |
| each edited master proved equal to the original plus its feedthroughs | met: plan proofs at full size, signoff equiv of the final masters against the plan netlists | same |

## Known issues

- The 25% crossing TNS bar is missed in both whole planned runs (-3538.2
  and -6918.0 ps against -3525.7 ps). Every failing crossing path is a home
  response from a slice's tag SRAM into the core's load path, and the
  boundary itself costs nothing, since the pins abut. The core's own hold
  repair puts a buffer on about 62 of the 64 `home_resp_data` inputs in
  every run, because the frozen core SDC gives those inputs a minimum input
  delay of 0 while their paths start at an SRAM with 240 ps of
  clock-to-output. When the third plan packed the pins next to their logic,
  the minimum paths got shorter and the worst inputs took two buffers (77
  ps). The planner leaves that budget alone, since it is part of the frozen
  chip and the baseline would not get the same change.
- The planned cores are worse against their own constraints than the
  baseline core (setup WS -140.0 and -135.5 against -118.1 ps, all on the
  two-cycle multiplier). The core misses its own period in every hardening
  (start -127, baseline -118, no edits -127 ps). The third slice misses one
  output budget by 1 fs.
- With the plan's fragment read, signoff judges the planned masters'
  slews against the planner's 280 ps transition budget rather than the
  library's 320 ps; the second run's core had 27 pins over 280 ps and none
  over 320 ps.
- The chip is frozen with a core period of 1100 ps, about 10% below the core
  master's own limit (about 1230 ps), so the stock repair runs 40 to 55
  minutes in each of the clock tree and global route steps.
- The master SDCs lack the 5% derates, the 10% derate of the typical-only
  SRAMs and a driving cell on the clock ports, so every master fails
  signoff's sdc check. Flat timing applies the derates. The chip is frozen
  with them as they are.
- The baseline masters fail signoff's electrical check: slews up to 11%
  over the library's 320 ps after extraction (core 14 pins, slice 19 at the
  slow corner), and 20 of the owner's channel inputs meet logic with no
  buffer. The baseline core also fails slack (see above).
- Signoff of the top: the routing rules item cannot run, because the top
  holds no routed signal net (all pins abut), so pin spacing across the
  abutment lines and the M8 and M9 straps are left to the DRC deck on the
  top's GDS. It passed on signoff's sample of 100 of 496 windows for the
  baseline and the third planned top; whether the sample covers every
  abutment line was not checked. macros fails on the core, whose LEF
  has channel ports that its RTL lacks, and levels fails because no master
  passes a whole run. The top has no typical timing corner or bench for the
  timing, power and drop groups.
- The stock flow's placement removes channel buffers that it did not
  place: the baseline core kept 152 channel cells of the owner's 324
  buffers, and the second planned core none. The third run held the
  buffers with dont_touch, which left their supply pins open, since
  global_connect skips a dont_touch cell. The planner now holds the
  channel nets instead. A script on the third run's floorplan database
  showed that this keeps all 324 buffers and powers them, but no
  hardening has run with it yet.
- The slice lands at 41% utilization in the shared footprint, below the
  specification's 60% to 70%. No offered fakeram7 view raises the slice's
  SRAM area enough without outgrowing the footprint.
- The cell counts differ from the estimates: the core synthesizes to about
  17,700 cells and the slice to about 4,200 (6,456 after hardening),
  against about 16,000 and 12,000. Nothing was padded or cut.
- Synthesis of the core in ORFS takes about 14 minutes, so CI synthesizes
  the reduced chip with a plain yosys script and one threshold voltage.
- The core's mutant score is at the bar (26 of 30). Two surviving mutants
  need a `jalr` after a load or multiply and `sltu` or `bltu` on operands
  that differ in their upper bits, which the test programs lack. The
  slice's survivors are in the turn-taking between home and chain
  requests, for which the specification gives no rule.
- The specification gives no share of the drop limit to each level for
  signoff's ir check, which judged the masters against its default 5%
  (core 3.46%, slice 0.97%).
- Arrangement B and the netlist drop (release two) are not started.
