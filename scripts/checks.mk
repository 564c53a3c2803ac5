# Project checks of what sign-off does not measure: placed layouts, scan, reset and flat timing

CHECKS := $(BUILD)/checks
CHECK_LEVELS := rast_engine rast_top

# Placed databases the layout checks read, and the stitched netlists of the scan check
FLOORPLAN_STAGE := 5_scan_stitch
PLACED_STAGE := 6_place
STITCHED_STAGE := 6_place

# Sign-off's netlists and parasitics of both routed levels, for flat timing
FLAT_TOP_NETLIST := $(SIGNOFF_OUT)/rast_top/layout/final.v
FLAT_ENGINE_NETLIST := $(SIGNOFF_OUT)/rast_engine/layout/final.v
FLAT_TOP_PARASITICS := $(SIGNOFF_OUT)/rast_top/parasitics
FLAT_ENGINE_PARASITICS := $(SIGNOFF_OUT)/rast_engine/parasitics

# layout_check LEVEL DEF SCRIPT
layout_check = CHECK_LEVEL=$(1) CHECK_LAYOUT=$(BUILD)/$(1)/$(2).def \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/$(3).tcl

.PHONY: checks check-fanout check-stage-balance check-floorplan check-scan check-reset check-flat-timing

checks: check-fanout check-stage-balance check-floorplan check-scan check-reset check-bench-monitors check-setup

# Engine after placement and timing repair
check-fanout:
	$(call layout_check,rast_engine,$(PLACED_STAGE),flop_fanout)

check-stage-balance:
	$(call layout_check,rast_engine,$(PLACED_STAGE),stage_balance)

# Floorplan and scan targets of every level that the Makefile builds
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

.PHONY: $(foreach level,$(CHECK_LEVELS),check-floorplan-$(level) check-scan-$(level) check-reset-$(level))

$(foreach level,$(CHECK_LEVELS),check-floorplan-$(level)): check-floorplan-%:
	$(call layout_check,$*,$(FLOORPLAN_STAGE),floorplan_targets)

# Scan shift through every chain; the top's chains run through the engines' own netlist
check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

check-scan-rast_engine:
	python3 scripts/scan_shift.py --design designs/rast_engine.json \
	  --netlist $(BUILD)/rast_engine/$(STITCHED_STAGE).v --out $(CHECKS)/scan/rast_engine

check-scan-rast_top:
	python3 scripts/scan_shift.py --design designs/rast_top.json \
	  --netlist $(BUILD)/rast_top/$(STITCHED_STAGE).v --netlist $(BUILD)/rast_engine/$(STITCHED_STAGE).v \
	  --out $(CHECKS)/scan/rast_top

# Four-state reset check of each level's RTL
check-reset: $(foreach level,$(CHECK_LEVELS),check-reset-$(level))

$(foreach level,$(CHECK_LEVELS),check-reset-$(level)): check-reset-%:
	python3 scripts/reset_check.py --design designs/$*.json --simulator '$(FOUR_STATE_SIMULATOR)' \
	  --out $(CHECKS)/reset/$*

# Flat timing of the routed top with its engines, every mode at the slow and fast corners
check-flat-timing:
	status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_ENGINE_PARASITICS=$(FLAT_ENGINE_PARASITICS) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Static IR drop of the top at each engine's supply pins plus the engine's own, against the whole rail budget
FLAT_TOP ?= $(SIGNOFF_OUT)/rast_top
FLAT_ENGINE ?= $(SIGNOFF_OUT)/rast_engine
ENGINE_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3

.PHONY: check-ir-budget

check-ir-budget:
	python3 scripts/ir_budget.py --top $(FLAT_TOP) --engine $(FLAT_ENGINE) --instances $(ENGINE_INSTANCES)

# Read-back of the hand-off views in a plain timer session, each mode and corner against the sign-off run
# of its level; the views come from make handoff
READBACK_HANDOFF ?= $(HANDOFF)

.PHONY: check-handoff check-handoff-rast_engine

check-handoff-rast_engine:
	$(MAKE) check-handoff CHECK_LEVELS=rast_engine

check-handoff:
	@mkdir -p $(CHECKS)/handoff
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in slow typical fast; do \
	      READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_HANDOFF=$(READBACK_HANDOFF) \
	      READBACK_SIGNOFF=$(SIGNOFF_OUT)/$$level \
	        sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl \
	        > $(CHECKS)/handoff/$$level.$$mode.$$corner.log 2>&1 || status=1; \
	      grep -h "^handoff readback\|^Error" $(CHECKS)/handoff/$$level.$$mode.$$corner.log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The top bench with the dispatcher's stall monitor in every run, and BAND_COUNT through its wrap. The
# 4-lane run is the workload: release 1.3's bench has no test of the exit criterion's band, whose tiles
# cost 512 runs at 4 lanes, and its workload costs 320 to 512 there, so that run checks function at
# 4 lanes and its band figure is not the criterion's (eco/metal_checks.mk runs the criterion's band).
.PHONY: check-bench-monitors

check-bench-monitors:
	python3 scripts/bench_monitors.py --design designs/rast_top.json --compiler '$(BENCH_COMPILER)' \
	  --lanes-test workload --out $(CHECKS)/bench_monitors

# Setup alone against the model's records for 20,000 random primitives inside the clipping window
SETUP_BENCH_FILES := rtl/rast_pkg.sv tb/sg13g2_slgcp_model.sv rtl/lib/clock_gate.sv rtl/top/window_check.sv rtl/top/setup.sv tests/setup/setup_tb.sv

.PHONY: check-setup
check-setup:
	mkdir -p $(CHECKS)/setup
	python3 tests/setup/setup_vectors.py --out $(CHECKS)/setup/vectors.txt
	printf '%s\n' $(SETUP_BENCH_FILES) > $(CHECKS)/setup/files.f
	$(call unit_bench,$(CHECKS)/setup/files.f,setup_tb,+vectors=$(CHECKS)/setup/vectors.txt) > $(CHECKS)/setup/bench.log 2>&1 || { tail -20 $(CHECKS)/setup/bench.log; false; }
	tail -2 $(CHECKS)/setup/bench.log
	grep -qx 'SETUP PASS' $(CHECKS)/setup/bench.log

# Model tests on every case file; one of them writes the cases again and compares them with tests/cases
.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# The window check against its mutants of the upper sum: bit 5 must prove equal, the sign bit must not
.PHONY: window-check-proof
window-check-proof:
	python3 scripts/window_check_proof.py --rtl rtl/top/window_check.sv --out $(CHECKS)/window_check_proof
