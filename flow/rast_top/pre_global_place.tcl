# Fences for the registers that the data flow ties to a macro edge

proc ::fence_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers that a pin's net drives, or that drive it, through buffers and inverters
proc ::fence_registers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  if {[$iterm isOutputSignal]} {
    set next [lmap sink [$net getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
  } else {
    set driver [$net getFirstOutput]
    set next [expr {$driver eq "NULL" ? {} : [list $driver]}]
  }
  foreach pin $next {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } else {
      set signals [lmap other [$inst getITerms] { expr {[$other getSigType] eq "SIGNAL" ? $other : [continue]} }]
      if {[$master isCore] && [llength $signals] == 2} {
        foreach other $signals {
          if {$other ne $pin} { lappend found {*}[::fence_registers $other] }
        }
      }
    }
  }
  return $found
}

proc ::pin_registers {inst pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend found {*}[::fence_registers $iterm] }
  }
  lsort -unique $found
}

# Each fence is exclusive, sized for its registers at the fence density and aligned to the rows, so
# repair and hold buffers still find room around it.
proc ::make_fence {name left right middle members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [::fence_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_bottom [::fence_um [[$block getCoreArea] yMin]]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [::fence_um [$master getWidth]] * [::fence_um [$master getHeight]]}]
  }
  set rows [expr {max(1, int(ceil($area / $::fence_density / ($right - $left) / $row_height)))}]
  set bottom [expr {$core_bottom + round(($middle - $rows * $row_height / 2 - $core_bottom) / $row_height) * $row_height}]
  set top [expr {$bottom + $rows * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "fence: %-32s %4d registers in %8.2f %8.2f %8.2f %8.2f" $name [llength $members] $left $bottom $right $top]
}

set block [ord::get_db_block]

# Capture registers
# Every SRAM read is captured in a register beside the macro's pins, with nothing else on the path.
# Both macros of a band buffer face one channel (the lower one mirrored), so their capture registers
# share a fence across the channel's middle rows, and the rows next to the pins stay free for the
# write registers and hold buffers.
set srams [lmap inst [$block getInsts] { expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach lower $srams {
  if {[$lower getOrient] ne "MX"} continue
  set low [$lower getBBox]
  set upper ""
  foreach other $srams {
    set box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$box xMin] == [$low xMin] && [$box yMin] > [$low yMax]
        && ($upper eq "" || [$box yMin] < [[$upper getBBox] yMin])} {
      set upper $other
    }
  }
  set registers [lsort -unique [concat [::pin_registers $lower A_DOUT*] [::pin_registers $upper A_DOUT*]]]
  set middle [::fence_um [expr {([$low yMax] + [[$upper getBBox] yMin]) / 2}]]
  ::make_fence capture_[$lower getName] [::fence_um [$low xMin]] [::fence_um [$low xMax]] $middle $registers
}

# Dispatcher output registers
# Each of the dispatcher's four command register sets sits by the west edge of its engine, level with
# the record pins, in a 40 um band just outside the engine's 10 um halo and as tall as its registers
# need. The band writer needs no fence, since rows from all four engines meet in its write registers.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match rec_* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
    set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
  }
  set right [expr {[::fence_um [[$inst getBBox] xMin]] - 10.0}]
  ::make_fence dispatch_[$inst getName] [expr {$right - 40.0}] $right [::fence_um [expr {($low + $high) / 2}]] \
    [::pin_registers $inst rec_*]
}

# Core reset synchronizer
# Its two stages and the scan bypass sit by the core_rst_n pin, so the pin's wire stays short and the
# release tree starts from the west edge. Placed by their loads, they drifted 800 um into the die.
set reset_pin [$block findBTerm core_rst_n]
set reset_box [$reset_pin getBBox]
set reset_cells [lsort -unique [lmap iterm [[$reset_pin getNet] getITerms] { $iterm getInst }]]
set core_left [::fence_um [[$block getCoreArea] xMin]]
::make_fence reset_synchronizer $core_left [expr {$core_left + 20.0}] \
  [::fence_um [expr {([$reset_box yMin] + [$reset_box yMax]) / 2}]] $reset_cells

# Fences must not overlap: a cell of one group inside another's exclusive region is illegal, and
# legalization does not move it out.
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a left_a bottom_a right_a top_a
    lassign $second name_b left_b bottom_b right_b top_b
    if {[string compare $name_a $name_b] >= 0} continue
    if {$left_a < $right_b && $left_b < $right_a && $bottom_a < $top_b && $bottom_b < $top_a} {
      error "fences $name_a and $name_b overlap"
    }
  }
}
