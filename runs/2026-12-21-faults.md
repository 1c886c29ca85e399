# Planted-fault run

Commit of the table with F006 (after 4d72446), `tools/faults/run.sh`, every
check run on an unmodified copy first and then on a copy with one fault.

| id | place | fault | check | result |
|---|---|---|---|---|
| F001 | `constraints/top.sdc` | drop the uncore chip outputs' `-max` delay | constraints check | caught |
| F002 | `flow/master.mk` | macro halo 2 2 to 2.4 2 | constraints check | equivalent, listed |
| F003 | `flow/hooks/tracks.tcl` | M4 tracks made on M5 | constraints check | caught |
| F004 | `rtl/common/chip_pkg.sv` | flit `dst` one bit wide | chip testbench | caught |
| F005 | `rtl/common/chip_pkg.sv` | flit `src` one bit wide | chip testbench | caught |
| F006 | `flow/master.mk` | stock pin layer M5 to M6 | constraints check | caught |

The first run missed F002 and could not run F004 and F005: the lint target,
through which the runner elaborates the RTL, listed the core's package after
its users and failed on the unmodified design. The lint target was fixed.
F002 was then shown equivalent: with the halo at 2.4 2 the slice's floorplan
DEF equals the start run's line for line, because every SRAM is placed by our
own script before the macro placer runs. F006 was drawn in its place with
seed 3 and committed before it ran.

F004 and F005 are caught by the Verilator warning that the flit struct no
longer fills `FLIT_W`, not by a functional miss: with two slices one bit
still holds every slice number. They stand as catches.
