# Floorplan and scan targets of a placed level, and the flow settings that the floorplan comes from
source scripts/layout.tcl

# Spare flops that a metal-only ECO put to use, one a line with "first_stage" after a synchronizer's
# first stage. They belong on a chain of their own clock like any other flop.
set used_spares [dict create]
set used_first_stages {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set file [open $::env(CHECK_USED_SPARES)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 0} continue
    dict set used_spares [lindex $line 0] 1
    if {[lindex $line 1] eq "first_stage"} {
      lappend used_first_stages [lindex $line 0]
    }
  }
  close $file
}

# Targets
set targets {
  rast_engine {
    utilization 58.0 aspect 3.0
    west {rec_*} east {row_*}
    chains_per_engine 4
  }
  rast_top {
    utilization 52.0 aspect 1.0
    west {prim_* ahb_* core_clk ahb_clk core_rst_n ahb_rst_n scan_*} east {fmt_*}
    chains_per_engine 4
    own_chains {core_clk 7 ahb_clk 1}
    longest_chain 550
    chain_spread 2.0
  }
}
if {![dict exists $targets $level]} {
  cannot_run "no floorplan targets for $level"
}
set target [dict get $targets $level]
set top_layer Metal5
set channel_limit 30.0

# The outline is rounded to whole rows and sites, which moves the starting utilization by far less
# than a point.
set utilization_margin 1.0

# The floorplan cuts the rows 10 um beside a macro and one row above and below it.
set keepout_x 10.0
set keepout_y 3.78

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Cells and macros
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization
# The floorplan sizes the core from the synthesized netlist, with every flop counted at the area of
# its scan twin, and the macros and engine outlines. Placement adds the scan enable tree and repair
# buffers on top, so the placed figure is only reported.
set netlist [file join [file dirname $layout] synth.v]
if {![file readable $netlist]} {
  cannot_run "cannot read $netlist"
}
set synthesized 0.0
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> name]} continue
  regsub {^sg13g2_dfrbpq_} $name sg13g2_sdfrbpq_ name
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $source
if {$synthesized == 0.0} {
  cannot_run "$netlist holds no cells"
}
set starting [expr {100.0 * $synthesized / $core_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_target [dict get $target utilization]
puts [format "utilization: %.1f%% as the floorplan counts it, target %.0f%%, settings %.0f%%, %.1f%% placed" \
  $starting $utilization_target [expr {100.0 * $core_utilization}] $utilization]
if {abs(100.0 * $core_utilization - $utilization_target) > 0.01} {
  miss "the settings start at [expr {100.0 * $core_utilization}]%, not $utilization_target%"
}
if {abs($starting - $utilization_target) > $utilization_margin} {
  miss [format "utilization %.1f%% is more than %.0f point from %.0f%%" $starting $utilization_margin $utilization_target]
}

# Outline
# The die is the outline that the level above sees. The core sits a pin margin inside it, so its
# aspect is only reported.
set aspect_target [dict get $target aspect]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "aspect: die %.3f, target %.1f, core %.3f" $die_aspect $aspect_target $core_aspect]
if {abs($aspect_target - $aspect_ratio) > 1e-6} {
  miss "the settings ask for an aspect of $aspect_ratio, not $aspect_target"
}
if {abs($die_aspect / $aspect_target - 1.0) > 0.01} {
  miss [format "die aspect %.3f is not %.1f" $die_aspect $aspect_target]
}

# Pin sides
proc edge_of {box} {
  global die
  set tolerance [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[$box xMin] - [$die xMin] < $tolerance} { return west }
  if {[$die xMax] - [$box xMax] < $tolerance} { return east }
  if {[$box yMin] - [$die yMin] < $tolerance} { return south }
  if {[$die yMax] - [$box yMax] < $tolerance} { return north }
  return inside
}

set pins_checked 0
set pins_wrong 0
foreach side {west east} {
  foreach pattern [dict get $target $side] {
    set matched 0
    foreach bterm [$block getBTerms] {
      set name [plain [$bterm getName]]
      if {![string match $pattern $name]} continue
      incr matched
      incr pins_checked
      set edge [edge_of [$bterm getBBox]]
      if {$edge ne $side} {
        miss "pin $name is on the $edge edge, not the $side"
        incr pins_wrong
      }
    }
    if {!$matched} {
      miss "no pin matches $pattern"
    }
  }
}
puts "pin sides: [expr {$pins_checked - $pins_wrong}] of $pins_checked pins on their edge"

# Routing layers
set top_routing_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {setting layer} [list min_routing_layer $min_routing_layer max_routing_layer $max_routing_layer] {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    miss "$setting names no layer ($layer)"
  }
}
if {$max_routing_layer ne $top_layer} {
  miss "signals route up to $max_routing_layer, not $top_layer"
}
set pin_top 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of_pin [[$box getTechLayer] getRoutingLevel]
      if {$level_of_pin > $top_routing_level} {
        miss "pin [plain [$bterm getName]] is on [[$box getTechLayer] getName], above $top_layer"
      }
      set pin_top [expr {max($pin_top, $level_of_pin)}]
    }
  }
}
puts "routing layers: signals $min_routing_layer to $max_routing_layer, signal pins up to Metal$pin_top"

# Keep-outs
# No standard cell may lie within a macro's keep-out.
proc overlaps {box left bottom right top} {
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

if {![llength $macros]} {
  puts "keep-outs: no macros at this level"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($keepout_x * $dbu) - 1}]
  set halo_y [expr {round($keepout_y * $dbu) - 1}]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      if {[overlaps [$cell getBBox] $left $bottom $right $top]} {
        incr intruders
        if {$intruders <= 20} {
          miss "[plain [$cell getName]] lies within the keep-out of [plain [$macro getName]]"
        }
      }
    }
  }
  if {$intruders > 20} {
    miss "[expr {$intruders - 20}] more cells lie within keep-outs"
  }
  puts [format "keep-outs: %d macros, %d cells within %.2f um beside or %.2f um above and below them" \
    [llength $macros] $intruders $keepout_x $keepout_y]
}

# Macro pin edges
# Each SRAM's signal pins face a channel, and across it the pins of a macro of the same kind face back.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

set opposite {west east east west south north north south}
set srams {}
set engines {}
foreach macro $macros {
  if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    lappend srams $macro
  } else {
    lappend engines $macro
  }
}

set facing 0
foreach sram $srams {
  set edge [pin_edge $sram]
  set box [$sram getBBox]
  set partner ""
  set gap ""
  foreach other $srams {
    if {$other eq $sram || [$other getMaster] ne [$sram getMaster]} continue
    set near [$other getBBox]
    switch $edge {
      north { set distance [expr {[$near yMin] - [$box yMax]}]; set aligned [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}] }
      south { set distance [expr {[$box yMin] - [$near yMax]}]; set aligned [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}] }
      east { set distance [expr {[$near xMin] - [$box xMax]}]; set aligned [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}] }
      west { set distance [expr {[$box xMin] - [$near xMax]}]; set aligned [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}] }
      default { set aligned 0 }
    }
    if {$aligned && $distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set partner $other
      set gap $distance
    }
  }
  if {$partner eq ""} {
    miss "[plain [$sram getName]] ([$sram getOrient]) has its pins to the $edge and no macro of its kind faces it"
  } elseif {[pin_edge $partner] ne [dict get $opposite $edge]} {
    miss "[plain [$sram getName]] faces [plain [$partner getName]], whose pins do not face back"
  } else {
    incr facing
  }
}
if {[llength $srams]} {
  puts "facing pairs: $facing of [llength $srams] SRAMs face a macro of their kind across their pin channel"
}

# Engine stack
# Engines take records on their west edge and give rows on their east edge, and stack in one column
# with plain channels between them.
if {[llength $engines]} {
  foreach engine $engines {
    set box [$engine getBBox]
    foreach {pattern side} {rec_* west row_* east} {
      foreach iterm [$engine getITerms] {
        if {![string match $pattern [plain [[$iterm getMTerm] getName]]]} continue
        set pin [$iterm getBBox]
        set on [expr {$side eq "west" ? [$pin xMin] - [$box xMin] < [$block getDbUnitsPerMicron] \
          : [$box xMax] - [$pin xMax] < [$block getDbUnitsPerMicron]}]
        if {!$on} {
          miss "[plain [$engine getName]] ([$engine getOrient]) has $pattern off its $side edge"
          break
        }
      }
    }
  }

  set stack [lsort -integer -index 1 [lmap engine $engines { list $engine [[$engine getBBox] yMin] }]]
  set widest 0.0
  set crowded 0
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set lower [[lindex $stack [expr {$index - 1}] 0] getBBox]
    set upper [[lindex $stack $index 0] getBBox]
    if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} {
      miss "[plain [[lindex $stack $index 0] getName]] is not in the column of the engine below it"
    }
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel < 0 || $channel > $channel_limit} {
      miss [format "channel below %s is %.2f um" [plain [[lindex $stack $index 0] getName]] $channel]
    }
    foreach cell $cells {
      if {[overlaps [$cell getBBox] [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]} {
        incr crowded
      }
    }
  }
  if {$crowded} {
    miss "$crowded cells lie in the channels between engines"
  }
  puts [format "engine channels: widest %.2f um of %.0f, %d cells inside, %d engines" $widest $channel_limit \
    $crowded [llength $engines]]
}

# Scan chains
# Each chain is followed from its scan_in port through scan data pins and flop outputs, and through
# the chains of the engines below, to the scan_out port of the same index.
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}

proc chain_step {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain [$bterm getName]]]} {
        lappend found [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [plain [[$iterm getMTerm] getName]]
      set kind [master_kind [$inst getMaster]]
      if {$kind in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$kind eq "flop" && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$kind eq "block" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      }
    }
  }
  return $found
}

set chained [dict create]
set chain_count 0
set own_lengths [dict create]
set engine_chains [dict create]
foreach name [lsort -dictionary [dict keys $ports]] {
  if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} continue
  incr chain_count
  set net [[dict get $ports $name] getNet]
  set flops {}
  set blocks {}
  set end ""
  while {$net ne "NULL"} {
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      miss "chain $index branches or stops after [llength $flops] flops ([llength $steps] scan loads)"
      break
    }
    lassign [lindex $steps 0] kind object detail
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $chained $object]} {
        miss "chain $index runs through [plain [$object getName]] twice"
        break
      }
      dict set chained $object $index
      lappend flops $object
      set net [[$object findITerm Q] getNet]
    } else {
      lappend blocks "[plain [$object getName]] chain $detail"
      dict lappend engine_chains [plain [$object getName]] $detail
      set net "NULL"
      foreach iterm [$object getITerms] {
        if {[plain [[$iterm getMTerm] getName]] eq "scan_out\[$detail\]"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    miss "chain $index does not end at scan_out\[$index\]"
    continue
  }

  # One clock domain a chain, and no chain ends on a synchronizer's first stage
  set clocks [lsort -unique [lmap flop $flops { clock_source [$flop findITerm CLK] }]]
  if {[llength $clocks] > 1} {
    miss "chain $index mixes clocks: $clocks"
  }
  if {[llength $flops]} {
    set last [plain [[lindex $flops end] getName]]
    foreach pattern [concat $scan_no_chain_end $used_first_stages] {
      if {[string match $pattern $last]} {
        miss "chain $index ends on $last"
      }
    }
  }
  if {[llength $blocks] > 1 || ([llength $blocks] && [llength $flops])} {
    miss "chain $index mixes engine chains and flops"
  }
  if {[llength $blocks]} {
    puts "scan chain $index: through [join $blocks {, }]"
  } else {
    puts "scan chain $index: [llength $flops] flops, clock [join $clocks]"
    dict lappend own_lengths [join $clocks] [llength $flops]
  }
}

# Chains of the level's own flops: how many a clock has, none longer than the engine's longest, and
# the chains of one clock within chain_spread percent of each other
if {[dict exists $target own_chains]} {
  foreach {clock count} [dict get $target own_chains] {
    set lengths [expr {[dict exists $own_lengths $clock] ? [dict get $own_lengths $clock] : {}}]
    if {[llength $lengths] != $count} {
      miss "[llength $lengths] chains of $clock, not $count"
      continue
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    if {$longest > [dict get $target longest_chain]} {
      miss "a chain of $clock holds $longest flops, more than [dict get $target longest_chain]"
    }
    if {$spread > [dict get $target chain_spread]} {
      miss [format "the chains of %s differ by %.1f%% (%d to %d flops), more than %.1f%%" $clock $spread \
        $shortest $longest [dict get $target chain_spread]]
    }
    puts [format "chains of %s: %d, %d to %d flops, %.1f%% apart" $clock $count $shortest $longest $spread]
  }
}

# Every flop is a scan flop on a chain, with its scan enable from scan_en
# Spare flops (spare_*) are the exception: they stay off the chains, with the scan data input tied,
# until an ECO stitches one in. Their scan enable comes from scan_en through a tree of their own.
# A spare that an ECO used is checked as a design flop.
set flops [register_instances]
set unchained 0
set spare_flops 0
foreach flop $flops {
  if {[string match spare_* [plain [$flop getName]]] && ![dict exists $used_spares [plain [$flop getName]]]} {
    incr spare_flops
    if {[$flop findITerm SCD] eq "NULL"} {
      miss "spare [plain [$flop getName]] is not a scan flop"
    } elseif {[dict exists $chained $flop]} {
      miss "spare [plain [$flop getName]] is on a chain"
    } elseif {[clock_source [$flop findITerm SCE]] ne "scan_en"} {
      miss "spare [plain [$flop getName]] takes its scan enable from [clock_source [$flop findITerm SCE]], not scan_en"
    }
    continue
  }
  if {[$flop findITerm SCD] eq "NULL"} {
    miss "[plain [$flop getName]] is not a scan flop"
  } elseif {![dict exists $chained $flop]} {
    incr unchained
    if {$unchained <= 20} {
      miss "[plain [$flop getName]] is on no chain"
    }
  } elseif {[clock_source [$flop findITerm SCE]] ne "scan_en"} {
    miss "[plain [$flop getName]] takes its scan enable from [clock_source [$flop findITerm SCE]], not scan_en"
  }
}
set expected_chains [expr {$level eq "rast_engine" ? [dict get $target chains_per_engine] : $chain_count}]
if {$chain_count != $expected_chains || !$chain_count} {
  miss "$chain_count chains, not $expected_chains"
}
foreach engine $engines {
  set name [plain [$engine getName]]
  set indices [expr {[dict exists $engine_chains $name] ? [lsort -integer [dict get $engine_chains $name]] : {}}]
  set expected {}
  for {set index 0} {$index < [dict get $target chains_per_engine]} {incr index} {
    lappend expected $index
  }
  if {$indices ne $expected} {
    miss "$name carries chains {$indices}, not {$expected}"
  }
}
puts [format "scan chains: %d chains, %d of %d flops chained, %d spare flops off the chains%s" $chain_count \
  [dict size $chained] [expr {[llength $flops] - $spare_flops}] $spare_flops \
  [expr {[llength $engines] ? ", [dict size $engine_chains] engines passed through" : ""}]]

finish "floorplan targets"
