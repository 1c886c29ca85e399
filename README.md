# sawfish-pa

sawfish-pa places the partition pins of an abutted ASAP7 chip at floorplan
time. It is a Tcl package, `pinplan`, that runs inside OpenROAD. One pin set
is planned per master and serves every copy of it, mirrored ones included.
Nets between partitions that are not neighbours get feedthrough channels, and
the affected masters are edited and marked for hardening again.

The repository also holds the test chip that the planner is judged on: a
RISC-V core master and an L2 slice master, written here as compact
parameterized RTL, with their constraints, the flows that harden the masters
and assemble the top, and the owner's script that makes the baseline.

## Layout

| folder | contents |
|---|---|
| `pinplan/`, `bin/pinplan` | the planner |
| `rtl/` | the `core` and `l2slice` masters, shared modules and SRAM simulation models |
| `arrangements/`, `tools/arrange.tcl` | tile arrangements and the top generator |
| `constraints/` | master and top SDCs, clock periods and interface shares |
| `flow/` | master hardening (ORFS), top assembly, flat timing |
| `baseline/` | the owner's script that lines up stock pins and adds feedthroughs |
| `tb/` | testbenches of each master and of the whole chip |
| `tests/` | planner tests, the reduced chip end to end, constraint checks, planted faults |
| `doc/` | specification (`spec.rst`), design review, baseline and fault notes |
| `runs/` | records of the runs that decided something |

## Use

```
bin/pinplan plan RULES OUTDIR        # plan a chip
bin/pinplan check RULES OUTDIR       # legality of a written plan
bin/pinplan replay RULES OUTDIR/changes.tcl NEWDIR
```

The rules file is described in the specification's planner chapter.

## Tests

`make test` is the test command, and CI runs it through `.ci/run`. It lints
the RTL, runs the master and chip testbenches on the reduced arrangement, the
planner's unit and refusal tests, and the planner end to end on the reduced
chip.

The full-size flows are make targets outside CI: `make start`, `make
baseline` and `make planned` for arrangement A.

## Status

See "Known issues" below; every figure names the run and commit it comes
from.

## Known issues

- Nothing at full size has been judged yet.
