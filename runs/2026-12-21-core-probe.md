# Core placement probe at 700 ps

Commit 57c01af, `flow/harden.sh -place A probe core`, core period 700 ps,
footprint 62.208 by 69.12 um.

We ran the core master alone through synthesis, floorplan and placement to
find its size and its speed before fixing the period and the footprint.

| figure | value |
|---|---|
| yosys run time | 14 min 9 s (ABC with three threshold voltages) |
| chip area after synthesis | 3480.4 um2, of which SRAMs 822.3 um2 |
| setup WNS after floorplan repair (wire-load estimate) | -476.0 ps |
| worst endpoints | multiplier product registers, instruction tag SRAM address |
| global placement | stopped, GPL-0301 utilization 100.2% |

```
[INFO GPL-0017] Fixed instances area:         1139.806 um^2
[INFO GPL-0018] Movable instances area:       3025.964 um^2
[ERROR GPL-0301] Utilization 100.219 % exceeds 100%.
```

The yosys estimate of about 17,700 cells at 1968 um2 was taken with a
single threshold voltage and the default ABC script; the flow's delay-driven
mapping over three threshold voltages gives about 35% more area. The
footprint was sized again from the flow's figure: (3026 + 822) / 0.65 is
5920 um2, so 76.032 by 77.76 um (5912 um2). The period went to 1100 ps,
below the 1180 ps that the floorplan estimate suggests, to keep the core
near its limit; the start run judges it again.

Not checked: placement, clock tree and routing of this probe; its timing
came from wire-load models only.
