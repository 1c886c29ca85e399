# Planning pass on arrangement A, second plan

`flow/planned.sh A` at 65099b6, on the start run's netlists and floorplans
(frozen chip of 04d969e), while four master hardenings shared the machine.
Two changes since the first plan, both from the first planned run:

- The pin layers are filled in order of cost, and the full-size rules give
  M6 and M7 a cost of 20 um. The first plan had put 179 of the core's 473
  pins on M6 and M7, and that core stopped in global routing after repair.
  A first try with the cost in the matching alone left 79 core pins on M6
  and M7, but that cost reached the matching in the wrong unit (20 database
  units, 0.02 um, fixed in dbae7f4), so it does not show whether a cost
  alone would serve. The order makes the choice independent of the window
  size. With it, every pin is on M4 or M5.
- Each master's budget fragment now holds `set_max_transition 280`
  (`transition_budget 0.28`), since the baseline's extracted slews came out
  up to 11% over the library's 320 ps on the slice copies, all on crossing
  paths (flat timing of the frozen baseline, rerun at 6210f98).

The pass took 183 s. Both checks passed (`pinplan check`: 0 violations;
the owner's checker: pass), and the proofs ran for the first time at full
size (`flow/prove.sh`, about 5 min): each edited master equals its start
netlist with its channels as wires, and the flattened edited chip equals
the flattened original.

| side | core, first plan | core, second plan | slice, second plan |
|---|---|---|---|
| N | 4 M5, 1 M7 | 5 M5 | 137 M5 |
| S | 188 M5, 115 M7 | 303 M5 | 303 M5 |
| E | 51 M4, 33 M6 | 84 M4 | 81 M4 |
| W | 51 M4, 30 M6 | 81 M4 | 84 M4 |

```
master       tier    pins   worst um    mean um   mean trk  reasons
core         1         16      2.261      0.744      15.51        9
core         4       1728     53.881      7.691     160.23     1527
l2slice      4       2264     53.881      9.188     191.42     2045
all                  4312     53.881      8.817     183.68     3811
  3811  copies disagree
core              162        324       23.620      0.67%
PASS equivalence of core
PASS equivalence of l2slice
PASS equivalence of chip
```

Keeping every pin on M4 and M5 moved the mean displacement from 8.67 to
8.82 um. The reasons are still nearly all "copies disagree", as in the
first plan. The planner's chain still runs part of its channels through the
core's W side, which faces a slice's E side; the owner's script keeps them
on S and E.
