# Project checks on release 1.2's top, run as scripts/checks.mk runs them on release 1.1's

# The ECO'd top keeps release 1.1's settings, constraints and top module, so the scripts take the level
# rast_top and the files of the ECO's build folder.
ECO_CHECKS := $(CHECKS)/rast_top_eco
ECO_SIGNOFF := $(SIGNOFF_OUT)/rast_top_eco
ECO_HANDOFF := $(HANDOFF)/rast_top_eco
ECO_HANDOFF_WORK := $(ECO)/handoff

.PHONY: checks-rast_top_eco
checks-rast_top_eco: check-floorplan-rast_top_eco check-scan-rast_top_eco check-reset-rast_top_eco \
  check-bench-monitors-rast_top_eco check-setup-rast_top_eco

# Floorplan and scan targets of the final layout. The utilization counts the patched synthesis beside it.
.PHONY: check-floorplan-rast_top_eco
check-floorplan-rast_top_eco:
	CHECK_LEVEL=rast_top CHECK_LAYOUT=$(ECO)/final.def \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/floorplan_targets.tcl

# Scan shift through every chain of the final netlist, with the engines' final netlist
.PHONY: check-scan-rast_top_eco
check-scan-rast_top_eco:
	python3 scripts/scan_shift.py --design designs/rast_top_eco.json \
	  --netlist $(ECO)/final.v --netlist $(BUILD)/rast_engine/final.v --out $(ECO_CHECKS)/scan

# Four-state reset check of the patched RTL
.PHONY: check-reset-rast_top_eco
check-reset-rast_top_eco:
	python3 scripts/reset_check.py --design designs/rast_top_eco.json --simulator '$(FOUR_STATE_SIMULATOR)' \
	  --out $(ECO_CHECKS)/reset

# Bench monitors with the patched RTL and bench. The check sets 4 lanes in a copy of rtl/rast_pkg.sv, which
# the ECO leaves as it is, so the package goes in by that name.
.PHONY: check-bench-monitors-rast_top_eco
check-bench-monitors-rast_top_eco:
	cmp rtl/rast_pkg.sv $(ECO)/rtl/rast_pkg.sv
	python3 scripts/bench_monitors.py --design designs/rast_top_eco.json --compiler '$(BENCH_COMPILER)' \
	  --replace $(ECO)/rtl/rast_pkg.sv rtl/rast_pkg.sv --out $(ECO_CHECKS)/bench_monitors

# Patched setup with the window check on the in-window vectors, whose records must not change
ECO_SETUP_BENCH_FILES := $(ECO)/rtl/rast_pkg.sv tb/sg13g2_slgcp_model.sv $(ECO)/rtl/lib/clock_gate.sv \
  $(ECO)/rtl/top/window_check.sv $(ECO)/rtl/top/setup.sv tests/setup/setup_tb.sv

.PHONY: check-setup-rast_top_eco
check-setup-rast_top_eco:
	mkdir -p $(ECO_CHECKS)/setup
	python3 tests/setup/setup_vectors.py --out $(ECO_CHECKS)/setup/vectors.txt
	printf '%s\n' $(ECO_SETUP_BENCH_FILES) > $(ECO_CHECKS)/setup/files.f
	$(call unit_bench,$(ECO_CHECKS)/setup/files.f,setup_tb,+vectors=$(ECO_CHECKS)/setup/vectors.txt) > $(ECO_CHECKS)/setup/bench.log 2>&1 || { tail -20 $(ECO_CHECKS)/setup/bench.log; false; }
	tail -2 $(ECO_CHECKS)/setup/bench.log
	grep -qx 'SETUP PASS' $(ECO_CHECKS)/setup/bench.log

# Flat timing of the ECO'd top with its engines, every mode at the slow and fast corners, from sign-off's run
ECO_FLAT_TOP ?= $(ECO_SIGNOFF)

.PHONY: check-flat-timing-rast_top_eco
check-flat-timing-rast_top_eco:
	status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    FLAT_TOP_NETLIST=$(ECO_FLAT_TOP)/layout/final.v FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/layout/final.v \
	    FLAT_TOP_PARASITICS=$(ECO_FLAT_TOP)/parasitics FLAT_ENGINE_PARASITICS=$(FLAT_ENGINE)/parasitics \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Static IR drop of the ECO'd top at each engine's supply pins plus the engine's own
.PHONY: check-ir-budget-rast_top_eco
check-ir-budget-rast_top_eco:
	python3 scripts/ir_budget.py --top $(ECO_FLAT_TOP) --engine $(FLAT_ENGINE) --instances $(ENGINE_INSTANCES)

# Hand-off views of the ECO'd top, named after its top module as release 1.1's are
ECO_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rast_top_$(corner).spef)
ECO_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rast_top.$(mode).$(corner).sdc))
ECO_HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/rast_top_$(corner).lib)
ECO_HANDOFF_COPIES := $(addprefix $(ECO_HANDOFF)/rast_top,.gds .lef .v)

$(ECO_HANDOFF)/rast_top.gds: $(ECO)/final.gds
$(ECO_HANDOFF)/rast_top.v: $(ECO)/final.v
$(ECO_HANDOFF)/rast_top.lef: $(ECO)/views/rast_top.lef
$(ECO_HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Abstract of the final layout, from the block views' slow session
$(ECO)/views/rast_top.lef: $(ECO)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=views FLOW_CORNER=slow FLOW_VIEWS_FROM=final.odb FLOW_VIEWS_DIR=$(@D) \
	  $(call layout,flow/common/views.tcl,$(@D)/views_slow.log)

$(ECO_HANDOFF_LIBERTY): $(ECO_HANDOFF)/rast_top_%.lib: $(ECO)/final.odb $(ECO_HANDOFF_SPEF) \
  $(HANDOFF)/rast_engine/rast_engine_%.lib constraints/rast_top.func.sdc flow/common/handoff_liberty.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$(ECO_HANDOFF) \
	  FLOW_HANDOFF_WORK=$(ECO_HANDOFF_WORK) FLOW_BLOCK_VIEWS=$(HANDOFF) FLOW_CORNER=$* \
	  $(call layout,flow/common/handoff_liberty.tcl,$(ECO_HANDOFF_WORK)/liberty_$*.log)

$(ECO_HANDOFF_SPEF) &: $(ECO)/final.odb flow/common/parasitics.tcl flow/common/corner_spef.py
	@mkdir -p $(ECO_HANDOFF_WORK) $(ECO_HANDOFF)
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=handoff FLOW_HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
	  $(call layout,flow/common/parasitics.tcl,$(ECO_HANDOFF_WORK)/parasitics.log)
	python3 flow/common/corner_spef.py --typical $(ECO_HANDOFF_WORK)/typical.spef --spread $(ECO_HANDOFF_WORK) \
	  --out $(ECO_HANDOFF)/rast_top | tee $(ECO_HANDOFF_WORK)/corner_spef.log
	rm -f $(addprefix $(ECO_HANDOFF_WORK)/,typical.spef spread_max.spef spread_nom.spef spread_min.spef)

$(ECO_HANDOFF_SDC): $(ECO_HANDOFF)/rast_top.%.sdc: $(ECO)/final.odb $(ECO_HANDOFF_SPEF) $(rast_top_layout_needs) \
  $(foreach mode,$(HANDOFF_MODES),constraints/rast_top.$(mode).sdc) flow/common/handoff_sdc.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$(ECO_HANDOFF) \
	  FLOW_HANDOFF_WORK=$(ECO_HANDOFF_WORK) FLOW_BLOCK_VIEWS=$(BUILD) FLOW_MODE=$(basename $*) FLOW_CORNER=$(subst .,,$(suffix $*)) \
	  $(call layout,flow/common/handoff_sdc.tcl,$(ECO_HANDOFF_WORK)/rast_top.$*.log)
	@tail -1 $(ECO_HANDOFF_WORK)/rast_top.$*.log

$(ECO_HANDOFF)/rast_top_clocks.txt: $(ECO)/final.odb $(ECO_HANDOFF_SPEF) $(ECO_HANDOFF_SDC) scripts/clock_figures.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_HANDOFF_DIR=$(ECO_HANDOFF) FLOW_BLOCK_VIEWS=$(BUILD) \
	    FLOW_CORNER=$$corner FLOW_CLOCK_FIGURES=$@.new \
	    $(call layout,scripts/clock_figures.tcl,$(ECO_HANDOFF_WORK)/clocks_$$corner.log) || exit 1; \
	done
	mv $@.new $@
	cat $@

.PHONY: handoff-rast_top_eco
handoff-rast_top_eco: $(ECO_HANDOFF_COPIES) $(ECO_HANDOFF_LIBERTY) $(ECO_HANDOFF_SPEF) $(ECO_HANDOFF_SDC) $(ECO_HANDOFF)/rast_top_clocks.txt

handoff: handoff-rast_top_eco

# Read-back of the ECO'd top's hand-off views against sign-off's run. The read-back finds a level's views
# under the level's name beside the engine's, so a folder of links gives them that name.
ECO_READBACK_VIEWS := $(ECO_CHECKS)/handoff/views

.PHONY: check-handoff-rast_top_eco
check-handoff-rast_top_eco:
	mkdir -p $(ECO_READBACK_VIEWS)
	ln -sfn $(abspath $(ECO_HANDOFF)) $(ECO_READBACK_VIEWS)/rast_top
	ln -sfn $(abspath $(HANDOFF)/rast_engine) $(ECO_READBACK_VIEWS)/rast_engine
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow typical fast; do \
	    READBACK_LEVEL=rast_top READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_HANDOFF=$(ECO_READBACK_VIEWS) \
	    READBACK_SIGNOFF=$(ECO_SIGNOFF) \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl \
	      > $(ECO_CHECKS)/handoff/rast_top_eco.$$mode.$$corner.log 2>&1 || status=1; \
	    grep -h "^handoff readback\|^Error" $(ECO_CHECKS)/handoff/rast_top_eco.$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Equivalence of the final netlist with the patched RTL. The level rast_top gives the proof its settings,
# top module, clocks and resets, which the ECO keeps; it runs beside the patched synthesis's reference.
$(ECO)/equivalence/final.pass: $(ECO)/final.odb
	$(call equivalence,rast_top,$(ECO)/final.v,$(ECO_FILES))
	touch $@

.PHONY: rast_top_eco-equivalence-final
rast_top_eco-equivalence-final: $(ECO)/equivalence/final.pass

# The locked benches, unpatched, on the patched RTL and both of the ECO'd top's netlists
.PHONY: check-locked-benches-rast_top_eco
check-locked-benches-rast_top_eco:
	signoff run signoff/rast_top_eco.toml -D bench=rast_top_eco_locked --only bench,gatesim \
	  --out $(SIGNOFF_OUT)/rast_top_eco.locked -j 6
