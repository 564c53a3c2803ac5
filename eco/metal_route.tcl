# Metal-only ECO, routing of the touched nets alone
# The router also reroutes neighbours of the nets it routes, so every other net is held here as
# special wiring with its shapes unchanged. Only the touched nets are then unrouted and take new
# wires, which the splice step copies into the edited layout.
source flow/common/setup.tcl
source eco/metal_session.tcl

read_layout $build/1_edited.def
set block [ord::get_db_block]

set edits [dict create]
source $::env(ECO_EDITS)

set routed_nets [dict create]
foreach name [dict get $edits touched] {
  dict set routed_nets $name 1
}

# Hold every routed net
set held 0
set shapes 0
set held_wires {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_nets [string map {\\ {}} [$net getName]]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set box [$via getBBox]
        } else {
          set box [$via getBBox]
        }
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # Patches that the router added for minimum area, each given from the point before it
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
        [expr {$y + $y2}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes"

# Layers that the fix may use
set_routing_layers -signal $eco_min_routing_layer-$eco_max_routing_layer
global_route -congestion_report_file $build/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $eco_max_routing_layer -verbose 1

# The held copies go again before the DEF is written, since some patches are too narrow for a
# special wire's path in DEF. Only the touched nets' wiring is taken from this DEF.
foreach special $held_wires {
  set net [$special getNet]
  odb::dbSWire_destroy $special
  $net clearSpecial
}
write_def $build/2_routed_touched.def
