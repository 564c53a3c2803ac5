# Unit accounting of each level: cells, area and registers from a synthesis that keeps the module
# hierarchy, and workload power by unit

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

.PHONY: accounting $(foreach level,$(LEVELS),accounting-$(level))
accounting: $(foreach level,$(LEVELS),accounting-$(level))

# accounting_rules LEVEL
define accounting_rules
$$(ACCOUNTING)/$(1)/units.v: $$($(1)_build)/synth.v $$($(1)_files) tools/unit_synth.tcl flow/$(1)/settings.tcl
	@mkdir -p $$(@D)
	$$(call unit_synthesize,$(1),$$(@D),$$($(1)_files))

$$(ACCOUNTING)/$(1).csv: $$(ACCOUNTING)/$(1)/units.v $$($(1)_accounting_needs) scripts/unit_accounting.py
	python3 scripts/unit_accounting.py --level $(1) --top $(1) --netlist $$< \
	  --liberty $$(ACCOUNTING_CELLS) $$(addprefix --liberty ,$$(call sram_liberty,$(1),slow_1p08V_125C)) --macro 'RM_*' \
	  $$($(1)_accounting_options) --flat-counts $$($(1)_build)/synth_counts.txt \
	  --csv $$@ --table $$(ACCOUNTING)/$(1).txt

accounting-$(1): $$(ACCOUNTING)/$(1).csv
endef
$(foreach level,$(LEVELS),$(eval $(call accounting_rules,$(level))))
