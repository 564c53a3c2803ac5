# Project checks on release 1.4's fixed top, run as scripts/checks.mk runs them on release 1.3's

# The fixed top keeps release 1.3's settings, constraints and top module, so the scripts take the level
# rast_top and the files of the ECO's build folder. The spare flops that the fix uses are checked as
# design flops on the chains.
METAL_CHECKS := $(CHECKS)/rast_top_metal_eco
METAL_SIGNOFF := $(SIGNOFF_OUT)/rast_top_metal_eco
METAL_HANDOFF := $(HANDOFF)/rast_top_metal_eco
METAL_HANDOFF_WORK := $(METAL)/handoff

.PHONY: checks-rast_top_metal_eco
checks-rast_top_metal_eco: check-floorplan-rast_top_metal_eco check-scan-rast_top_metal_eco check-reset-rast_top_metal_eco \
  check-bench-monitors-rast_top_metal_eco check-setup-rast_top_metal_eco

# Floorplan and scan targets of the final layout. The utilization counts the patched synthesis beside it.
.PHONY: check-floorplan-rast_top_metal_eco
check-floorplan-rast_top_metal_eco:
	CHECK_LEVEL=rast_top CHECK_LAYOUT=$(METAL)/final.def CHECK_USED_SPARES=$(METAL)/reports/used_spare_flops.txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/floorplan_targets.tcl

# Scan shift through every chain of the final netlist, with the engines' final netlist
.PHONY: check-scan-rast_top_metal_eco
check-scan-rast_top_metal_eco:
	python3 scripts/scan_shift.py --design designs/rast_top_metal_eco.json \
	  --netlist $(METAL)/final.v --netlist $(BUILD)/rast_engine/final.v --out $(METAL_CHECKS)/scan \
	  --used-spares $(METAL)/reports/used_spare_flops.txt

# Four-state reset check of the patched RTL
.PHONY: check-reset-rast_top_metal_eco
check-reset-rast_top_metal_eco:
	python3 scripts/reset_check.py --design designs/rast_top_metal_eco.json --simulator '$(FOUR_STATE_SIMULATOR)' \
	  --out $(METAL_CHECKS)/reset

# Bench monitors with the patched RTL and bench. The check sets 4 lanes in a copy of rtl/rast_pkg.sv, which
# the fix leaves as it is, so the package goes in by that name. The 4-lane run is the workload_whole case,
# 512 four-pixel runs in every tile, and the bench holds its band time to 20,800 / 4 = 5,200 cycles.
.PHONY: check-bench-monitors-rast_top_metal_eco
check-bench-monitors-rast_top_metal_eco:
	cmp rtl/rast_pkg.sv $(METAL)/rtl/rast_pkg.sv
	python3 scripts/bench_monitors.py --design designs/rast_top_metal_eco.json --compiler '$(BENCH_COMPILER)' \
	  --replace $(METAL)/rtl/rast_pkg.sv rtl/rast_pkg.sv --lanes-test workload_whole \
	  --out $(METAL_CHECKS)/bench_monitors

# Setup bench on the patched copy, which the fix leaves as release 1.3 has it
METAL_SETUP_BENCH_FILES := $(METAL)/rtl/rast_pkg.sv tb/sg13g2_slgcp_model.sv $(METAL)/rtl/lib/clock_gate.sv \
  $(METAL)/rtl/top/window_check.sv $(METAL)/rtl/top/setup.sv tests/setup/setup_tb.sv

.PHONY: check-setup-rast_top_metal_eco
check-setup-rast_top_metal_eco:
	mkdir -p $(METAL_CHECKS)/setup
	python3 tests/setup/setup_vectors.py --out $(METAL_CHECKS)/setup/vectors.txt
	printf '%s\n' $(METAL_SETUP_BENCH_FILES) > $(METAL_CHECKS)/setup/files.f
	$(call unit_bench,$(METAL_CHECKS)/setup/files.f,setup_tb,+vectors=$(METAL_CHECKS)/setup/vectors.txt) > $(METAL_CHECKS)/setup/bench.log 2>&1 || { tail -20 $(METAL_CHECKS)/setup/bench.log; false; }
	tail -2 $(METAL_CHECKS)/setup/bench.log
	grep -qx 'SETUP PASS' $(METAL_CHECKS)/setup/bench.log

# Flat timing of the fixed top with its engines, every mode at the slow and fast corners, from sign-off's run
METAL_FLAT_TOP ?= $(METAL_SIGNOFF)

.PHONY: check-flat-timing-rast_top_metal_eco
check-flat-timing-rast_top_metal_eco:
	status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    FLAT_TOP_NETLIST=$(METAL_FLAT_TOP)/layout/final.v FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/layout/final.v \
	    FLAT_TOP_PARASITICS=$(METAL_FLAT_TOP)/parasitics FLAT_ENGINE_PARASITICS=$(FLAT_ENGINE)/parasitics \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Static IR drop of the fixed top at each engine's supply pins plus the engine's own
.PHONY: check-ir-budget-rast_top_metal_eco
check-ir-budget-rast_top_metal_eco:
	python3 scripts/ir_budget.py --top $(METAL_FLAT_TOP) --engine $(FLAT_ENGINE) --instances $(ENGINE_INSTANCES)

# Hand-off views of the fixed top, named after its top module as release 1.1's are
METAL_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/rast_top_$(corner).spef)
METAL_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/rast_top.$(mode).$(corner).sdc))
METAL_HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/rast_top_$(corner).lib)
METAL_HANDOFF_COPIES := $(addprefix $(METAL_HANDOFF)/rast_top,.gds .lef .v)

$(METAL_HANDOFF)/rast_top.gds: $(METAL)/final.gds
$(METAL_HANDOFF)/rast_top.v: $(METAL)/final.v
$(METAL_HANDOFF)/rast_top.lef: $(METAL)/views/rast_top.lef
$(METAL_HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Abstract of the final layout, from the block views' slow session. It must equal release 1.3's.
$(METAL)/views/rast_top.lef: $(METAL)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=views FLOW_CORNER=slow FLOW_VIEWS_FROM=final.odb FLOW_VIEWS_DIR=$(@D) \
	  $(call layout,flow/common/views.tcl,$(@D)/views_slow.log)

$(METAL_HANDOFF_LIBERTY): $(METAL_HANDOFF)/rast_top_%.lib: $(METAL)/final.odb $(METAL_HANDOFF_SPEF) \
  $(HANDOFF)/rast_engine/rast_engine_%.lib constraints/rast_top.func.sdc flow/common/handoff_liberty.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$(METAL_HANDOFF) \
	  FLOW_HANDOFF_WORK=$(METAL_HANDOFF_WORK) FLOW_BLOCK_VIEWS=$(HANDOFF) FLOW_CORNER=$* \
	  $(call layout,flow/common/handoff_liberty.tcl,$(METAL_HANDOFF_WORK)/liberty_$*.log)

$(METAL_HANDOFF_SPEF) &: $(METAL)/final.odb flow/common/parasitics.tcl flow/common/corner_spef.py
	@mkdir -p $(METAL_HANDOFF_WORK) $(METAL_HANDOFF)
	FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=handoff FLOW_HANDOFF_WORK=$(METAL_HANDOFF_WORK) \
	  $(call layout,flow/common/parasitics.tcl,$(METAL_HANDOFF_WORK)/parasitics.log)
	python3 flow/common/corner_spef.py --typical $(METAL_HANDOFF_WORK)/typical.spef --spread $(METAL_HANDOFF_WORK) \
	  --out $(METAL_HANDOFF)/rast_top | tee $(METAL_HANDOFF_WORK)/corner_spef.log
	rm -f $(addprefix $(METAL_HANDOFF_WORK)/,typical.spef spread_max.spef spread_nom.spef spread_min.spef)

$(METAL_HANDOFF_SDC): $(METAL_HANDOFF)/rast_top.%.sdc: $(METAL)/final.odb $(METAL_HANDOFF_SPEF) $(rast_top_layout_needs) \
  $(foreach mode,$(HANDOFF_MODES),constraints/rast_top.$(mode).sdc) flow/common/handoff_sdc.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$(METAL_HANDOFF) \
	  FLOW_HANDOFF_WORK=$(METAL_HANDOFF_WORK) FLOW_BLOCK_VIEWS=$(BUILD) FLOW_MODE=$(basename $*) FLOW_CORNER=$(subst .,,$(suffix $*)) \
	  $(call layout,flow/common/handoff_sdc.tcl,$(METAL_HANDOFF_WORK)/rast_top.$*.log)
	@tail -1 $(METAL_HANDOFF_WORK)/rast_top.$*.log

$(METAL_HANDOFF)/rast_top_clocks.txt: $(METAL)/final.odb $(METAL_HANDOFF_SPEF) $(METAL_HANDOFF_SDC) scripts/clock_figures.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_HANDOFF_DIR=$(METAL_HANDOFF) FLOW_BLOCK_VIEWS=$(BUILD) \
	    FLOW_CORNER=$$corner FLOW_CLOCK_FIGURES=$@.new \
	    $(call layout,scripts/clock_figures.tcl,$(METAL_HANDOFF_WORK)/clocks_$$corner.log) || exit 1; \
	done
	mv $@.new $@
	cat $@

# The fixed top's abstract must be release 1.3's, so that the chip's floorplan needs no change. The
# check reads the abstracts that make handoff and make all wrote, and rebuilds neither.
.PHONY: check-lef-rast_top_metal_eco
check-lef-rast_top_metal_eco:
	python3 scripts/lef_compare.py $(BUILD)/rast_top/rast_top.lef $(METAL)/views/rast_top.lef

.PHONY: handoff-rast_top_metal_eco
handoff-rast_top_metal_eco: $(METAL_HANDOFF_COPIES) $(METAL_HANDOFF_LIBERTY) $(METAL_HANDOFF_SPEF) $(METAL_HANDOFF_SDC) $(METAL_HANDOFF)/rast_top_clocks.txt

handoff: handoff-rast_top_metal_eco

# Read-back of the fixed top's hand-off views against sign-off's run. The read-back finds a level's views
# under the level's name beside the engine's, so a folder of links gives them that name.
METAL_READBACK_VIEWS := $(METAL_CHECKS)/handoff/views

.PHONY: check-handoff-rast_top_metal_eco
check-handoff-rast_top_metal_eco:
	mkdir -p $(METAL_READBACK_VIEWS)
	ln -sfn $(abspath $(METAL_HANDOFF)) $(METAL_READBACK_VIEWS)/rast_top
	ln -sfn $(abspath $(HANDOFF)/rast_engine) $(METAL_READBACK_VIEWS)/rast_engine
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow typical fast; do \
	    READBACK_LEVEL=rast_top READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_HANDOFF=$(METAL_READBACK_VIEWS) \
	    READBACK_SIGNOFF=$(METAL_SIGNOFF) \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl \
	      > $(METAL_CHECKS)/handoff/rast_top_metal_eco.$$mode.$$corner.log 2>&1 || status=1; \
	    grep -h "^handoff readback\|^Error" $(METAL_CHECKS)/handoff/rast_top_metal_eco.$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Equivalence of the final netlist with the patched RTL. The level rast_top gives the proof its settings,
# top module, clocks and resets, which the ECO keeps; it runs beside the patched synthesis's reference.
$(METAL)/equivalence/final.pass: $(METAL)/final.odb
	$(call equivalence,rast_top,$(METAL)/final.v,$(METAL_FILES))
	touch $@

.PHONY: rast_top_metal_eco-equivalence-final
rast_top_metal_eco-equivalence-final: $(METAL)/equivalence/final.pass

# The locked benches, unpatched, on the patched RTL and both of the fixed top's netlists
.PHONY: check-locked-benches-rast_top_metal_eco
check-locked-benches-rast_top_metal_eco:
	signoff run signoff/rast_top_metal_eco.toml -D bench=rast_top_metal_eco_locked --only bench,gatesim \
	  --out $(SIGNOFF_OUT)/rast_top_metal_eco.locked -j 6
