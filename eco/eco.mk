# Range error ECO on release 1.1's routed top (release 1.2), built in $(ECO)

ECO := $(BUILD)/rast_top_eco
ECO_START := $(BUILD)/rast_top/10_eco.odb
eco_rtl_files := rtl/rast_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv) rtl/top/window_check.sv) rtl/rast_top.sv
ECO_FILES := $(addprefix $(ECO)/,$(eco_rtl_files))

# Registers whose next state the RTL change touches, and new registers with the sibling whose clock,
# reset and scan enable they share (eco/README.rst, Netlist edits)
ECO_DIFFERENCE := \
  --changed 'u_setup.pass_s2[10]' --changed 'u_setup.outside_s1' \
  --changed 'u_error_flags.errors[3]' --changed 'u_error_flags.mask[3]' \
  --changed 'u_ahb_regs.clear_*' --changed 'u_ahb_regs.ahb_hrdata[3]' --changed 'u_ahb_regs.u_sync_range.*' \
  --or-into '\u_setup.pass_s2[10]=\u_setup.outside_s1/Q' \
  --insert '\u_setup.u_window_check=$(ECO)/window_check/synth.v' \
  --sibling 'u_setup.outside_s1=\u_setup.delta_y[14]' \
  --sibling 'u_error_flags.errors[3]=\u_error_flags.errors[2]' \
  --sibling 'u_error_flags.mask[3]=\u_error_flags.mask[2]' \
  --sibling 'u_ahb_regs.clear_pending[3]=\u_ahb_regs.clear_pending[2]' \
  --sibling 'u_ahb_regs.clear_mask[3]=\u_ahb_regs.clear_mask[2]' \
  --sibling 'u_ahb_regs.u_sync_range.first_stage=\u_ahb_regs.u_sync_core.first_stage[20]' \
  --sibling 'u_ahb_regs.u_sync_range.sync_out=\u_ahb_regs.u_sync_core.sync_out[20]'

# Patched copies of the RTL and the top bench
$(ECO)/patch.key: FORCE
	$(call write_key,$@,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)) eco/rtl.patch eco/tb.patch)

$(ECO)/patched.done: $(ECO)/patch.key
	rm -rf $(ECO)/rtl $(ECO)/tb
	cp -r rtl tb $(ECO)/
	cd $(ECO) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

.PHONY: eco-patched
eco-patched: $(ECO)/patched.done

# Synthesis of the patched RTL with the script and settings of release 1.1, which sign-off compares
# the final netlist with. The edits come from the same RTL with the window check left as a box, and
# from the window check synthesized alone against its own timing budget.
$(ECO)/synth.key: $(ECO)/patch.key $(rast_top_needs) FORCE
	$(call write_key,$@,$< tools/synth.tcl tools/eco_synth.tcl eco/window_check.sdc $(rast_top_level_inputs) $(rast_top_needs))

$(ECO)/synth.v: $(ECO)/synth.key $(ECO)/patched.done
	$(call synthesize,rast_top,$(ECO),$(ECO_FILES))

$(ECO)/reference/synth.v: $(ECO)/synth.key $(ECO)/patched.done
	mkdir -p $(@D)
	$(call eco_synthesize,rast_top,$(@D),rast_top,constraints/rast_top.func.sdc,window_check,$(ECO_FILES))

$(ECO)/window_check/synth.v: $(ECO)/synth.key $(ECO)/patched.done
	mkdir -p $(@D)
	$(call eco_synthesize,rast_top,$(@D),window_check,eco/window_check.sdc,,$(ECO)/rtl/top/window_check.sv)

.PHONY: rast_top_eco-synth
rast_top_eco-synth: $(ECO)/synth.v

# Start: release 1.1's routed top before fill, and its netlist
$(ECO)/start.key: $(BUILD)/rast_top/eco.key FORCE
	$(call write_key,$@,$< eco/start.tcl)

$(ECO)/start.v: $(ECO)/start.key $(ECO_START)
	mkdir -p $(ECO)/reports
	ECO_START=$(ECO_START) FLOW_BUILD=$(ECO) $(call layout,eco/start.tcl,$(ECO)/start.log)

# Edits, their placement and routing
$(ECO)/apply.key: $(ECO)/start.key $(ECO)/synth.key FORCE
	$(call write_key,$@,$(ECO)/start.key $(ECO)/synth.key eco/difference.py eco/apply.tcl eco/eco.mk $(rast_top_level_inputs))

$(ECO)/10_eco.odb: $(ECO)/apply.key $(ECO)/start.v $(ECO)/reference/synth.v $(ECO)/window_check/synth.v
	python3 eco/difference.py --patched $(ECO)/reference/synth.v --start $(ECO)/start.v \
	  --out $(ECO)/edits.json $(ECO_DIFFERENCE) > $(ECO)/difference.log || { cat $(ECO)/difference.log; false; }
	head -1 $(ECO)/difference.log
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=eco $(call layout,eco/apply.tcl,$(ECO)/apply.log)
	grep -h "^eco:\|corner:" $(ECO)/apply.log

# Fill, the final database, DEF, netlist and parasitics, and the GDS, as the base flow makes them
$(ECO)/fill.key: $(ECO)/apply.key FORCE
	$(call write_key,$@,$< flow/common/fill.tcl)

$(ECO)/final.odb: $(ECO)/fill.key $(ECO)/10_eco.odb
	FLOW_LEVEL=rast_top FLOW_BUILD=$(ECO) FLOW_STAGE=fill $(call layout,flow/common/fill.tcl,$(ECO)/fill.log)

$(ECO)/gds.key: $(ECO)/fill.key FORCE
	$(call write_key,$@,$< flow/common/gds.py $(call level_setting,rast_top,macro_gds))

$(ECO)/final.gds: $(ECO)/gds.key $(ECO)/final.odb
	$(PYTHON_EXE) flow/common/gds.py --def $(ECO)/final.def --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(call level_setting,rast_top,macro_lefs)) \
	  --gds $(CELL_GDS) $(addprefix --gds ,$(call level_setting,rast_top,macro_gds)) \
	  --top $(call level_setting,rast_top,design_top) --out $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; false; }

.PHONY: rast_top_eco
rast_top_eco: $(ECO)/final.gds $(ECO)/synth.v

all: rast_top_eco

# Mutant 15 of the ECO configuration's draw inverts bit 5 of the window test's upper sum, of which only
# the sign bit is read. Sign-off's mutant proof was undecided on the whole top, so the window check is
# proved equal to its mutant here, and a mutant of the sign bit must fail the same proof.
ECO_PROOF := $(ECO)/mutant_proof

# window_mutant BIT NAME
window_mutant = sed -e 's/module window_check/module window_check_mutant/' \
  -e "s/^\( *high = limit + reach - 17'(coordinate);\)$$/\1 high[$(1)] = ~high[$(1)];/" \
  $(ECO)/rtl/top/window_check.sv > $(ECO_PROOF)/$(2).sv && grep -q 'high\[$(1)\] = ~' $(ECO_PROOF)/$(2).sv

# window_proof NAME
window_proof = printf '%s\n' 'read_slang $(ECO)/rtl/top/window_check.sv $(ECO_PROOF)/$(1).sv' 'proc' 'opt_clean' \
  'miter -equiv -flatten -make_assert window_check window_check_mutant miter' 'hierarchy -top miter' \
  'flatten' 'opt' 'sat -verify -prove-asserts miter' > $(ECO_PROOF)/$(1).ys && \
  yosys -q $(ECO_PROOF)/$(1).ys > $(ECO_PROOF)/$(1).log 2>&1

.PHONY: eco-mutant-proof
eco-mutant-proof: $(ECO)/patched.done
	rm -rf $(ECO_PROOF)
	mkdir -p $(ECO_PROOF)
	$(call window_mutant,5,bit5)
	$(call window_mutant,16,sign)
	$(call window_proof,bit5) || { tail -5 $(ECO_PROOF)/bit5.log; false; }
	if $(call window_proof,sign); then echo "the sign bit's mutant passed the proof"; false; fi
	@echo "window check: mutant 15 (bit 5 of the upper sum) proved equal; the sign bit's mutant fails"
