`verilator_config

// The masters are linted with their own flow
lint_off -file "*rtl/*"

// Testbench bookkeeping is blocking on purpose, and some arguments are used in part
lint_off -rule BLKSEQ -file "*tb/chip/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/chip/*"

// Reset edges fall at random offsets between clock edges
lint_off -rule ZERODLY -file "*tb/chip/*"

// Outputs of the idle chain ends are watched through the hierarchy
lint_off -rule UNUSEDSIGNAL -file "*/chip_wiring.svh"
