# deliberate test bug: the first stage of the stop-on-error synchronizer moves to the end of its chain
set ::env(CHECK_LEVEL) rast_top
set ::env(CHECK_LAYOUT) build/rast_top_metal_eco/final.def
source scripts/layout.tcl

set file [open build/rast_top_metal_eco/reports/used_spare_flops.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 1] eq "first_stage"} {
    set stage [lindex $line 0]
  }
}
close $file
set flop [$block findInst $stage]
set scan_in [[$flop findITerm SCD] getNet]
set output [[$flop findITerm Q] getNet]

# The flop leaves the middle of its chain
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $scan_in
  }
}

# and ends the chain: the port that the chain ended on follows the first stage. The chain is followed
# through scan inputs, and through a buffer only where the scan path goes on behind it.
proc scan_next {net flop} {
  set buffered {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $flop} continue
    if {$pin eq "SCD"} {
      return [[$inst findITerm Q] getNet]
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend buffered [[$inst findITerm X] getNet]
    }
  }
  foreach next $buffered {
    set ports [lsearch -all -inline [lmap bterm [$next getBTerms] {$bterm getName}] scan_out*]
    if {[llength $ports] || "SCD" in [lmap iterm [$next getITerms] {[$iterm getMTerm] getName}]} {
      return $next
    }
  }
  return "NULL"
}
set net $scan_in
set port "NULL"
while {1} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set port $bterm
    }
  }
  if {$port ne "NULL"} break
  set net [scan_next $net $flop]
  if {$net eq "NULL"} {
    error "the chain after $stage ends on no port"
  }
}
set flop_scan_in [$flop findITerm SCD]
$flop_scan_in disconnect
$flop_scan_in connect $net
$port disconnect
$port connect $output
write_def $layout
puts "moved $stage to the end of the chain of [$port getName]"
