# Release 1.5: the metal-only ECO on release 1.4's routed top. Spare cells and tie nets are
# rewired, and only the nets that the edits touch are routed again.

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set ::clock_tree_built 1
load_top_design [flow_env ECO_START] {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]
source [file join [file dirname [info script]] spares.tcl]
source [flow_env ECO_HOOKS]

proc report_layers {label nets} {
  set all [dict create]
  foreach net $nets {
    foreach layer [wire_layers $net] {
      dict lappend all $layer [$net getName]
    }
  }
  dict for {layer names} $all {
    puts [format "eco: %s, %-3s carries %d touched nets" $label $layer [llength $names]]
  }
  return [lsort [dict keys $all]]
}

# Cells and places of the start, to show that none is added, removed or moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routes of the start, to find every net that the router changes
set start_routes [all_wire_shapes]

# Timing of the start, for the taps on paths with little slack
eco_extract $rules

# Edits
source [file join [file dirname [info script]] edits.tcl]
set touched [dict values $::eco_touched]
puts "eco: [llength $::eco_used] spare cells taken, [llength $touched] nets touched"
set list [open [file join $out touched.txt] w]
puts $list [join [lsort [dict keys $::eco_touched]] \n]
close $list
set list [open [file join $out used.txt] w]
puts $list [join [lsort $::eco_used] \n]
close $list

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "eco: $name is not a cell of the start"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco: $name changed its master or place"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "eco: the start had [dict size $start_cells] cells, the ECO has [llength [$block getInsts]]"
}

# Routing of the touched nets alone
# A touched net is routed again whole, so the layers that its release 1.4 wires used change. The
# new routes keep to M2 to M5, so that M6 and above, which carry the H-tree and the partitions'
# crossings, stay as they were.
set before [report_layers "release 1.4" $touched]
# The router may otherwise move an untouched neighbour's wires to make room, so every other
# signal net is set aside as special, a fixed obstacle, while the touched nets are routed.
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set set_aside {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $::eco_touched [$net getName]]} {
    $net setSpecial
    lappend set_aside $net
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $out eco_drc.rpt]
foreach net $set_aside {
  $net clearSpecial
}
set markers [eco_finish_route]
puts "eco: $markers router markers left"

# Nets that the router changed
# Setting the other nets special does not hold every neighbour, so each net's routes are compared
# with the start. A changed net outside the edits joins the touched nets, and no net may change on
# a frozen layer.
set frozen_layers [flow_env ECO_FROZEN_LAYERS {V5 M6 V6 M7 V7 M8 V8 M9}]
set neighbours {}
set frozen_faults {}
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set before_shapes [expr {[dict exists $start_routes $name] ? [dict get $start_routes $name] : {}}]
  set layers [changed_layers $before_shapes [wire_shapes $net]]
  if {![llength $layers]} {
    continue
  }
  if {![dict exists $::eco_touched $name]} {
    lappend neighbours $name
    dict set ::eco_touched $name $net
  }
  foreach layer $layers {
    dict set changed $layer 1
    if {$layer in $frozen_layers} {
      lappend frozen_faults "$name on $layer"
    }
  }
}
set list [open [file join $out neighbours.txt] w]
puts $list [join [lsort $neighbours] \n]
close $list
puts "eco: [llength $neighbours] nets outside the edits changed by the router: [lsort $neighbours]"
set touched [dict values $::eco_touched]
set list [open [file join $out rerouted.txt] w]
puts $list [join [lsort [dict keys $::eco_touched]] \n]
close $list
if {[llength $frozen_faults]} {
  error "eco: [llength $frozen_faults] changes on frozen layers: [lrange $frozen_faults 0 19]"
}
set after [report_layers "release 1.5" $touched]
set report [open [file join $out layers.txt] w]
puts $report "release 1.4 routes of the touched nets: $before"
puts $report "release 1.5 routes of the touched nets: $after"
puts $report "layers on which any net's routes changed: [lsort [dict keys $changed]]"
close $report
set antennas [check_antennas -report_file [file join $out eco_antenna.rpt]]
puts "eco: $antennas antenna violations"

# Timing on the extracted route
eco_extract $rules
foreach corner {slow fast} {
  puts [format "eco: %s setup wns %.1f ps, hold wns %.1f ps" $corner \
    [eco_worst_slack -max $corner] [eco_worst_slack -min $corner]]
}
report_check_types -max_slew -max_capacitance -violators > [file join $out eco_electrical.rpt]
set slew_violators [sta::max_slew_violation_count]
set cap_violators [sta::max_capacitance_violation_count]
puts "eco: $slew_violators slew and $cap_violators capacitance violators at the two corners"
foreach pin {eco_seen_d eco_weak_n eco_read12 eco_id8 eco_clear eco_seen_far_n} {
  report_checks -through [get_nets $pin] -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_checks -through [get_nets eco_seen_d] -path_delay min -scenes fast -digits 1
foreach name $neighbours {
  report_checks -through [get_nets $name] -path_delay max -scenes slow -digits 1 -format end
  report_checks -through [get_nets $name] -path_delay min -scenes fast -digits 1 -format end
}
report_stage $out eco
report_corners $out eco
save_stage $out eco
if {$markers} {
  error "eco: $markers router markers left"
}
if {$slew_violators || $cap_violators} {
  error "eco: $slew_violators slew and $cap_violators capacitance violators (eco_electrical.rpt)"
}
