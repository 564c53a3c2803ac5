# Metal-only ECO, netlist edits on the routed top: spare pins leave their ties and join the fix's nets,
# and every net whose pins change loses its wires
source flow/common/setup.tcl
source eco/metal_session.tcl

read_layout $::env(ECO_START_DEF)
set block [ord::get_db_block]

set edits [dict create]
source $::env(ECO_EDITS)

# New nets
foreach name [dict get $edits new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the start layout"
  }
  odb::dbNet_create $block $name
}

# Pins
set cells_before [llength [$block getInsts]]
foreach connection [dict get $edits connections] {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin_name or net $net_name"
  }
  $iterm disconnect
  $iterm connect $net
}

# Wires of the touched nets
# Each touched net is routed again whole. Keeping the wires of nets that only gain a pin, with the new
# pins routed as a branch, left router violations at the joins (runs/metal_eco_1_4.rst).
set routed 0
foreach name [dict get $edits touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}

# Spare outputs that handed their driver to a new net are left with no pin
foreach name [dict get $edits emptied] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "net $name still has pins"
  }
  odb::dbNet_destroy $net
}

if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the number of cells"
}
puts [format "eco: %d pin connections, %d new nets, %d touched nets (%d had wires), %d emptied nets removed" \
  [llength [dict get $edits connections]] [llength [dict get $edits new_nets]] [llength [dict get $edits touched]] \
  $routed [llength [dict get $edits emptied]]]

write_def $build/1_edited.def
