# Flat timing with every piece of each crossing net

Flat timing used to load the top netlist, each master's netlist and each
instance's parasitics with `read_spef -path`. Reading one path of B's first
baseline (f0db403) with `-fields {capacitance slew}` showed the slice's
output buffer `s0/output550` driving 1.3 fF, with no wire delay to the
receiving core, although the net runs through two cores' feedthrough
wires (22 fF each in the core's SPEF) into `c0`. sta times a net that
crosses an instance boundary with one piece of its parasitics only, so the
receiving partition's wire and every feedthrough wire in between were left
out. A top SPEF that joined the pieces at the instance pins was not used
either (the driver then saw 0.5 fF).

`flow/flat_chip.py` now writes the chip as one module (cells named
`INSTANCE/CELL`) and each crossing net as one SPEF net that joins all its
pieces, with each instance's port node tied to the port it abuts by a 1
milliohm resistor. `flow/flat_load.tcl` loads that for flat timing and for
the judge's path stretches; coupling capacitance goes to ground, as sta
does without `-keep_capacitive_coupling`. On a register-to-register path
inside `c0` both ways of loading give the same slack (+113.3 ps), and the
crossing endpoints are the same set (3394 in B, 3798 in A).
`tests/flow/flat_chip.sh` joins three pieces of 10, 20 and 30 fF: flat, the
driver sees 60.506 fF; loaded the old way it sees 10.000 fF, and the same
check fails there, as it must. A SPEF line the flattener cannot read stops
it.

## Figures before and after

Re-timed at 48485cb on the same hardened masters and tops, with
`flow/flat_timing.tcl` through `flow/chip.sh` (A's baseline and sixth run)
and with the same script on release 1.0's planned masters before their
build folder was emptied (see below).

| chip | crossing setup WNS, slow | TNS (failing endpoints) | hold WNS, fast | crossing slew violators, slow and fast |
|---|---|---|---|---|
| A baseline, before | -67.6 ps | -3525.7 ps (84) | +29.2 ps | 76, 108 |
| A baseline, after | -82.6 ps | -4804.6 ps (96) | +28.1 ps | 76, 108 |
| A release 1.0 planned, before | +14.4 ps | 0.0 ps (0) | +16.0 ps | 0, 0 |
| A release 1.0 planned, after | +12.8 ps | 0.0 ps (0) | +25.0 ps | 0, 0 |
| A sixth run, before | -10.7 ps | -42.7 ps (4) | +19.0 ps | 0, 0 |
| A sixth run, after | -8.1 ps | -32.4 ps (4) | +30.3 ps | 0, 0 |
| B first baseline at 1400 ps, before | +30.0 ps | 0.0 ps (0) | +37.1 ps | 0, 0 |
| B first baseline at 1400 ps, after | -251.9 ps | -11594.2 ps (143) | +34.0 ps | 177, 23 |

A's baseline stays inside its band (-82.6 ps is 7.5% of 1100 ps), so A's
freeze stands, and every bar judged on flat timing keeps its verdict: the
TNS bar (0.0 and -32.4 ps against -4804.6 ps) and zero hold, slew and
capacitance violators on the planned chips' crossing paths. The planned
chips gain hold margin because their crossing wires now carry their delay.

B's baseline changes most, because its owner's feedthroughs are bare wires
through whole cores, which no master's own constraints see (a port-to-port
wire with a 1 fF load). The misses grow with the hops, in ps:

| capturing core | hops from its slice | WNS | failing endpoints |
|---|---|---|---|
| c2, c3 | 0 | +34.7 | 0 |
| c1, c4 | 1 | -90.2, -99.5 | 22, 24 |
| c0, c5 | 2 | -227.3, -251.9 | 48, 49 |

So each bare hop costs about 120 ps, and the worst path
(`s0/u_core.g_way[1].u_tag` to `c0/pipeline.wb_result[14]`) now shows
438 ps of slew at the first core input. B's period was set anew from these
figures (constraints/B/clocks.tcl, 863cba5).

## The flattener corrected (980aa6b)

The first flattener tied every junction of a crossing net into one chain of
1 milliohm resistors in instance order, so a feedthrough's input and output
ports were tied to each other and its wire lay in parallel with the tie.
sta cuts such a loop, so which path it kept was a matter of order. It also
dropped the pieces beyond a top net that had its own SPEF wire. Now each
top net bit ties only the ports it joins, and a top net with its own wire
is joined by that wire; the test case gained a top wire of 5 fF (65.5 fF
seen) and a check of the wire delay to the sink (48.9 ps). Every judged
chip still in the build folder was timed again at 980aa6b: A's baseline,
sixth and seventh runs and B's planned chip give the same figures as above,
and B's baseline (1550 ps) keeps its WNS of -152.2 ps and hold of +58.5 ps
while its TNS becomes -4889.9 ps over 76 endpoints (-4521.0 over 68
before) and its crossing slew violators 190 and 26 (174 and 15). Release
1.0's planned chip could not be timed again (its masters are gone, below),
and B's first 1400 ps baseline was rebuilt at 1550 ps, so their figures
here are the first flattener's.

## What was not redone

- Release 1.0's planned masters: `flow/chip.sh A planned` found their input
  stamp older than the event-port RTL (which changes nothing with the
  event defines off, but is hashed into every stamp, plan variants
  included), emptied build/flow/planned and began a full rebuild. The run was
  stopped to leave the machine to B, so the release's planned masters must
  be hardened again before any further judging of them. The figures above
  came from the same flat timing script run on them before that.
- The judge's path stretches (`crossing_paths.csv`) were rebuilt for A's
  baseline and sixth run only.
- signoff's own checks do not read our flat timing, so runs/signoff.csv is
  unchanged.
