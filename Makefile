# sawfish-pa: planner, test chip and flows
# `make test` is what CI runs. The full-size flows are `make start`,
# `make baseline`, `make noedit` and `make planned` for arrangement A
# (ARRANGEMENT=A).

ARRANGEMENT ?= A
NUM_CORES   ?= 6
export NUM_CORES

BUILD := build
FLOW  := $(BUILD)/flow/$(ARRANGEMENT)

.PHONY: test other-tests lint flow-tests tb-core tb-l2slice tb-chip tb-chip-A tb-chip-B tb-events tb-events-core tb-events-l2slice tb-events-chip-A tb-events-chip-B planner-tests constraints reduced reduced-B faults start baseline noedit planned judge trace resynth drop drop-chips judge-drop release

# The reduced chips take longest. Under make -j the other tests run beside
# them at a lower priority, so that they do not hold them back.
test: reduced reduced-B other-tests

other-tests:
	nice -n 5 $(MAKE) --no-print-directory planner-tests tb-l2slice tb-events tb-chip tb-core constraints flow-tests lint

lint:
	verilator --lint-only -Wall rtl/common/reset_sync.sv rtl/common/cfg_stage.sv \
	  rtl/core/core_pkg.sv $(filter-out rtl/core/core_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) rtl/sram/fakeram7_model.sv rtl/sram/fakeram7_64x25.sv rtl/sram/fakeram7_256x32.sv \
	  --top-module core -Wno-DECLFILENAME
	verilator --lint-only -Wall rtl/common/chip_pkg.sv rtl/common/reset_sync.sv rtl/common/cfg_stage.sv \
	  $(sort $(wildcard rtl/l2slice/*.sv)) rtl/sram/fakeram7_model.sv rtl/sram/fakeram7_128x64.sv rtl/sram/fakeram7_64x21.sv \
	  --top-module l2slice -Wno-DECLFILENAME
	verilator --lint-only -Wall +define+CORE_L2_EVENTS=1 -GL2_EVENTS=1 rtl/common/reset_sync.sv rtl/common/cfg_stage.sv \
	  rtl/core/core_pkg.sv $(filter-out rtl/core/core_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) rtl/sram/fakeram7_model.sv rtl/sram/fakeram7_64x25.sv rtl/sram/fakeram7_256x32.sv \
	  --top-module core -Wno-DECLFILENAME
	verilator --lint-only -Wall +define+L2SLICE_EVENTS=1 -GEVENTS=1 rtl/common/chip_pkg.sv rtl/common/reset_sync.sv rtl/common/cfg_stage.sv \
	  $(sort $(wildcard rtl/l2slice/*.sv)) rtl/sram/fakeram7_model.sv rtl/sram/fakeram7_128x64.sv rtl/sram/fakeram7_64x21.sv \
	  --top-module l2slice -Wno-DECLFILENAME

tb-core:
	tb/core/run.sh

tb-l2slice:
	tb/l2slice/run.sh

tb-chip: tb-chip-A tb-chip-B

tb-chip-A:
	tb/chip/run.sh arrangements/reduced.tcl

tb-chip-B:
	tb/chip/run.sh arrangements/reduced_B.tcl

# The same testbenches with the event port of the release-two drop
tb-events: tb-events-core tb-events-l2slice tb-events-chip-A tb-events-chip-B

tb-events-core:
	EVENTS=1 tb/core/run.sh

tb-events-l2slice:
	EVENTS=1 tb/l2slice/run.sh

tb-events-chip-A:
	EVENTS=1 tb/chip/run.sh arrangements/reduced.tcl

tb-events-chip-B:
	EVENTS=1 tb/chip/run.sh arrangements/reduced_B.tcl

planner-tests:
	tests/planner/run.sh

constraints:
	tests/constraints/run.sh

flow-tests:
	tclsh tests/flow/electrical.tcl
	tests/flow/netlist_fingerprint.sh
	tests/flow/flat_chip.sh
	tests/flow/plan_place.sh
	tests/flow/drc_trace.sh
	tools/test_arrange.sh
	tools/test_seam_check.sh
	tests/baseline/run.sh

# Every copy is checked at once unless FAULT_JOBS says otherwise
faults:
	FAULT_JOBS=$${FAULT_JOBS:-$$(nproc)} tools/faults/run.sh

# Reduced chip end to end: floorplans, plan, replay, legality and proofs
reduced:
	tests/reduced/run.sh

# The same on the reduced form of arrangement B, with its drop
reduced-B:
	tests/reduced/run_B.sh

# Full-size flows
start:
	flow/harden.sh $(ARRANGEMENT) start core > build/start_$(ARRANGEMENT)_core.log 2>&1 & core=$$!; \
	flow/harden.sh $(ARRANGEMENT) start l2slice > build/start_$(ARRANGEMENT)_l2slice.log 2>&1 & slice=$$!; \
	wait $$core && wait $$slice

baseline:
	flow/baseline.sh $(ARRANGEMENT)

# Each master hardened again from its start netlist and stock pins, no edits
noedit:
	flow/noedit.sh $(ARRANGEMENT)

planned:
	flow/planned.sh $(ARRANGEMENT)

# A's masters synthesized again from the current sources, against the
# frozen netlists
resynth:
	flow/resynth.sh $(ARRANGEMENT)

# The release-two drop planned against the plan of make planned
drop:
	flow/drop.sh $(ARRANGEMENT) build/flow/$(ARRANGEMENT)/plan

# The drop's own baseline (the stock flow on the masters with the event
# port, then the owner's script), its no-edit masters, and the dropped chip
# hardened from the drop's plan, each beside the others
drop-chips:
	MASTER_EVENTS=1 flow/harden.sh -place $(ARRANGEMENT) events core > build/flow/$(ARRANGEMENT)/drop/stock_core.log 2>&1 & core=$$!; \
	MASTER_EVENTS=1 flow/harden.sh -place $(ARRANGEMENT) events l2slice > build/flow/$(ARRANGEMENT)/drop/stock_l2slice.log 2>&1 & slice=$$!; \
	wait $$core && wait $$slice
	flow/baseline.sh $(ARRANGEMENT) drop & baseline=$$!; \
	flow/noedit.sh $(ARRANGEMENT) drop & noedit=$$!; \
	MASTER_EVENTS=1 flow/chip.sh $(ARRANGEMENT) dropped build/flow/$(ARRANGEMENT)/drop/plan_drop & dropped=$$!; \
	wait $$baseline && wait $$noedit && wait $$dropped

judge-drop:
	flow/judge.sh $(ARRANGEMENT) drop_baseline summary paths pins drc masters alone chip
	flow/judge.sh $(ARRANGEMENT) drop_noedit masters
	flow/judge.sh $(ARRANGEMENT) dropped

# Figures of the run records: the baseline and planned chips whole, the
# no-edit masters for the bar on other violations
judge:
	flow/judge.sh $(ARRANGEMENT) baseline summary paths pins drc masters alone chip
	flow/judge.sh $(ARRANGEMENT) noedit masters
	flow/judge.sh $(ARRANGEMENT) planned

# Stock DRC markers of judged tops traced back to the masters that hold
# them, into build/trace (build/trace/B for B). DIE=1 adds the whole-die
# runs (abutment_drc.sh -a).
VARIANTS ?= baseline planned
trace:
	flow/drc_trace.sh $(if $(filter 1,$(DIE)),-a) $(ARRANGEMENT) $(VARIANTS)

# Every full-size result from committed files: start, then baseline, noedit
# and planned, which all start from the start run's floorplans and pins, and
# their judging, then the frozen netlists from the current sources and the
# release-two drop, which for B is also hardened against its own baseline
# and judged
release:
	$(MAKE) start
	$(MAKE) baseline
	$(MAKE) noedit
	$(MAKE) planned
	$(MAKE) judge
	$(MAKE) resynth
	$(MAKE) drop
	$(if $(filter B,$(ARRANGEMENT)),$(MAKE) drop-chips)
	$(if $(filter B,$(ARRANGEMENT)),$(MAKE) judge-drop)
