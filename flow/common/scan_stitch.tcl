# Scan stitching by location, one clock domain a chain, and the buffer trees of scan_en and the resets
source flow/common/setup.tcl
open_stage 4_global_place.odb

set block [ord::get_db_block]
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc takes_no_chain_end {name} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Chain order
# A domain's flops are cut into bands of equal count from south to north, one band a chain. Each
# chain runs east through the upper half of its band and back west through the lower half, so it
# starts and ends by its pins on the west edge. Along each half it snakes through columns 20 um wide.
set column [expr {20 * $unit}]
proc snake {flops direction} {
  global column
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set slot [expr {$x / $column}]
    if {$direction eq "west"} {
      set slot [expr {-$slot}]
    }
    if {$slot % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $slot $y $x $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }
}

set chains {}
foreach {clock count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      error "register [$inst getName] has no scan input"
    }
    lappend flops [list {*}[center $inst] $inst]
  }
  set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
    set half [expr {[llength $members] / 2}]
    set chain [concat [snake [lrange $members $half end] east] [snake [lrange $members 0 [expr {$half - 1}]] west]]

    # A synchronizer's first stage may not end a chain, so the last flop that may is moved to the end.
    if {[takes_no_chain_end [[lindex $chain end] getName]]} {
      set index [llength $chain]
      while {[incr index -1] >= 0 && [takes_no_chain_end [[lindex $chain $index] getName]]} {}
      if {$index < 0} {
        error "every flop of a chain of $clock is a synchronizer's first stage"
      }
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend chains $clock $chain
  }
}

# Stitching
# The scan outputs were tied low until now. Their ties, and the buffers synthesis put after
# them, go once nothing else reads them.
proc remove_tie {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
        error "scan output driven by [$driver getName] ($master), not by a tie"
      }
      if {![string match sg13g2_tie* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the level has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set index $scan_first_index
foreach {clock chain} $chains {
  set source [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $source
    set source [output_net $flop]
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  remove_tie $tied
  $out connect $source
  puts [format "scan chain %d: %s, %d flops, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# Buffer trees
# scan_en and every reset that clears more than eight registers get a tree of their own. Whatever
# buffers and inverter pairs synthesis and placement gave the net are taken out, the sinks are cut
# into strips by x and groups of eight by y, each group gets a buffer at its center, and the buffers
# are grouped again in the same way until the net drives a single buffer. Every sink thus sits the
# same number of buffers from the root.
proc strip_buffers {root} {
  set pending [list $root 0]
  set leaves {}
  set dropped {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        odb::dbInst_destroy $inst
        if {$next ne "NULL"} {
          lappend pending $next [expr {$inverted ^ ($kind eq "inv")}]
          lappend dropped $next
        }
      } elseif {$inverted} {
        error "[$inst getName] reads [$root getName] inverted"
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  foreach net $dropped {
    odb::dbNet_destroy $net
  }
}

# cells gives the buffer of each level from the leaves up; the last one serves every level above.
# With root_at_driver, the single buffer at the top sits by the net's driver and not amid its loads.
# With fixed, the tree's buffers and nets are left alone by later repair, which otherwise moves loads
# of one buffer under another and strings them into chains.
proc build_tree {net name cells root_at_driver {fixed 0}} {
  global unit
  set level 0
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[center [$iterm getInst]] $iterm]
      }
    }
    if {[llength $sinks] <= 1} {
      break
    }
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set sinks [lsort -integer -index 0 $sinks]
    set strips [expr {int(ceil(sqrt(([llength $sinks] + 7) / 8)))}]
    set per_strip [expr {8 * int(ceil(double([llength $sinks]) / $strips / 8))}]
    for {set start 0} {$start < [llength $sinks]} {incr start $per_strip} {
      set strip [lsort -integer -index 1 [lrange $sinks $start [expr {$start + $per_strip - 1}]]]
      for {set first 0} {$first < [llength $strip]} {incr first 8} {
        set group [lrange $strip $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group] / double($unit)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] / double($unit)}]
        if {$root_at_driver && [llength $sinks] <= 8} {
          lassign [driver_center $net] x y
          set x [expr {$x / double($unit)}]
          set y [expr {$y / double($unit)}]
        }
        insert_buffer -buffer_cell $cell \
          -load_pins [lmap entry $group { sta::db_to_sta_pin [lindex $entry 2] }] \
          -location [list $x $y] -buffer_name ${name}_$level -net_name ${name}_$level
      }
    }
    incr level
  }
  if {$fixed} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${name}_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
      }
    }
  }
  return $level
}

proc driver_center {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [[$net getFirstOutput] getInst]]
}

set scan_enable [$block findNet scan_en]
strip_buffers $scan_enable
puts "scan_en tree: [build_tree $scan_enable scan_enable {sg13g2_buf_4} 0] levels"

# A reset net is one that clears registers directly, not a tie that holds a reset pin off.
set reset_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set cleared 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [[[$iterm getInst] getMaster] isSequential]} {
      incr cleared
    }
  }
  if {$cleared > 8} {
    lappend reset_nets $net $cleared
  }
}
set tree_index 0
foreach {net cleared} $reset_nets {
  set name [$net getName]
  strip_buffers $net
  set levels [build_tree $net reset_tree_$tree_index {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 1 1]
  puts "reset tree on $name: $cleared registers, $levels levels"
  incr tree_index
}

detailed_placement
check_placement -verbose
save_stage 5_scan_stitch.odb
write_def $build/5_scan_stitch.def
write_verilog $build/5_scan_stitch.v
