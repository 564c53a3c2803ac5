# KOWARI-RAST build: synthesis and layout stages for each level, checks and continuous integration

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
STAGES := floorplan scan_swap pdn global_place scan_stitch place cts global_route route eco fill
floorplan_output := 1_floorplan.odb
scan_swap_output := 2_scan_swap.odb
pdn_output := 3_pdn.odb
global_place_output := 4_global_place.odb
scan_stitch_output := 5_scan_stitch.odb
place_output := 6_place.odb
cts_output := 7_cts.odb
global_route_output := 8_global_route.odb
route_output := 9_route.odb
eco_output := 10_eco.odb
fill_output := final.odb

# Levels
LEVELS := rast_engine rast_top
rast_engine_last := views
rast_engine_needs :=
rast_engine_layout_needs :=
rast_top_last := views
rast_top_needs := $(BUILD)/rast_engine/synthesis_views/views.done
rast_top_layout_needs := $(BUILD)/rast_engine/views.done

.PHONY: all
all: $(foreach level,$(LEVELS),$(level)-$($(level)_last))

# Platform views and the kit's layouts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# A list that a level's settings hold, as make reads it
level_setting = $(shell printf 'source flow/%s/settings.tcl\nputs [join $$%s]\n' $(1) $(2) | FLOW_STAGE=gds tclsh)

# RTL files of a level, in the order of its design description
design_files = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("designs/$(1).json"))["files"] for f in sorted(glob.glob(p))))')

# Keys
# A key holds the hash of a stage's inputs and of the key before it. Make rewrites it on every call
# but replaces the file only when the hash differs, so only a change of content runs a stage again.
define write_key
@mkdir -p $(dir $(1))
@{ echo '$(TOOL_VERSIONS)'; cat $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# level_rules LEVEL
define level_rules
$(1)_build := $(BUILD)/$(1)
$(1)_files := $$(call design_files,$(1))
$(1)_level_inputs := flow/$(1)/settings.tcl $$(wildcard constraints/$(1).*.sdc) flow/common/setup.tcl tools/layout_session.tcl

# Synthesis
$$($(1)_build)/synth.key: $$($(1)_needs) FORCE
	$$(call write_key,$$@,designs/$(1).json $$($(1)_files) tools/synth.tcl $$($(1)_level_inputs) $$($(1)_needs))

$$($(1)_build)/synth.v: $$($(1)_build)/synth.key
	$$(call synthesize,$(1),$$($(1)_build),$$($(1)_files))

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_build)/synth.v

# Layout stages, each on the one before
$(1)_previous := synth
$(1)_previous_output := synth.v
$$(foreach stage,$(STAGES),$$(eval $$(call stage_rules,$(1),$$(stage))))

# GDS of the final database, with the kit's cells, the SRAMs and the hardened blocks merged in
$$($(1)_build)/gds.key: $$($(1)_build)/fill.key FORCE
	$$(call write_key,$$@,$$< flow/common/gds.py $$(call level_setting,$(1),macro_gds))

$$($(1)_build)/final.gds: $$($(1)_build)/gds.key $$($(1)_build)/final.odb
	$$(PYTHON_EXE) flow/common/gds.py --def $$($(1)_build)/final.def --map $$(PLATFORM)/sg13g2.map \
	  --lef $$(PLATFORM)/lef/sg13g2_tech.lef --lef $$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $$(addprefix --lef ,$$(call level_setting,$(1),macro_lefs)) \
	  --gds $$(CELL_GDS) $$(addprefix --gds ,$$(call level_setting,$(1),macro_gds)) \
	  --top $$(call level_setting,$(1),design_top) --out $$@ > $$($(1)_build)/gds.log 2>&1 || { tail -20 $$($(1)_build)/gds.log; false; }

.PHONY: $(1)-gds
$(1)-gds: $$($(1)_build)/final.gds

# Files that the fill stage and the views write beside their outputs, so that a clean build makes
# them before any rule that reads them
$$($(1)_build)/final.def $$($(1)_build)/final.v: $$($(1)_build)/final.odb ;
$$($(1)_build)/$(1).lef: $$($(1)_build)/views.done ;

# Block views, one session a corner. Their hashes go into views.done, which the keys of a level
# above read. The level above synthesizes against the views of the placed block, so that its
# synthesis need not wait for routing, and lays out against those of the routed block.
$$($(1)_build)/views.key: $$($(1)_build)/gds.key FORCE
	$$(call write_key,$$@,$$< flow/common/views.tcl $$($(1)_level_inputs))

$$($(1)_build)/views.done: $$($(1)_build)/views.key $$($(1)_build)/final.gds
	$$(call block_views,$(1),final.odb,$$($(1)_build))
	cd $$($(1)_build) && sha256sum $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_slow.latency $(1)_fast.latency final.gds > views.done

$$($(1)_build)/synthesis_views/views.key: $$($(1)_build)/place.key FORCE
	$$(call write_key,$$@,$$< flow/common/views.tcl $$($(1)_level_inputs))

$$($(1)_build)/synthesis_views/views.done: $$($(1)_build)/synthesis_views/views.key $$($(1)_build)/6_place.odb
	$$(call block_views,$(1),6_place.odb,$$($(1)_build)/synthesis_views)
	cd $$($(1)_build)/synthesis_views && sha256sum $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib > views.done

.PHONY: $(1)-views $(1)-synthesis_views
$(1)-views: $$($(1)_build)/views.done
$(1)-synthesis_views: $$($(1)_build)/synthesis_views/views.done

# Equivalence of the stitched netlist with the RTL
$$($(1)_build)/equivalence/pass: $$($(1)_build)/5_scan_stitch.odb
	$$(call equivalence,$(1),$$($(1)_build)/5_scan_stitch.v,$$($(1)_files))
	touch $$@

.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_build)/equivalence/pass

# Equivalence of the final netlist with the RTL, which proves the product registers that sign-off's
# RTL comparison leaves to random runs
$$($(1)_build)/equivalence/final.pass: $$($(1)_build)/final.odb
	$$(call equivalence,$(1),$$($(1)_build)/final.v,$$($(1)_files))
	touch $$@

.PHONY: $(1)-equivalence-final
$(1)-equivalence-final: $$($(1)_build)/equivalence/final.pass
endef

# block_views LEVEL DATABASE FOLDER
define block_views
@mkdir -p $(3)
for corner in slow typical fast; do \
  FLOW_LEVEL=$(1) FLOW_BUILD=$($(1)_build) FLOW_STAGE=views FLOW_CORNER=$$corner FLOW_VIEWS_FROM=$(2) FLOW_VIEWS_DIR=$(3) \
    $(call layout,flow/common/views.tcl,$(3)/views_$$corner.log) || exit 1; \
done
endef

# stage_rules LEVEL STAGE
# The floorplan also waits for the views of the blocks that the level lays out. Scan stitching and
# placement also read the buffer tree procs.
define stage_rules
$$($(1)_build)/$(2).key: $$($(1)_build)/$$($(1)_previous).key $$(if $$(filter floorplan,$(2)),$$($(1)_layout_needs)) FORCE
	$$(call write_key,$$@,$$< flow/common/$(2).tcl $$(wildcard flow/$(1)/$(2).tcl flow/$(1)/$(2)_*.tcl flow/$(1)/pre_$(2).tcl flow/$(1)/post_$(2).tcl) $$($(1)_level_inputs) $$(if $$(filter scan_stitch place,$(2)),flow/common/trees.tcl) $$(if $$(filter floorplan,$(2)),$$($(1)_layout_needs)))

$$($(1)_build)/$$($(2)_output): $$($(1)_build)/$(2).key $$($(1)_build)/$$($(1)_previous_output)
	FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_build) FLOW_STAGE=$(2) $$(call layout,flow/common/$(2).tcl,$$($(1)_build)/$(2).log)

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_build)/$$($(2)_output)

$(1)_previous := $(2)
$(1)_previous_output := $$($(2)_output)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Hand-off views of each level: GDS, abstract LEF, Liberty, the final netlist with its scan chains,
# parasitics of each corner and constraints of each mode at each corner, and the clock figures
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

# handoff_rules LEVEL
define handoff_rules
$(1)_handoff := $$(HANDOFF)/$(1)
$(1)_handoff_work := $$($(1)_build)/handoff
$(1)_handoff_spef := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_handoff)/$(1)_$$(corner).spef)
$(1)_handoff_sdc := $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_handoff)/$(1).$$(mode).$$(corner).sdc))
$(1)_handoff_copies := $$(addprefix $$($(1)_handoff)/$(1),.gds .lef .v)
$(1)_handoff_liberty := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_handoff)/$(1)_$$(corner).lib)

$$($(1)_handoff)/$(1).gds: $$($(1)_build)/final.gds
$$($(1)_handoff)/$(1).v: $$($(1)_build)/final.v
$$($(1)_handoff)/$(1).lef: $$($(1)_build)/views.done
$$($(1)_handoff_copies):
	@mkdir -p $$(@D)
	cp $$(if $$(filter %.lef,$$@),$$($(1)_build)/$$(notdir $$@),$$<) $$@

# Timing models on each corner's parasitics and the Liberty that sign-off reads. The block views that
# the level above lays out against come from the nominal extraction and the kit's newer cell Liberty.
$$($(1)_handoff_liberty): $$($(1)_handoff)/$(1)_%.lib: $$($(1)_build)/final.odb $$($(1)_handoff_spef) \
  $$(foreach block,$$(call level_setting,$(1),hard_blocks),$$(HANDOFF)/$$(block)/$$(block)_%.lib) \
  constraints/$(1).func.sdc flow/common/handoff_liberty.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_build) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$$($(1)_handoff) \
	  FLOW_HANDOFF_WORK=$$($(1)_handoff_work) FLOW_BLOCK_VIEWS=$$(HANDOFF) FLOW_CORNER=$$* \
	  $$(call layout,flow/common/handoff_liberty.tcl,$$($(1)_handoff_work)/liberty_$$*.log)

# Parasitics: one extraction with the platform's rules, and the kit's spread for the slow and fast corners
$$($(1)_handoff_spef) &: $$($(1)_build)/final.odb flow/common/parasitics.tcl flow/common/corner_spef.py
	@mkdir -p $$($(1)_handoff_work)
	FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_build) FLOW_STAGE=handoff FLOW_HANDOFF_WORK=$$($(1)_handoff_work) \
	  $$(call layout,flow/common/parasitics.tcl,$$($(1)_handoff_work)/parasitics.log)
	python3 flow/common/corner_spef.py --typical $$($(1)_handoff_work)/typical.spef --spread $$($(1)_handoff_work) \
	  --out $$($(1)_handoff)/$(1) | tee $$($(1)_handoff_work)/corner_spef.log
	rm -f $$(addprefix $$($(1)_handoff_work)/,typical.spef spread_max.spef spread_nom.spef spread_min.spef)

# Constraints, one session for each mode and corner on that corner's parasitics
$$($(1)_handoff_sdc): $$($(1)_handoff)/$(1).%.sdc: $$($(1)_build)/final.odb $$($(1)_handoff_spef) $$($(1)_layout_needs) \
  $$(foreach mode,$$(HANDOFF_MODES),constraints/$(1).$$(mode).sdc) flow/common/handoff_sdc.tcl flow/common/handoff_libs.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_build) FLOW_STAGE=handoff FLOW_HANDOFF_DIR=$$($(1)_handoff) \
	  FLOW_HANDOFF_WORK=$$($(1)_handoff_work) FLOW_BLOCK_VIEWS=$$(BUILD) FLOW_MODE=$$(basename $$*) FLOW_CORNER=$$(subst .,,$$(suffix $$*)) \
	  $$(call layout,flow/common/handoff_sdc.tcl,$$($(1)_handoff_work)/$(1).$$*.log)
	@tail -1 $$($(1)_handoff_work)/$(1).$$*.log

# Clock insertion delay and skew at each corner, for the integration notes
$$($(1)_handoff)/$(1)_clocks.txt: $$($(1)_build)/final.odb $$($(1)_handoff_spef) $$($(1)_handoff_sdc) scripts/clock_figures.tcl
	rm -f $$@.new
	for corner in $$(HANDOFF_CORNERS); do \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_build) FLOW_HANDOFF_DIR=$$($(1)_handoff) FLOW_BLOCK_VIEWS=$$(BUILD) \
	    FLOW_CORNER=$$$$corner FLOW_CLOCK_FIGURES=$$@.new \
	    $$(call layout,scripts/clock_figures.tcl,$$($(1)_handoff_work)/clocks_$$$$corner.log) || exit 1; \
	done
	mv $$@.new $$@
	cat $$@

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_handoff_copies) $$($(1)_handoff_liberty) $$($(1)_handoff_spef) $$($(1)_handoff_sdc) $$($(1)_handoff)/$(1)_clocks.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Release 1.4 hands off the engine and the fixed top (eco/metal_checks.mk)
.PHONY: handoff
handoff: handoff-rast_engine

# Layout pictures for the documents, drawn from each level's final layout: the placement coloured
# by unit, and cells of no unit by kind, with the SRAMs and engines outlined (LEVEL_placement.png,
# and LEVEL.png at the README's size), and the routing with a colour and a panel for each metal
# (LEVEL_routing.png).
rast_engine_routing_width := 1400
rast_top_routing_width := 2000

# picture KIND LEVEL WIDTH
picture = $(PYTHON_EXE) flow/common/picture.py --picture $(1) --level $(2) --width $(3) \
  --def $(BUILD)/$(2)/final.def --gds $(BUILD)/$(2)/final.gds --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(addprefix --lef ,$(call level_setting,$(2),macro_lefs)) --out $@

$(foreach level,$(LEVELS),doc/images/$(level).png): doc/images/%.png: $(BUILD)/%/final.def flow/common/picture.py
	$(call picture,placement,$*,800)

$(foreach level,$(LEVELS),doc/images/$(level)_placement.png): doc/images/%_placement.png: $(BUILD)/%/final.def flow/common/picture.py
	$(call picture,placement,$*,1400)

$(foreach level,$(LEVELS),doc/images/$(level)_routing.png): doc/images/%_routing.png: $(BUILD)/%/final.gds $(BUILD)/%/final.def flow/common/picture.py
	$(call picture,routing,$*,$($*_routing_width))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png doc/images/$(level)_placement.png doc/images/$(level)_routing.png)

# Checks
SIGNOFF_OUT := $(BUILD)/signoff_runs
include scripts/checks.mk

# Cells, area, registers and workload power by unit
include scripts/accounting.mk

# Sign-off of release 1.4 from a clean build: the engine, release 1.3's top as the fix's start, and the
# fixed top. The engine is signed off first, since the top's run reads the engine's. Then come the
# project's own checks on the engine and on the fixed top, the read-back of the hand-off views, the
# start against release 1.3's digests and the masks that the fix changes. Every step runs; the
# target fails if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) all handoff
	status=0; \
	signoff run signoff/rast_engine.toml --out $(SIGNOFF_OUT)/rast_engine -j 6 || status=1; \
	signoff run signoff/rast_top_metal_eco.toml --out $(METAL_SIGNOFF) -j 6 || status=1; \
	$(MAKE) -k check-fanout check-stage-balance check-floorplan-rast_engine check-scan-rast_engine \
	  check-reset-rast_engine check-setup checks-rast_top_metal_eco check-flat-timing-rast_top_metal_eco \
	  check-ir-budget-rast_top_metal_eco check-handoff-rast_engine check-handoff-rast_top_metal_eco \
	  check-lef-rast_top_metal_eco check-release-1-3 check-masks check-locked-benches-rast_top_metal_eco || status=1; \
	$(MAKE) -k rast_engine-equivalence-final rast_top_metal_eco-equivalence-final window-check-proof || status=1; \
	exit $$status

# Continuous integration. The top's function checks, release 1.3's and the fixed top's on the patched
# copies, run beside the rest, so that three four-thread runs share the machine. The third lane takes
# the engine's function checks, the model, the window check's proof and the setup bench, then each
# level's flow through scan stitching after global placement, its equivalence with the RTL, sign-off's
# early checks and the floorplan targets. The top's early check reads the placed engine's views. Every
# lane runs to its end, and the target fails if any step failed.
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/rast_top.function > $(BUILD)/ci/rast_top.function.log 2>&1 & top_function=$$!; \
	{ $(MAKE) metal-patched && \
	  signoff run signoff/rast_top_metal_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(SIGNOFF_OUT)/rast_top_metal_eco.function; } > $(BUILD)/ci/rast_top_metal_eco.function.log 2>&1 & metal_function=$$!; \
	status=0; \
	signoff run signoff/rast_engine.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/rast_engine.function || status=1; \
	$(MAKE) -k model-test window-check-proof check-setup || status=1; \
	{ $(MAKE) rast_engine-scan_stitch rast_engine-equivalence rast_engine-synthesis_views && \
	  signoff run signoff/rast_engine.toml --early $(rast_engine_build)/5_scan_stitch.def \
	    --out $(SIGNOFF_OUT)/rast_engine.early && \
	  $(MAKE) check-floorplan-rast_engine && \
	  $(MAKE) rast_top-scan_stitch rast_top-equivalence && \
	  signoff run signoff/rast_top.toml --early $(rast_top_build)/5_scan_stitch.def \
	    -D engine=$(rast_engine_build)/synthesis_views --out $(SIGNOFF_OUT)/rast_top.early && \
	  $(MAKE) check-floorplan-rast_top; } || status=1; \
	wait $$top_function || status=1; \
	wait $$metal_function || status=1; \
	cat $(BUILD)/ci/rast_top.function.log $(BUILD)/ci/rast_top_metal_eco.function.log; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(METAL)

# Release 1.4: stop on error as a metal-only ECO on release 1.3's routed top
include eco/metal.mk
