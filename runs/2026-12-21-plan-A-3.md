# Planning pass on arrangement A, third plan

`flow/planned.sh A planned2` at f97cdd5, on the same inputs as the second
plan (frozen chip of 04d969e), while other hardenings and signoff runs
shared the machine. Two changes, both from the second planned run
(`runs/2026-12-21-planned-A-2.md`):

- `prototype -points master`: a master port's point is the mean over its
  copies in master coordinates. In the second plan the copies' own
  placements disagreed, and the matching settled each bit of the home bus
  between four logic positions, spreading the bus along the whole edge.
- The budget fragment keeps the channel buffers (`set_dont_touch`) and
  comments every channel budget. In the second run the stock placement had
  removed all 324 channel buffers of the core, and signoff failed the
  core's electrical check (324 ports with no buffer) and its exceptions
  check (162 budgets with no reason).

The pass took 151 s. Both checks and all three proofs passed.

| figure | second plan | third plan |
|---|---|---|
| worst displacement | 53.9 um | 16.9 um |
| mean displacement | 8.8 um | 2.1 um |
| pins more than four tracks off | 3,811 | 2,908 |
| of them "copies disagree" | 3,811 | 1,528 |
| core `home_resp_data` pins along S | 30.0 to 52.6 um | 34.3 to 41.7 um |
| owner's `home_resp_data` pins (baseline) | 22.3 to 39.7 um | |

```
master       tier    pins   worst um    mean um   mean trk  reasons
core         4       1728     16.880      2.164      45.07     1197
l2slice      4       2264     16.880      2.269      47.27     1575
all                  4312     16.880      2.084      43.41     2908
  1528  copies disagree
   792  side full
   240  keep-out or blockage
   348  taken by a pin of higher priority
check: 0 violations
check: pass
PASS equivalence of core
PASS equivalence of l2slice
PASS equivalence of chip
```

With the copies agreeing, other reasons show: a side's slots filled by
ports of higher priority, and keep-outs. By `pins.csv`, the remaining
"copies disagree" pins are the slices' chain ports (east and west flits,
824 pins) and the core's channel ports, whose partners differ from copy to
copy along the chain.
