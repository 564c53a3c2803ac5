# Tool commands for the Makefile

THREADS := 4

# Versions go into every stage key, so a new tool release runs the flow again.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# synthesize LEVEL OUT FILES
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; false; }

# layout STAGE-SCRIPT LOG, with FLOW_LEVEL, FLOW_BUILD and FLOW_STAGE in the environment
layout = laypnr -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

# Four-state simulation of a file list and a bench, for the project's reset check
FOUR_STATE_SIMULATOR := poppy sim -f {files} --top {top}

# equivalence LEVEL NETLIST FILES
equivalence = tools/equivalence.sh $(1) $(2) $(3)

# Session additions the layout scripts source, kept here because they use the router's own commands
export FLOW_TOOL_SETUP := tools/layout_session.tcl

# Bench builds for the project's bench monitor check, which take Verilator's options
BENCH_COMPILER := poppy verilate

# unit_synthesize LEVEL OUT FILES: synthesis with the module hierarchy kept, for the unit accounting
unit_synthesize = gatesyn tools/unit_synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; false; }

# Zero-delay simulation of a netlist and its bench with a VCD of every pin, for the workload power by unit
WORKLOAD_SIMULATOR := poppy sim -f {files} --top {top} -nospecify -vcd {vcd}

# Unit benches: unit_bench FILE-LIST TOP PLUSARGS
unit_bench = poppy sim -f $(1) --top $(2) $(3)

# eco_synthesize LEVEL OUT TOP SDC BOXES FILES: a part of a level for an ECO's netlist edits
eco_synthesize = gatesyn tools/eco_synth.tcl $(1) $(2) $(3) $(4) '$(5)' $(6) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; false; }

# metal_patch_synthesize TOP OUT KINDS FILES: an ECO's cones on the spare kinds of a routed layout
metal_patch_synthesize = gatesyn tools/metal_patch_synth.tcl $(1) $(2) '$(3)' $(4) > $(2).log 2>&1 || { tail -40 $(2).log; false; }
