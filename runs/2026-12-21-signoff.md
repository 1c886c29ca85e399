# Signoff of the baseline masters and top, arrangement A

signoff 1.6d on the frozen baseline (`build/flow/baseline/`, chip of
04d969e), configurations of 65099b6 and later as noted. The planned runs'
signoff is in their own records. Whole runs of both
masters (`signoff run signoff/MASTER.toml -D variant=baseline -j 2`), then
`--only` runs for the items changed since, and the layout groups of the top
(`signoff run signoff/chip.toml --only placement,macros,grid,routing,levels`).

## Masters

| group | core | l2slice | note |
|---|---|---|---|
| placement, grid, size, structure | pass | pass | |
| routing | pass | pass | no router violation |
| lvs | pass | pass | |
| drc | pass | pass | on 36 of 64 windows each, as signoff draws them; markers of 16 (core) and 11 (slice) rules that stock blocks break too are not judged |
| macros, corners, parasitics, clocks, exceptions | pass | pass | |
| equiv | pass | pass | final netlist against the flow's synthesized (plan) netlist |
| crossings | pass | pass | core: after naming core_clk and uncore_clk related (first run: 1,217 unlisted crossings) |
| rtl | pass | pass | core: with the channel ports under `[[inserted]]` (`signoff/core_plan.toml`) |
| constrained | pass | pass | core: with the plan's budget fragment read (first run: 162 channel inputs and outputs unconstrained) |
| slack | fail | pass | core setup -118.1 ps at SS, 41 of 2,032 endpoints, all on the two-cycle multiplier |
| electrical | fail | fail | slews over 320 ps: core 14 pins (SS) and 18 (FF), slice 19 and 27; core: 20 channel inputs meet logic with no buffer |
| sdc | fail | fail | no 5% derates, no 10% SRAM derate, no driving cell on the clock ports |
| antenna | n/a | n/a | the kit has no antenna rules |
| bench, coverage, mutants, gatesim, power, ir, design | error | error | design.json names no bench in signoff's form |
| record | error | error | no row in `runs/signoff.csv` |

```
FAIL  slack        17 of 18 items passed, 321 s
        fail setup/func/SS: -0.11808 ns (at least 0), pipeline.wb_rd[3]$_DFFE_PP_/Q to pipeline.mem_product_high[47]$_DFFE_PP_/D; 41 of 2032 endpoints miss, by 2.313 ns in all
FAIL  electrical   4 of 7 items passed, 147 s
        fail slew/func/SS: 19 pins over; worst _6492_/A1 0.3338 ns (at most 0.32), _6484_/C 0.3336 ns (at most 0.32)
PASS  drc          3 of 3 items passed, 944 s
```

The slack and sdc failures are the frozen chip's, known since the start run.
The slew misses are what the flat timing of the chip sees too; on the slice
copies they lie on partition-crossing paths.

## Top

| group | result | note |
|---|---|---|
| placement | pass | no standard cell at the top, so rows and taps are not judged |
| grid | pass | VDD and VSS each in one piece and fed |
| routing | error | opens 0 of 2,605 signal nets, shorts 0; the rules item cannot run |
| macros | fail | inside, on grid, no overlap, LEF, Liberty and supply pass; model/core fails |
| levels | fail | no whole passing run of either master on this GDS |
| drc | pass | on 100 of the die's 496 windows, as signoff draws them (33 min at 4 cores); markers of 17 rules that stock blocks break too are not judged |

Abutted pins join nets with no top wire, and signoff's trace counts shapes
that share an edge as joined. A copy of the top with s0 moved by one M5
track gave 605 open nets and one overlap, so the zero counts above are real.

Not judged, with reasons:

- routing's rules item builds its input from routed signal nets, and the
  top has none (tool limit). Pin spacing across the abutment lines and the
  M8 and M9 straps are left to the DRC deck on the top's GDS, which passed
  on a fifth of the windows; whether those windows cover every abutment
  line was not checked.
- macros' model/core compares the core's LEF with the core's RTL, which has
  no channel ports; the edited core exists only as the plan's netlist.
- levels needs whole passing runs of the masters, which fail slack, sdc and
  electrical as above, and the bench groups.
- The top's timing, power and drop groups need a typical corner, which the
  masters' timing views do not have, and a bench; the chip is timed flat
  by the project's own script instead.
