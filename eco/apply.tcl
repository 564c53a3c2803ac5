# Range error ECO on release 1.1's routed top: netlist edits, placement of the new cells in free
# sites, scan and clock connections, and incremental routing of the touched nets
source flow/common/setup.tcl
open_stage 0_start.odb

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
source $build/edits.tcl
set physical [dict get $edits physical]

# Every start cell is locked, so placement moves only the new ones.
set start_cells [$block getInsts]
set start_status {}
foreach inst $start_cells {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Nets
set created_cells {}
set touched_nets {}
set net_of {}
set serial 0

# An escaped Verilog name keeps its brackets escaped in the database, so that they are not read as a
# bit of a bus when the netlist is written.
proc db_name {name} {
  if {[regsub {^\\} $name {} name]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc new_cell {master name} {
  global db block created_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend created_cells $cell
  return $cell
}

# The net that carries a signal of the edit list: a start net, a new net, or a tie of its own
proc signal_net {signal} {
  global block net_of physical serial
  if {$signal in {1'b0 1'b1}} {
    set tie [new_cell [expr {$signal eq "1'b1" ? "sg13g2_tiehi_1" : "sg13g2_tielo_1"}] eco_tie_[incr serial]]
    set net [odb::dbNet_create $block eco_tie_net_$serial]
    [$tie findITerm [expr {$signal eq "1'b1" ? "L_HI" : "L_LO"}]] connect $net
    touch $net
    return $net
  }
  if {[dict exists $net_of $signal]} {
    return [dict get $net_of $signal]
  }
  if {[string match new:* $signal]} {
    set name [db_name [string range $signal 4 end]]
    regsub {/Q$} $name {} name
    regsub -all {/} $name {_} name
    if {![string match u_* $name] || [$block findNet $name] ne "NULL"} {
      set name eco_$name
    }
    set net [odb::dbNet_create $block $name]
  } elseif {[dict exists $physical $signal]} {
    return [room_on $signal]
  } else {
    error "no net carries $signal"
  }
  if {$net eq "NULL"} {
    error "net of $signal not found"
  }
  dict set net_of $signal $net
  return $net
}

# The flow keeps its reset and scan enable trees from repair, so their nets are opened for the
# connection alone.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
# A start net for one more load of a signal
# Every net that carries the signal is a candidate, and the one with the fewest sinks takes the load,
# so that no net passes the cells' fanout limit of 8. When all are full, a buffer takes over up to
# seven new loads of the fullest candidate, and its net joins the candidates. An input that nothing
# read until now gets its port buffer, as the base flow gives every input.
proc room_on {signal} {
  global block physical serial created_cells
  set best "NULL"
  foreach name [dict get $physical $signal] {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
      error "net $name of $signal not found"
    }
    if {[llength [$net getBTerms]] && [$net getITerms] eq ""} {
      set buffer [new_cell sg13g2_buf_1 input_eco_[incr serial]]
      connect $buffer A $net
      set net [odb::dbNet_create $block net_eco_$serial]
      connect $buffer X $net
      dict set physical $signal [list [$net getName]]
      puts "port buffer: [$buffer getName] on $name"
      return $net
    }
    # A port's own net drives only its port buffer.
    if {[llength [$net getBTerms]]} continue
    if {$best eq "NULL" || [sinks $net] < [sinks $best]} {
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "$signal has no net but its port's"
  }
  if {[sinks $best] < 8} {
    return $best
  }
  set fullest "NULL"
  set fullest_count -1
  foreach name [dict get $physical $signal] {
    set net [$block findNet [db_name $name]]
    if {[llength [$net getBTerms]]} continue
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $created_cells [$iterm getInst]] >= 0} {
        incr count
      }
    }
    if {$count > $fullest_count} {
      set fullest $net
      set fullest_count $count
    }
  }
  set buffer [new_cell sg13g2_buf_2 eco_fanout_[incr serial]]
  set output [odb::dbNet_create $block eco_fanout_net_$serial]
  set moved 0
  foreach iterm [$fullest getITerms] {
    if {$moved == 7 || [$iterm isOutputSignal] || [lsearch -exact $created_cells [$iterm getInst]] < 0} continue
    connect [$iterm getInst] [[$iterm getMTerm] getName] $output
    incr moved
  }
  if {!$moved} {
    error "$signal: every net is full of start loads"
  }
  connect $buffer A $fullest
  connect $buffer X $output
  dict lappend physical $signal [$output getName]
  puts "fanout: [$buffer getName] takes $moved new loads of [$fullest getName]"
  return $output
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    touch $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# Inverters for negated signals
dict for {signal source} [dict get $edits inverters] {
  set inverter [new_cell sg13g2_inv_1 eco_inverter_[incr serial]]
  connect $inverter A [$block findNet [db_name $source]]
  set net [odb::dbNet_create $block eco_inverted_$serial]
  connect $inverter Y $net
  dict set net_of $signal $net
}

# New gates
dict for {name cell} [dict get $edits cells] {
  set cell_name [db_name $name]
  if {![string match u_* $cell_name]} {
    set cell_name eco_$cell_name
  }
  set inst [new_cell [dict get $cell master] $cell_name]
  lassign [dict get $cell output] pin signal
  connect $inst $pin [signal_net $signal]
}
dict for {name cell} [dict get $edits cells] {
  set cell_name [db_name $name]
  if {![string match u_* $cell_name]} {
    set cell_name eco_$cell_name
  }
  set inst [$block findInst $cell_name]
  dict for {pin signal} [dict get $cell inputs] {
    connect $inst $pin [signal_net $signal]
  }
}

# Registers
# A new register is the scan twin of its synthesized flop, on the clock, reset and scan enable nets
# of its sibling, and joins the sibling's chain right after it (before it, where the sibling ends
# its chain, so that no chain ends on a new flop).
proc scan_successor {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return "NULL"
}

# Clock, reset and scan enable of a new flop
# The cells' fanout limit is 8 sinks, and most leaves of the clock, reset and scan enable trees are
# full. A new flop takes its sibling's net where it has room, else the net of the same tree with the
# room nearest to the sibling, within 200 um, so the tree keeps its depth. A tie gets a tie cell of
# its own.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# Nets from a leaf up its buffer tree, and the buffers that drive them
proc tree_path {net} {
  set path [list $net]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|inv_)} [[$driver getMaster] getName]]} {
      return $path
    }
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
}
proc root_of {net} {
  lindex [tree_path $net] end
}
proc shared_net {sibling pin} {
  global block unit start_cells serial
  set net [[$sibling findITerm $pin] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    set tie [new_cell [[$driver getMaster] getName] eco_tie_[incr serial]]
    set net [odb::dbNet_create $block eco_tie_net_$serial]
    [$tie findITerm [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }] 0]] connect $net
    touch $net
    return $net
  }
  if {[sinks $net] < 8} {
    return $net
  }
  set path [tree_path $net]
  set x [[$sibling getBBox] xMin]
  set y [[$sibling getBBox] yMin]
  set best "NULL"
  set best_distance 0
  foreach inst $start_cells {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance > 200 * $unit} continue
    set candidate [$iterm getNet]
    set candidate_path [tree_path $candidate]
    if {[sinks $candidate] >= 8 || [lindex $candidate_path end] ne [lindex $path end]
        || [llength $candidate_path] != [llength $path]} continue
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    puts "[$sibling getName]/$pin: [$net getName] is full, [$best getName] ([sinks $best] sinks) taken"
    return $best
  }

  # Every leaf of that depth nearby is full: a branch of the same buffers grows from the lowest net
  # on the sibling's path that has room.
  for {set level 1} {$level < [llength $path]} {incr level} {
    if {[sinks [lindex $path $level]] < 8} break
  }
  if {$level == [llength $path]} {
    error "no net of the tree of [$net getName] has room"
  }
  set branch [lindex $path $level]
  for {set below [expr {$level - 1}]} {$below >= 0} {incr below -1} {
    set master [[[driver_of [lindex $path $below]] getMaster] getName]
    set buffer [new_cell $master eco_tree_[incr serial]]
    connect $buffer A $branch
    set branch [odb::dbNet_create $block eco_tree_net_$serial]
    connect $buffer X $branch
  }
  puts "[$sibling getName]/$pin: [$net getName] is full, a branch of $level buffers from [[lindex $path $level] getName] taken"
  return $branch
}

set new_flops {}
dict for {name register} [dict get $edits registers] {
  if {[dict get $register kind] eq "changed"} {
    set inst [$block findInst [db_name $name]]
    connect $inst D [signal_net [dict get $register D]]
    continue
  }
  set sibling [$block findInst [db_name [dict get $register sibling]]]
  regsub {^sg13g2_dfrbpq_} [dict get $register master] sg13g2_sdfrbpq_ twin
  set flop [new_cell $twin [db_name $name]]
  foreach pin {CLK RESET_B SCE} {
    connect $flop $pin [shared_net $sibling $pin]
  }
  connect $flop Q [signal_net [dict get $register Q]]
  lappend new_flops $flop $sibling
}
dict for {name register} [dict get $edits registers] {
  if {[dict get $register kind] eq "new"} {
    connect [$block findInst [db_name $name]] D [signal_net [dict get $register D]]
  }
}

foreach {flop sibling} $new_flops {
  set successor [scan_successor $sibling]
  if {$successor ne "NULL"} {
    connect $flop SCD [$successor getNet]
    connect [$successor getInst] SCD [[$flop findITerm Q] getNet]
  } else {
    connect $flop SCD [[$sibling findITerm SCD] getNet]
    connect $sibling SCD [[$flop findITerm Q] getNet]
  }
  puts "scan: [$flop getName] follows [$sibling getName]"
}

puts "eco: [llength $created_cells] cells added, [dict size $touched_nets] nets touched"

# Placement
# Each new cell starts at the mean of the placed cells that it connects to, taken over a few rounds
# so that cells with only new neighbours follow them, and is then legalized into free sites.
set placed {}
foreach inst $start_cells {
  dict set placed [$inst getName] 1
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $created_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getName] in {scan_en}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
        set box [$neighbour getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $created_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] connects to nothing placed"
  }
}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
check_placement -verbose
global_connect

# Routing of the touched nets
# Their old wires go, so the router takes each from its pins again.
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build/reports/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $file $name
}
close $file
set file [open $build/reports/eco_added_cells.txt w]
foreach inst $created_cells {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

global_route -end_incremental -congestion_report_file $build/reports/eco_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing
save_stage 1_edit.odb

detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt
wiring_check
estimate_parasitics -global_routing
save_stage 10_eco.odb
extract_parasitics -for_timing
report_stage_timing
