# The layout tool's own commands and options, as procedures that the layout scripts call

# Clock trees
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Net layers
proc set_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc report_net_layers {} {
  report_net_routing
}

# Detailed routing
proc route_nets_first {nets args} {
  detailed_route -first_nets $nets {*}$args
}

# The kit has no diode cell, so antenna violations are cured by metal bridges alone.
proc route_nets_first_bridging_antennas {nets args} {
  detailed_route -first_nets $nets -bridge_antennas {*}$args
}

proc route_with_time_limit {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

# Mends the markers that detailed routing left, and returns the count still there.
proc mend_route_markers {} {
  return [finish_route]
}

# Checks and extraction
proc count_wiring_faults {} {
  return [check_wiring]
}

# The extraction goes straight to the timer, with no SPEF in between.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Database and timer
# Each shape of a wire is {via layer x0 y0 x1 y1} in database units, and a via has no layer.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    set via [$shape isVia]
    set layer [expr {$via ? "" : [[$shape getTechLayer] getName]}]
    lappend shapes [list $via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}
