# Planned chip on arrangement A, first run

`flow/chip.sh A planned build/flow/A/plan` on the plan of
`runs/2026-12-21-plan-A.md` (planner of 795d661), same flow and settings as
the baseline, frozen chip of 04d969e. The plan was made before the freeze
and was not tuned on the chip.

The run failed: the planned core stopped in global routing. The first
global route had no overflow on any layer and 7% less wire than the
baseline core's, but after the stock post-route repair (1504 s, 66 hold
buffers) the incremental global route ended with congestion and ORFS
stopped:

```
M6               95832           777            0.81%             0 /  0 /  0
M7               96390           581            0.60%             0 /  0 /  0
Total           767014        178223           23.24%             0 /  0 /  0
[INFO GRT-0018] Total wirelength: 139036 um
...
global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

| figure | baseline core | planned core |
|---|---|---|
| first global route wire length | 149,240 um | 139,036 um |
| first global route overflow | 0 | 0 |
| pins on M4 and M5 | 473 | 294 |
| pins on M6 and M7 | 0 | 179 |
| after post-route repair | routed | GRT-0116, stopped |

The planned slice finished (setup worst slack +7.4 ps, TNS 0, hold +10.1 ps,
6,493 cells), but with the core missing there is no top, no flat timing and
no acceptance figure from this run.

The congestion report named in the error was not written, so where the
congestion lies is not known. The difference that stands out is the pin
layers: the planner put 179 of the core's 473 pins on M6 and M7, where every
pin needs a via stack down through the layers the core routes on, while the
owner kept the stock M4 and M5. That is a suspicion, not a finding.

A diagnostic rerun of the step, in a copy of the build and with a copy of
the ORFS scripts that adds `-allow_congestion` to the post-repair
incremental route (not the judged flow), repeated the repair (20 min) and
got past that call with a warning, then stopped at the next incremental
route, after power recovery, with the same GRT-0116. Neither call wrote its
congestion report file, so the hot spots are still not located:

```
global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt -allow_congestion
[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

The core's pins by side and layer (from the two plans' pin DEFs) show where
the plans differ. The owner kept every channel on S and E; the planner sends
part of the chain through the core's W side, which faces a slice's empty E
side in arrangement A, and moves 115 of the 303 S pins up to M7.

| side | baseline | planned |
|---|---|---|
| S | 303 on M5 | 188 on M5, 115 on M7 |
| E | 165 on M4 | 51 on M4, 33 on M6 |
| W | none | 51 on M4, 30 on M6 |
| N | 5 on M5 | 4 on M5, 1 on M7 |

What comes next: locate the overflow from the routing grid itself (for
example by a full `global_route -allow_congestion` on the repaired
database and a per-layer scan of its usage near the edges), then change the
planner, not the flow, for instance by charging a site on an upper layer
for the routing it takes at the edge.
