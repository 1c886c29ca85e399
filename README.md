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
make planned     # the planner on the start floorplans, the same hardening, top and timing
make release     # all three in order
```

Each stage is redone only when the content of its inputs changes, so a run
resumes in a later session. `build/` is best a link to a cache folder.

## Status

The figures below come from the run records in `runs/`, each of which names
its commit.

| item | state | figure and source |
|---|---|---|
| `.ci/run` from a clean clone with an empty HOME (`make test`, then `make faults`) | pass | 1229 s on a loaded machine, commit a00b785 |
| planted faults | pass | five caught, one shown equivalent (`runs/2026-12-21-faults.md`) |
| planner unit and refusal tests | pass | 140 of 140 |
| reduced chip end to end | pass | plan, replay, two checks, three proofs (`runs/2026-12-21-reduced.md`) |
| full planning pass under fifteen minutes, arrangement A | met | 413 s (`runs/2026-12-21-plan-A.md`) |
| start run, l2slice | done | setup +2 ps, hold +8 ps, 41% utilization (`runs/2026-12-21-start-A.md`) |
| start run, core | done | setup WNS -127 ps at 1100 ps, 65% utilization (`runs/2026-12-21-start-A.md`) |
| baseline on arrangement A, in the 5% to 10% band | met, frozen at 04d969e (tag `chip-frozen-A`) | crossing setup WNS -67.6 ps (6.1% of 1100 ps), TNS -3526 ps, no hold failure (`runs/2026-12-21-baseline-A.md`) |
| planned chip on arrangement A | failed, open | the planned core stops in global routing after the stock repair (GRT-0116); no top or timing yet (`runs/2026-12-21-planned-A.md`) |
| arrangement B and the netlist drop (release two) | not started | |

## Known issues

- No acceptance bar has been judged on the planned chip yet: in its first
  run the planned core stopped in global routing (GRT-0116) after the stock
  repair, although its first global route was clean and 7% shorter than
  the baseline core's. The cause is being found; the planner put 179 of the
  core's 473 pins on M6 and M7, where the owner kept M4 and M5.
- The chip is frozen with a core period of 1100 ps, about 10% below the core
  master's own limit (about 1230 ps): the core misses its own constraints by
  about 120 ps on its two-cycle multiplier in every hardening, and the stock
  repair then runs 40 to 55 minutes in each of the clock tree and global
  route steps. The baseline landed in the band at this period, so it stays.
- Signoff of the start slice found the master SDCs without the 5% derates,
  the 10% derate of the typical-only SRAMs and a driving cell on the clock
  ports, so the masters fail signoff's sdc check. The flow repairs without
  derates in the baseline and the planned runs alike; flat timing applies
  them. Power and drop need the chip testbench as the masters' bench, which
  is not set up.
- Signoff of the baseline masters and of the top has not been run, so the
  first bar (pin legality, opens) rests so far on the owner's checker and the
  router's zero violations.
- The slice lands at 41% utilization in the shared footprint, below the
  specification's 60% to 70%. The footprint is sized for the core, and no
  offered fakeram7 view raises the slice's SRAM area enough without
  outgrowing the footprint.
- The cell counts differ from the estimates: the core synthesizes to about
  17,700 cells and the slice to about 4,200 (6,456 with taps and repair
  buffers after hardening), against about 16,000 and 12,000. Nothing was
  padded or cut.
- Synthesis of the core in ORFS takes about 14 minutes, so CI synthesizes the
  reduced chip with a plain yosys script and one threshold voltage instead.
- The planner tags nearly every displaced pin "copies disagree", because the
  flat prototype gives mirrored copies different ideals; pin quality has not
  been tuned yet.
- Signoff of the masters and the top has not been run; the master
  configurations exist in `signoff/`.
- The "rerun with no edits" flow, the reference for other violations, is not
  built yet.
