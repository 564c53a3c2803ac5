# Parasitics of the routed database for the hand-off: typical, and the extractions that set the corners' spread
set corners {typical}
source flow/common/setup.tcl
read_db $build/final.odb
set out $::env(FLOW_HANDOFF_WORK)
file mkdir $out

# Via resistance
# Each layout session loads the platform's wire model, which sets the cuts from Via1 up to a tenth of the
# technology LEF's resistance and leaves that in the database. The extraction puts back the LEF's value of
# every cut layer, which the sign-off extraction also uses. With the model's vias the top's clock tree read
# about 0.1 ns faster than at sign-off.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cuts {}
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END } $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE ([0-9.Ee+-]+) ;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $tech_lef
foreach {layer ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
    error "technology LEF resistance for $layer, which the database has as no cut layer"
  }
  puts [format "via resistance %s: %.3f ohm in the database, %.3f ohm from the technology LEF" \
    $layer [$tech_layer getResistance] $ohms]
  $tech_layer setResistance $ohms
}
if {![dict exists $cuts Via1]} {
  error "no cut resistance read from the technology LEF"
}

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
