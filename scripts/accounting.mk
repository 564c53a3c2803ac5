# Unit accounting of each level: cells, area and registers from a synthesis that keeps the module
# hierarchy, and power by unit at the typical corner from a simulation of that netlist in the workload
# run that sign-off's power check takes

ACCOUNTING := $(BUILD)/accounting
KIT_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACCOUNTING_CELLS := $(KIT_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SRAM macros of a level, as its design description lists them, and their Liberty at a corner
level_srams = $(shell python3 -c 'import json; print(" ".join(m for m in json.load(open("designs/$(1).json"))["macros"] if m.startswith("RM_")))')
sram_liberty = $(foreach macro,$(call level_srams,$(1)),$(KIT_LIBRARY)/sg13g2_sram/lib/$(macro)_$(2).lib)

# The top counts its SRAM wrappers, clock gates and synchronizers as one unit, and each engine
# with the totals of the engine's own accounting.
rast_engine_accounting_options :=
rast_top_accounting_options := --wrappers --block rast_engine --block-figures rast_engine=$(ACCOUNTING)/rast_engine.csv
rast_engine_accounting_needs :=
rast_top_accounting_needs := $(ACCOUNTING)/rast_engine.csv

# Spares that the top's metal fix uses, one instance name a line, once its run has written the list.
# Without it every spare of the layout counts as left.
SPARE_USE ?= $(wildcard $(BUILD)/rast_top_metal_eco/reports/spare_use.txt)
rast_top_accounting_options += $(addprefix --spare-use ,$(SPARE_USE))
rast_top_accounting_needs += $(SPARE_USE)

# The top's workload runs its engines as RTL, and times them by the views that its synthesis reads.
rast_engine_activity_options :=
rast_top_activity_options := --block designs/rast_engine.json
rast_engine_power_liberty :=
rast_top_power_liberty := $(BUILD)/rast_engine/synthesis_views/rast_engine_typical.lib
POWER_CELLS := $(KIT_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

bench_top = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))["bench"]["top"])')
bench_files = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("designs/$(1).json"))["bench"]["files"] for f in sorted(glob.glob(p))))')

.PHONY: accounting $(foreach level,$(LEVELS),accounting-$(level))
accounting: $(foreach level,$(LEVELS),accounting-$(level))

# accounting_rules LEVEL
define accounting_rules
$$(ACCOUNTING)/$(1)/units.v: $$($(1)_build)/synth.v $$($(1)_files) tools/unit_synth.tcl flow/$(1)/settings.tcl
	@mkdir -p $$(@D)
	$$(call unit_synthesize,$(1),$$(@D),$$($(1)_files))

$$(ACCOUNTING)/$(1)/activity/workload.vcd: $$(ACCOUNTING)/$(1)/units.v $$(call bench_files,$(1)) designs/$(1).json \
  signoff/$(1).toml scripts/workload_activity.py
	python3 scripts/workload_activity.py --design designs/$(1).json --configuration signoff/$(1).toml \
	  --simulator '$$(WORKLOAD_SIMULATOR)' --netlist $$< $$($(1)_activity_options) --out $$(@D)

$$(ACCOUNTING)/$(1)/power.txt: $$(ACCOUNTING)/$(1)/units.v $$(ACCOUNTING)/$(1)/activity/workload.vcd scripts/unit_power.tcl
	POWER_NETLIST=$$< POWER_TOP=$(1) POWER_REPORT=$$@ POWER_SDC=constraints/$(1).func.sdc \
	  POWER_LIBERTY="$$(POWER_CELLS) $$(call sram_liberty,$(1),typ_1p20V_25C) $$($(1)_power_liberty)" \
	  POWER_SCOPE=$$(call bench_top,$(1))/dut POWER_VCD=$$(ACCOUNTING)/$(1)/activity/workload.vcd \
	  sta -no_init -no_splash -threads $$(THREADS) -exit scripts/unit_power.tcl > $$(ACCOUNTING)/$(1)/power.log 2>&1 \
	  || { tail -20 $$(ACCOUNTING)/$(1)/power.log; rm -f $$@; false; }
	@grep "^unit power" $$(ACCOUNTING)/$(1)/power.log

# Spare cells, their trees and decap exist only in the layout, so they are counted from the routed DEF, apart
# from the units.
$$(ACCOUNTING)/$(1).csv: $$(ACCOUNTING)/$(1)/units.v $$(ACCOUNTING)/$(1)/power.txt $$($(1)_accounting_needs) scripts/unit_accounting.py \
  $$($(1)_build)/final.odb
	python3 scripts/unit_accounting.py --level $(1) --top $(1) --netlist $$< \
	  --liberty $$(ACCOUNTING_CELLS) $$(addprefix --liberty ,$$(call sram_liberty,$(1),slow_1p08V_125C)) --macro 'RM_*' \
	  $$($(1)_accounting_options) --flat-counts $$($(1)_build)/synth_counts.txt --layout $$($(1)_build)/final.def \
	  --power $$(ACCOUNTING)/$(1)/power.txt --csv $$@ --table $$(ACCOUNTING)/$(1).txt

accounting-$(1): $$(ACCOUNTING)/$(1).csv
endef
$(foreach level,$(LEVELS),$(eval $(call accounting_rules,$(level))))
