# Read-back of the hand-off views of one level, mode and corner in a plain timer session: every file must
# load without a warning, and the worst slacks must agree with the sign-off run's
package require json

set level $::env(READBACK_LEVEL)
# The top's settings loop over the corners, so the corner is read after them.
source flow/$level/settings.tcl
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff $::env(READBACK_HANDOFF)
set report_file $::env(READBACK_SIGNOFF)/report.json
set block_views $handoff
source flow/common/handoff_libs.tcl

set views $handoff/$level
set netlist $views/$design_top.v
set spef $views/${design_top}_$corner.spef
set sdc $views/$level.$mode.$corner.sdc
foreach file [list $netlist $spef $sdc $report_file] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Each step's messages are kept, and any warning or error fails the check, since it names an object
# that the files do not share or a line that the timer could not take.
proc step {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$label: $message"
  }
  if {[regexp -line {^(Warning|Error)[: ].*$} $text line]} {
    error "$label: $line"
  }
}

foreach lib $handoff_libs {
  step "Liberty $lib" [list read_liberty $lib]
}
step "netlist" [list read_verilog $netlist]
step "link" [list link_design $design_top]
step "parasitics" [list read_spef $spef]
step "constraints" [list read_sdc $sdc]
step "annotation" [list report_parasitic_annotation]

set setup [worst_slack -max]
set hold [worst_slack -min]

# Sign-off's figures of this mode and corner, and its tolerance of a recorded slack: 2% of the period
set corner_name [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set report [open $report_file]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set tolerance [expr {0.02 * [dict get $figures period_ns]}]
set status 0
foreach {side value} [list setup $setup hold $hold] {
  set key ${side}_slack_${mode}_${corner_name}_ns
  if {![dict exists $figures $key]} {
    error "sign-off report has no figure $key"
  }
  set reference [dict get $figures $key]
  set verdict [expr {abs($value - $reference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set status 1
  }
  puts [format "handoff readback %s %s %s %s: %.4f ns, sign-off %.4f ns, difference %+.4f within %.4f: %s" \
    $level $mode $corner $side $value $reference [expr {$value - $reference}] $tolerance $verdict]
}
exit $status
