# Engine outline and pins

# Outline
# The die is a 3:1 rectangle, and its core, four rows in from each edge, holds the cells at the
# starting utilization with every flop already counted as a scan flop. The margin leaves room for
# the wires from the pins.
set tech [[ord::get_db] getTech]
set unit [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $unit}]
set row_height [expr {double([$site_master getHeight]) / $unit}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]

# With core height h, the core is (3 (h + 2 margin_y) - 2 margin_x) wide, so its area gives h.
set core_area [expr {[scan_cell_area] / $core_utilization}]
set linear [expr {2 * $aspect_ratio * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks
puts [format "engine core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Pins
# Commands come in on the west edge and rows leave on the east, in bit order along each bus.
# The west edge also takes the clock and reset in the middle of the command bus, and the scan
# pins of chains 0 and 1 below it and of chains 2 and 3 above it, since chains are stitched in
# bands from south to north.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  lsort -dictionary $bits
}

set record_low {}
set record_high {}
foreach bit [bus_bits rec_data*] {
  regexp {\[(\d+)\]} $bit -> index
  if {$index < 64} {
    lappend record_low $bit
  } else {
    lappend record_high $bit
  }
}
set west [concat \
  scan_mode scan_en {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]} \
  rec_valid rec_ready rec_drain rec_band [bus_bits rec_tile*] [bus_bits rec_group_*] \
  $record_low core_rst_n core_clk $record_high \
  {scan_in[2]} {scan_out[2]} {scan_in[3]} {scan_out[3]}]
set east [concat row_valid row_ready row_band [bus_bits row_tile*] [bus_bits row_index*] [bus_bits row_data*]]

set placed [concat $west $east]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no place on the engine's edges"
  }
}

# Pins are spread evenly on Metal3 tracks, the west ones over the whole edge less the margins and
# the east ones over its middle half, where the drain logic will sit.
set pin_layer Metal3
set track [expr {double([[$tech findLayer $pin_layer] getPitch]) / $unit}]
proc place_edge {names x low high} {
  global pin_layer track
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    set snapped [expr {round($y / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $snapped] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
place_edge $west 0 $margin_y [expr {$die_height - $margin_y}]
place_edge $east $die_width [expr {$die_height / 4}] [expr {3 * $die_height / 4}]
