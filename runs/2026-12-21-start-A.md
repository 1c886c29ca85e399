# Start run on arrangement A

Commit aec6b38 for the slice (the core resumed from the same inputs after
fixes to the driver script), `make start`, core period 1100 ps, footprint
76.032 by 77.76 um, the stock pin placer with each port group held to the
side that faces its partner.

## l2slice

| figure | value |
|---|---|
| standard cells (taps and repair buffers included) | 6,456, 750 um2 |
| SRAMs | 8, 1691 um2 |
| utilization, cells and SRAMs over the footprint | 41% |
| setup worst slack, both corners (ORFS final report) | +2.4 ps |
| hold worst slack | +8.2 ps |
| run time | 1706 s |

![l2slice placement](img/start_l2slice_placement.png)

Signoff of this layout (`signoff run signoff/l2slice.toml -D variant=start
--only timing,layout`) passed placement, grid, routing, slack, clocks and
electrical, and failed three checks, all in the constraints or the setup,
none in the layout:

```
fail derate/func: ... derated 0% on the whole design (at least 5%); u_core.g_way[0].u_data ... derated 0%, with a typical view only (at least 10% each way)
fail driver/func: uncore_clk: no set_driving_cell for both edges, min and max
ERROR power        the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
```

The master SDCs carry no derate and no driving cell on the clock ports, and
power and drop need the chip testbench as the slice's bench. The SDC changes
restart every hardening, so they wait for the next derivation of the
budgets; the constraints check and the limits file (cfg ports, fixed here)
follow them.

## core

| figure | value |
|---|---|
| standard cells (taps and repair buffers included) | 24,630, 2982 um2 |
| SRAMs | 4, 822 um2 |
| utilization, cells and SRAMs over the footprint | 65% |
| setup worst slack, slow corner (ORFS final report) | -126.7 ps |
| setup TNS | -2808 ps |
| hold worst slack | +2.7 ps |
| wall time over the session | 8776 s, see below |

![core placement](img/start_core_placement.png)

After the tree the core missed by 124.5 ps on 220 endpoints, all on the
two-cycle multiplier's product registers, and the stock repair ran 54
minutes in the clock tree step and about as long after global routing
before it gave up. The master's own limit is therefore near 1230 ps, above
the 1100 ps that the probe's wire-load estimate suggested. The wall time
includes a lost synthesis (the driver was edited under a running run, and
resuming by file names re-ran synthesis), so it is no stage time.

Arrangement A holds 124,344 standard cells as placed (four copies of each
master, taps and repair buffers included), against the estimate of about
112,000.
