# Reduced chip end to end

Commit 06abd31, `tests/reduced/run.sh`, under `nice` while four master
hardenings shared the machine.

The reduced arrangement (c0 and s0 over s1 and c1, the full-size masters with
two slices) went through the quick CI flow: plain yosys synthesis with RVT
slow libraries, floorplans with the full flow's tracks, SRAM placement and
power grid, the top generator, the planner, its replay and check, the three
equivalence proofs and the owner's script. Everything passed in 783 s.

| step | result |
|---|---|
| plan | 2,156 pins, 162 core channels, 324 buffers (0.47% of the chip's cells by the planner's count) |
| replay | byte-identical to the plan |
| `pinplan check` | 0 violations |
| core, edited against original plus channel wires | proved (ABC `dprove`) |
| l2slice, edited against original | proved |
| flattened edited chip against flattened original | proved |
| owner's script and its checker | pass |

```
read            7.6 s
prototype     130.7 s
route           3.8 s
assign         19.3 s
all                  2156     56.074      8.845     165.20     1511
Networks are equivalent.  Time =    26.49 sec
```

The proof was seen to fail once: with the first buffer of `feedthrough0` in
the edited core fed from `feedthrough1_in`, ABC reported "Output 0 of miter
... was asserted in frame 0. Networks are not equivalent." Each proof cuts
the SRAMs out and matches their pins by net name, so it says nothing about
the SRAMs' insides, which the plan does not touch.

An earlier attempt with yosys `equiv_simple` and `equiv_induct` did not
finish the core in ten minutes (18,012 unproven cells after `equiv_make`),
and `equiv_induct` cannot take the SRAM black boxes, so the proof moved to a
miter and ABC.
