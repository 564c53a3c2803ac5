# deliberate test bug: the engine's rec_valid pin is moved from the west edge to the east edge.
set ::env(CHECK_LEVEL) rast_engine
set ::env(CHECK_LAYOUT) build/rast_engine/5_scan_stitch.def
source scripts/layout.tcl

set die [$block getDieArea]
set pin [lindex [[$block findBTerm rec_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
write_def $layout
puts "rec_valid moved to the east edge"
