# Scan flop swap: every flop becomes its scan twin, with its scan enable on scan_en
source flow/common/setup.tcl
open_stage 1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the level has no scan_en net"
}

# The master's pins differ, so each flop is built again under its own name on the same nets.
# The scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_dfrbpq_} $name sg13g2_sdfrbpq_ twin]} {
    continue
  }
  set flop [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${flop}_plain
  set scan [odb::dbInst_create $block [$db findMaster $twin] $flop]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbp_|dlh|dll)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

report_design_area
save_stage 2_scan_swap.odb
