# Clock arrival of the top's reference register and of each partition instance's reference
# register in the flat design, at one corner, midway between early and late

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

foreach lib [flow_env FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [flow_env FLAT_PARTITION_NETLIST]
read_verilog [flow_env FLAT_TOP_NETLIST]
link_design fundao_caf

read_spef [flow_env FLAT_TOP_SPEF]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lag_slice" *] {get_full_name $cell}]]
foreach instance $partitions {
  read_spef -path $instance [flow_env FLAT_PARTITION_SPEF]
}

set ::clock_tree_built 1
read_sdc [flow_env FLAT_SDC]
set_propagated_clock [all_clocks]

# Names are looked up as written, since a bracket in a pattern would be a glob class.
proc mid_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "arrivals: no pin $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "arrivals: no clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

set top_reference [flow_env FLAT_TOP_REFERENCE]
set partition_reference [flow_env FLAT_PARTITION_REFERENCE]
puts [format "arrival top %s %.3f" $top_reference [mid_arrival $top_reference]]
foreach instance $partitions {
  puts [format "arrival %s %s %.3f" $instance $partition_reference [mid_arrival $instance/$partition_reference]]
}
