# Parasitics of the routed database for the hand-off: typical, and the extractions that set the corners' spread
set corners {typical}
source flow/common/setup.tcl
read_db $build/final.odb
set out $::env(FLOW_HANDOFF_WORK)
file mkdir $out

# Typical wires
# The platform's rules are the ones the stages time with, so the typical corner is that extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/typical.spef

# Corner spread
# The kit also has rules for its minimum, nominal and maximum wires. They read more than twice the
# capacitance of the platform's fitted rules, so they are not used as they are. The slow and fast corners
# take the platform's extraction scaled by the ratio of their total capacitance to the nominal one.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
foreach spread {max nom min} {
  extract_parasitics -ext_model_file $kit_rules/ihp-sg13g2.$spread.magic.rules
  write_spef $out/spread_$spread.spef
}
