# Chip testbench

The testbench runs the whole chip, as `tools/arrange.tcl` writes it for an
arrangement, with the masters' RTL in Verilator. Every core runs its own
program from its boot address. A reference model runs each program alone, and
after the run the written memory must equal what the model wrote, word for
word. Monitors at the ports of every instance check the reset and handshake
rules of the specification throughout every test.

```
tb/chip/run.sh [ARRANGEMENT] [TEST...]
```

The default arrangement is `arrangements/reduced.tcl`, and without test names
all five tests run. `make tb-chip` runs `arrangements/reduced.tcl` and
`arrangements/reduced_B.tcl`, and `make tb-events` runs both again with the
event port. `SEED` sets the seed (default 1). The run needs `tclsh`,
`verilator`, `llvm-mc`, `llvm-objcopy`, `llvm-readobj` and `python3`, and it
fails if any is missing. Everything it writes goes to `build/chip_tb/<name>/`,
one log per test. With `TRACE=1` the testbench is built with tracing, and
a run with `+trace` writes `chip_tb.fst`. The DEF written on the way uses a footprint of 86.4 by
86.4 um, which the simulation never reads.

## Structure

| file | contents |
|---|---|
| `chip_tb.sv` | clock source, resets, configuration loader, memory model, test sequences |
| `monitors.sv` | reset and configuration models, home link and chain link monitors |
| `chip_tb_pkg.sv` | memory image, seeded random numbers, error count, link state shared with the sequences |
| `harness.tcl` | writes the chip instance, the monitors and the arrangement's constants for one arrangement |
| `reference.py` | RV32IM model, memory image builder and image compare |
| `run.sh` | generation, assembly, build and runs |

`harness.tcl` reads the same arrangement file as the top generator and writes
`chip_arrangement_pkg.sv` and `chip_wiring.svh`. Harts are numbered in the
order the cores appear in the tile list, and slices by chain position, which
is also their identity. In the row of `reduced_B.tcl` that gives c0 to c3 as
harts 0 to 3 and s0, s1 as slices 0 and 1, and in `B.tcl` c0 to c5 as harts 0
to 5. The harness also reads `chain_ends` (`ports` when not set) and either
`config_chain` or `config_chains`, and stops if an arrangement sets both or
neither, or leaves a tile out of the configuration chains. The monitors reach
the ports of each instance through the hierarchy (for example
`dut.c0.home_req_valid`), so the home and chain links are checked at both
ends, and any difference between the two ends is an error as well.

Both clocks are driven by one process that changes `core_clk` and
`uncore_clk` before any flop runs, so the uncore clock rises with every other
core edge and no delta race appears between the domains. Resets change
between clock edges at random offsets, as an asynchronous source would.

## Programs and memory

The programs in `tests/cases/chip/*.S` are assembled to flat binaries without
a link step, so `run.sh` refuses any object with relocations. Each program
finds its hart number from its own boot address.

| region | address | use |
|---|---|---|
| code | `0x0001_0000 + 0x1000 * hart` | boot address of each hart, 4 KB |
| shared, cached | `0x0002_0000`, 16 KB | read only |
| shared, uncached | `0x8002_0000`, 16 KB | read only |
| own, cached | `0x0004_0000 + 0x1000 * hart` | read and write |
| own, uncached | `0x8004_0000 + 0x1000 * hart` | read and write |

A word never written reads as `((a ^ 0xA5A5A5A5) * 0x9E3779B1) mod 2^32` of
its byte address `a`, in the testbench and in the model alike, so every line
holds different data and a refill delivered to the wrong request shows up at
once. The model refuses a program that reads or writes outside these regions.
Because programs share nothing writable and the L1 caches are write-through,
each hart's result on the chip must equal its result alone, and the compare
checks the address and value of every word written during the run.

With three programs, hart `h` runs program `(h + r) mod 3` in sorted order,
and the rotation `r` steps from one test to the next, starting at the seed.
The two cores of the reduced arrangement therefore run all three programs
over the five tests, and the four cores of the reduced form of B run all three
in every test.

| program | what it exercises |
|---|---|
| `checksum.S` | 8 KB of shared lines with `mul` and `mulhu`, 2.5 KB of straight code run four times against the 1 KB instruction cache, a store that hits and must drop its line, uncached byte and halfword lanes, division corner cases |
| `matrix.S` | an 8 by 8 product of cached and uncached shared data with `mulh` and `mulhsu`, `divu` and `remu`, uncached byte stores |
| `sort.S` | insertion sort in place through the data cache, uncached sums, signed and unsigned division |

The memory model holds one shared image behind every memory port. A port may
only ask for lines its slice owns. Read data are taken when the request is
accepted, each read gets two beats after 1 to 12 uncore cycles and up to 3
cycles apart, and `mem_req_ready` is high in 70% of cycles. Initial register
values are random (`--x-initial unique`), seeded from `SEED`. The model is reset
with the uncore, so it drops every read in flight and holds ready low while
the uncore reset port is low.

## Configuration load

Each configuration chain is loaded from the chip ports of its first instance,
and its tail is read at the chip ports of its last. The loader shifts every
chain in the same cycles, deepest stage first and each field most significant
bit first, and a shorter chain starts later so that all streams end together.
It then raises `cfg_in_commit` on every chain for one cycle. The first shift
is presented in the cycle that begins at the third uncore edge after the
uncore reset port rises, one cycle after the synchronized reset is released,
which is the earliest that the specification allows. Every core gets its hart
number and boot address, and every slice its chain position. After the commit
the loader shifts the same streams once more, which leaves the loaded fields
alone and pushes the first streams out of the tails. Each tail must show as
many zeros as its chain is long, then its stream, and exactly one commit.

| arrangement | chains, first instance to tail | bits each |
|---|---|---|
| `reduced.tcl` | s1, c0, s0, c1 | 96 |
| `reduced_B.tcl` | c0, c1, s0 and c3, c2, s1 | 88 |
| `B.tcl` | c0, c1, c2, s0 and c5, c4, c3, s1 | 128 |

## Tests

| test | purpose |
|---|---|
| `smoke` | every core runs to halt and memory equals the reference |
| `core_reset_mid` | one core is reset while its read miss to a remote slice waits in memory, and that stale refill is let go after the core has presented its new miss |
| `core_reset_twice` | the same with two core resets before the stale refill comes back |
| `uncore_reset_mid` | memory traffic is held until the cores hold misses that wait on it, then the uncore reset alone, a new configuration load, and every program completes |
| `first_cycle_after_reset` | each core reset with its release on either phase and its boot fetch as the first access, a stale refill let go in the cycle the new miss appears, and an uncore reset whose configuration load and memory accesses start in the first possible cycle |
| `checks` | each check of the testbench on a bad input, where every run must fail |

`core_reset_mid` picks the core from the seed. It fails unless a request was
outstanding when the reset came, the refill left memory after the core
presented its new miss, and the core's first request afterwards is a fetch of
its boot line. `uncore_reset_mid` waits up to 2000 cycles for every running
core to hold a miss that was taken more than 30 cycles before, and fails
unless at least one does. Each miss aborted by the reset must be issued again.
A watchdog ends any test at three times its time-out (`+timeout`, 400,000
uncore cycles by default) plus 50,000 cycles.

## Checks

The home link monitor keeps, for each hart, the requests accepted since the
core's last reset and the uncore's last reset. Each response beat that the
core can take (at a mid edge, out of reset) must belong to the oldest of them
and carry the memory's data for that line. A response to anything accepted
before a reset is therefore caught whether or not its data happen to match.

| rule | where |
|---|---|
| `home_req_ready` and `home_slice_alive` low while the slice is in reset or not loaded | every home link |
| no request accepted while the slice is in reset or not loaded | every home link |
| no new miss while the core is in reset, not loaded, or sees `home_slice_alive` low | every home link |
| `home_core_alive` low while the core is in reset | every home link |
| `home_phase` toggles every uncore cycle while the slice is alive | every home link |
| a request does not change until it is accepted | every home link |
| response beats only for current requests, two for a read with the line's data, one with `home_resp_last` for a write | every home link |
| receiver not ready, sender not valid, while in reset or not loaded | every chain link, both directions |
| no flit leaves the ends of the chain, and no ready while in reset or not loaded | outer chain ports at chip ports (`chain_ends ports`) |
| valid never high, and ready high exactly while the receiving slice is out of reset and loaded | idle link of joined ends (`chain_ends joined`), both directions |
| no memory request while the slice is in reset or not loaded, and only for owned lines | every memory port |
| loaded fields, chain length and order, one commit at the tail | every configuration chain |
| every hart halts, every port reads memory, flits cross the chain, every hart makes uncached reads and writes | end of every test |
| written memory equals the reference | `reference.py compare` after every test |

Every check starts four uncore cycles into the first reset, once the reset has
reached every register, and stays on to the end of the test, through every
later reset. The monitors model the two-stage synchronizer of each partition
and its configuration stage from its `cfg_in` ports, so "in reset" and
"loaded" mean what the partition itself sees. Registered outputs change one
core edge after the synchronized reset falls, so `home_core_alive` and a
request accepted in that one edge are allowed, and such a request counts as
issued before the reset. The slice gates its outputs with its synchronized
reset and loaded flag, so its side of every link is checked with no such
allowance.

`run.sh ... checks` runs the built testbench on bad inputs, each of which
must fail with its own message: `home_req_ready` forced high during the reset,
a chain receiver's ready forced high during the reset, `mem_req_valid` forced
high during the reset, a forced response beat on the home link, a
configuration load started two cycles early, while the partitions still hold
the reset, and a corrupted expected image.
With more than one configuration chain it adds a load that leaves the last
chain unshifted and uncommitted. With joined chain ends it adds three faults
on the idle link: s0's `west_out_valid` forced high for two cycles of the
first reset, s1's `east_out_valid` forced high for one cycle of the uncore
reset in `uncore_reset_mid`, and s0's `west_in_ready` forced low for four
cycles while both slices run.

## Event port

With `EVENTS=1`, `run.sh` builds the chip with the event port of the
release-two drop. It appends the `L2_EVENTS` and `EVENTS` parameters to a
copy of the arrangement, runs `arrange.tcl` on it with `-events 1`, and
builds with the `L2SLICE_EVENTS` and `CORE_L2_EVENTS` defines. Everything goes
to `build/chip_tb/<name>_events/`. Every hart runs `tests/cases/chip/events/events.S`, and
without test names the five tests above run, then `uncore_reset_beats` and
`checks`.

The program reads the shared region through the data cache, rereads four
uncached shared lines that the slices keep, and stores to its own region. At
the end of each of its 40 rounds it reads `hpmcounter3` to `hpmcounter6` by
`csrr` and stores them as sample group `g` at `0x8004_0800 + 0x1000 * hart +
16 * g`.

An event monitor on each home link works out the kind of every request from
the ports. A line of another slice is kind 11 and an own write kind 10. An own
read is kind 01 when its home slice reads that line from memory while the
read waits, because the slice's single engine serves nothing else in that
time, and kind 00 otherwise. The monitor counts a kind at the mid edge at
which the core takes the last beat, clears its counts at a core reset and
keeps them over an uncore reset. It checks:

| rule | where |
|---|---|
| the event is valid exactly with the last beat of each response, and never while the slice is in reset or not loaded | slice side of every home link |
| both ends of the event port agree | every home link |
| the kind of each completed request | core side of every home link |
| each sample group from round 1 on equals the counts when its first word is accepted | every hart |
| group 0, read on the first pass through cold code, trails by two counts at most, and its `hpmcounter5` is exact | every hart |
| a group checked exactly after the test's core reset, and after its uncore reset for each hart still running then | end of every test |

The counts a core must read after a core reset start from zero and cover only
the responses to requests it issued after the reset, and the counts after an
uncore reset carry on from before it, so a sample after either reset that
matches the monitor shows both. The reference model knows each hart's home
slice (`--home` and `--nslice`), so it gives the exact `hpmcounter5` of every
sample, since every store is one word write. The other three depend on cache
state and are written as `xxxxxxxx` in the expected image, which the compare
takes as any written value.

| test | purpose |
|---|---|
| `uncore_reset_beats` | an uncore reset between the two beats of a read. The reset port falls in the cycle after a read of a line that the home slice should hold is accepted, so the first beat reaches the core and the last does not. The aborted read must not count and its reissue counts once. The test makes up to 20 attempts, since such a read can still miss. |

`checks` with events adds: the kind on the first core's link forced to 11,
its event valid forced high, three monitors that expect the wrong thing (the
counts kept over a core reset, cleared by an uncore reset, or counted at the
first beat of a read), and the reference model with every home slice moved
on by one.
