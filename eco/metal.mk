# Release 1.4: stop on error (CONTROL bit 1) as a metal-only ECO on release 1.3's routed top, built in
# $(METAL). The start is the top that HEAD's make builds from release 1.3's scripts.

METAL := $(BUILD)/rast_top_metal_eco
METAL_START := $(BUILD)/rast_top
metal_rtl_files := rtl/rast_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/rast_top.sv
METAL_FILES := $(addprefix $(METAL)/,$(metal_rtl_files))
METAL_PATCHES := eco/rtl.patch eco/tb.patch eco/doc.patch
METAL_CONES := eco/stop_on_error_cones.sv
METAL_CUTS := eco/stop_on_error_cuts.json
METAL_SPARE_KINDS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_1

# Patched copies of the RTL, the benches and test cases, and the interface and specification
$(METAL)/patch.key: FORCE
	$(call write_key,$@,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/cases/* doc/interface.rst doc/specification.rst)) $(METAL_PATCHES))

$(METAL)/patched.done: $(METAL)/patch.key
	rm -rf $(METAL)/rtl $(METAL)/tb $(METAL)/tests $(METAL)/doc
	mkdir -p $(METAL)/tests $(METAL)/doc
	cp -r rtl tb $(METAL)/
	cp -r tests/cases $(METAL)/tests/
	cp doc/interface.rst doc/specification.rst $(METAL)/doc/
	for patch in $(METAL_PATCHES); do \
	  (cd $(METAL) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

.PHONY: metal-patched
metal-patched: $(METAL)/patched.done

# Synthesis of the patched RTL with release 1.3's script and settings, which sign-off compares the
# final netlist with
$(METAL)/synth.key: $(METAL)/patch.key $(rast_top_needs) FORCE
	$(call write_key,$@,$< tools/synth.tcl $(rast_top_level_inputs) $(rast_top_needs))

$(METAL)/synth.v: $(METAL)/synth.key $(METAL)/patched.done
	$(call synthesize,rast_top,$(METAL),$(METAL_FILES))

# The changed cones on the spare kinds, and their mapping onto the spares of release 1.3's top
$(METAL)/map.key: $(METAL_START)/fill.key FORCE
	$(call write_key,$@,$< $(METAL_CONES) $(METAL_CUTS) eco/spare_map.py tools/metal_patch_synth.tcl eco/metal.mk)

$(METAL)/cones.v: $(METAL)/map.key
	$(call metal_patch_synthesize,stop_on_error_cones,$@,$(METAL_SPARE_KINDS),$(METAL_CONES))

$(METAL)/edits.tcl: $(METAL)/cones.v $(METAL_START)/final.def
	mkdir -p $(METAL)/reports
	python3 eco/spare_map.py --netlist $(METAL_START)/final.v --def $(METAL_START)/final.def --cones $< \
	  --cuts $(METAL_CUTS) --out $(METAL)/edits.json > $(METAL)/reports/spare_map.txt || { cat $(METAL)/reports/spare_map.txt; false; }
	python3 -c 'import json; print("\n".join(json.load(open("$(METAL)/edits.json"))["touched"]))' > $(METAL)/touched.txt
	python3 -c 'import json; print("\n".join(json.load(open("$(METAL)/edits.json"))["spares"].values()))' > $(METAL)/reports/spare_use.txt
	cp $(METAL)/edits_flops.txt $(METAL)/reports/used_spare_flops.txt
	tail -1 $(METAL)/reports/spare_map.txt

# Edits, routing of the touched nets with every other wire held, the splice and the fixed top
$(METAL)/layout.key: $(METAL)/map.key FORCE
	$(call write_key,$@,$< eco/metal_session.tcl eco/metal_edit.tcl eco/metal_route.tcl eco/splice_def.py eco/metal_finish.tcl $(rast_top_level_inputs))

$(METAL)/final.odb: $(METAL)/layout.key $(METAL)/edits.tcl
	ECO_START_DEF=$(METAL_START)/final.def ECO_EDITS=$(METAL)/edits.tcl FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=eco \
	  $(call layout,eco/metal_edit.tcl,$(METAL)/edit.log)
	ECO_EDITS=$(METAL)/edits.tcl FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=eco \
	  $(call layout,eco/metal_route.tcl,$(METAL)/route.log)
	python3 eco/splice_def.py --edited $(METAL)/1_edited.def --routed $(METAL)/2_routed_touched.def \
	  --touched $(METAL)/touched.txt --out $(METAL)/3_spliced.def
	ECO_EDITS=$(METAL)/edits.tcl FLOW_LEVEL=rast_top FLOW_BUILD=$(METAL) FLOW_STAGE=fill \
	  $(call layout,eco/metal_finish.tcl,$(METAL)/finish.log)
	grep -h "^eco:\|corner:" $(METAL)/edit.log $(METAL)/route.log $(METAL)/finish.log

# Files that the mapping and the finish write beside their outputs, so that a clean build makes them
# before any rule that reads them
$(METAL)/touched.txt $(METAL)/edits.json $(METAL)/reports/spare_use.txt $(METAL)/reports/used_spare_flops.txt: $(METAL)/edits.tcl ;
$(METAL)/final.def $(METAL)/final.v: $(METAL)/final.odb ;

$(METAL)/final.gds: $(METAL)/final.odb
	$(PYTHON_EXE) flow/common/gds.py --def $(METAL)/final.def --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(call level_setting,rast_top,macro_lefs)) \
	  --gds $(CELL_GDS) $(addprefix --gds ,$(call level_setting,rast_top,macro_gds)) \
	  --top $(call level_setting,rast_top,design_top) --out $@ > $(METAL)/gds.log 2>&1 || { tail -20 $(METAL)/gds.log; false; }

.PHONY: rast_top_metal_eco
rast_top_metal_eco: $(METAL)/final.gds $(METAL)/synth.v

all: rast_top_metal_eco

# The start: release 1.3's final DEF, GDS and netlists as HEAD builds them, against the digests of
# release 1.3's own build
.PHONY: check-release-1-3
check-release-1-3:
	python3 scripts/release_digests.py --build $(BUILD) --check runs/release_1_3_digests.csv

# Masks that the fix changes: a layer-by-layer comparison of the fixed top's GDS with release 1.3's.
# Only the metal and via layers that the fix's nets run on may differ.
METAL_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

# The check reads the files as they are, so that it judges what the build left and never rebuilds them.
.PHONY: check-masks
check-masks:
	$(PYTHON_EXE) scripts/mask_compare.py --threads $(THREADS) $(addprefix --allow ,$(METAL_MASKS)) \
	  --csv $(METAL)/reports/masks.csv $(METAL_START)/final.gds $(METAL)/final.gds | tee $(METAL)/reports/masks.txt
include eco/metal_checks.mk
include eco/pictures.mk
