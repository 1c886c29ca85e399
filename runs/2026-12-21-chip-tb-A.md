# Chip testbench on arrangement A

Commit 5aa3e55, `tb/chip/run.sh arrangements/A.tcl`, seed 1: the full-size
arrangement of eight partitions with every core running its own program.

```
PASS smoke (seed 1, 1 s)
PASS core_reset_mid (seed 1, 0 s)
PASS core_reset_twice (seed 1, 0 s)
PASS uncore_reset_mid (seed 1, 1 s)
PASS first_cycle_after_reset (seed 1, 1 s)
PASS A
```

CI runs the same tests on the reduced arrangement. Sweeps over seeds 1 to
60 on A (300 runs) and 1 to 200 on the reduced arrangement (1000 runs)
passed while the testbench was written; those sweeps used throwaway scripts
and are not repeated by any target. The testbench runs the RTL only: no
gate-level simulation of the hardened masters has been run.
