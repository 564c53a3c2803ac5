# Session of a metal-only ECO stage: a layout read from DEF, as the flow's stages open a database

proc read_layout {def} {
  global dont_use min_routing_layer max_routing_layer platform
  read_def $def
  read_constraints
  set_technology_rc $platform/lef/sg13g2_tech.lef
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  if {[info exists ::env(FLOW_TOOL_SETUP)]} {
    source $::env(FLOW_TOOL_SETUP)
  }
}

# Layers that the fix's wires may use. Pins are reached on Metal1, and the new wires keep to the two
# layers above it, so the fix changes as few masks as it can.
set eco_min_routing_layer Metal2
set eco_max_routing_layer Metal3
