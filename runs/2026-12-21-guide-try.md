# The user guide tried as a new user would

A session that had not read the planner's code, its specification or its
tests took the reduced chip through the planner from `doc/guide.rst` alone
(the guide at 5725e5d, the planner at 8de9e86). It was given the reduced
chip's synthesized netlists, floorplans, abstracts and SDCs, the kit, and
later a drop of new netlists, and wrote its own rules files.

| step | command | result |
|---|---|---|
| plan | `bin/pinplan plan rules.tcl plan` | exit 0, 82 s, 162 channels in the core, worst displacement 55.978 um, mean 9.243 um |
| check | `bin/pinplan check rules.tcl plan` | 0 violations |
| drop | `bin/pinplan drop rules_drop.tcl plan plan2` | exit 0, 62 s, 0 pins moved, 1077 kept, 5 added, 1 removed, all 162 channels kept, the renamed net kept its pins |
| check of the drop | `bin/pinplan check rules_drop.tcl plan2` | 0 violations |
| replays | `replay ... -previous plan` and a plain replay | all 15 files byte-identical |
| refusals provoked | typo, missing file, existing folder, drop without `-previous`, old rules for a drop, abstract without the new port | each exit 1 with one clear line, nothing written |
| damaged plan | one pin moved 10 nm, one onto another | `check` exit 3, 12 violations |

It answered the guide's questions correctly: both masters to harden again
after the first plan, both after the drop (both netlists changed), and the
worst pin's `copies disagree` explained from the two copies' wishes.

## What the guide lacked, and what changed

| finding | change in the guide (1f81744) |
|---|---|
| most rules commands named without their arguments, so `fixed_pin` and `timing_derate` were guessed wrong and interface budgets could not be written | a table of every rules command with its syntax and meaning |
| `hold_liberty` with every fast file of the kit failed with only `prototype: STA-1112` | the command's row says the fast files must hold the same cells as the slow ones, one for one, and the refusal table says so; the planner's message itself is still the timer's code alone (listed in the README) |
| a drop needs the new abstracts and top files too, or it is refused with `missing port`, which the refusal table lacked | said in the drop section, and `missing port` added to the refusal table |
| a stale SDC only gives a timer warning | said under the rules file |
| units of spacing and of the fragments, SRAM views in the example, `PINPLAN_THREADS`, `.tmp-PID` folders of killed runs, what `replay` writes, what `top.sdc` holds | each stated |
| the pin reasons other than two were not explained, and `kept from the earlier plan` hides the first reason | a table of every reason |
| the `pins.csv` example lacked the `previous` column | example updated |

One finding is about the planner, not the guide: where two copies' wishes
pull a shared pin equally far apart, the weighted median puts it at one end,
56 um from the other copy's wish, where a site between them would leave
about 28 um on each. It is listed in the README's known issues. The guide's
new table was not tried again by a new user.
