# Top routing: global route with repair, detailed route, antennas, fillers and extracted timing

source [file join [file dirname [info script]] setup.tcl]
source [file join $root scripts htree_report.tcl]
set ::clock_tree_built 1
load_top_design [file join $out clock.odb] {slow fast}
set_propagated_clock [all_clocks]

# H-tree nets
# The trunk's nets are those that carry its rule. They keep their layers from the clock stage and
# are routed first.
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [$net getName]
  }
}
puts "route: trunk nets [lsort $trunk]"

# Trunk alone
# Where level 1 and level 2 share the spine's row (the inner half of each level-2 branch), the
# global router finds no room for both on M6 under the trunk's rule among the other nets. It
# moves them to M2 there, and into the next row where M2 is full too, and the detailed route
# follows with M5 jogs and narrowed wire on whichever half is busier (the merger's, at release
# 1.3). So the trunk is routed first with every other net set aside as special, which gives it
# the row on both halves alike; the full route then loads its wires and routes around them.
set block [ord::get_db_block]
set set_aside {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $trunk} {
    $net setSpecial
    lappend set_aside $net
  }
}
global_route
route_nets_first $trunk
foreach net $set_aside {
  $net clearSpecial
}

# Global route and repair
global_route -verbose -congestion_report_file [file join $out route_congestion.rpt]
estimate_parasitics -global_routing
repair_with_scan_enable
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [flat_hold_margin 5]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas
# The kit has no diode cell, so violations left by global routing are cured by bridges in the
# detailed route.
set antennas [check_antennas -report_file [file join $out route_antenna_global.rpt]]
puts "route: $antennas antenna violations after global routing"

# Detailed route, trunk first
route_nets_first_bridging_antennas $trunk -output_drc [file join $out route_drc.rpt]
set markers [mend_route_markers]
puts "route: $markers router markers left"

# Markers the router gave up on
# The nets named in what the rule check still finds lose their wires and are routed again, once,
# together with every net that has wire within 0.6 um of a marker. Routed alone, a net comes back
# the same way, because the neighbours that closed in on it stay put (the trunk's steps down to a
# partition's clock pin, under bus wires on M6).
drt::check_drc -output_file [file join $out route_check.rpt]
set channel [open [file join $out route_check.rpt]]
set check [read $channel]
close $channel
set marked [lmap name [lsort -unique [regexp -all -inline {net:[^\s]+} $check]] {string range $name 4 end}]
if {[llength $marked]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.6 * $dbu)}]
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $check] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $marked} {
      continue
    }
    set near 0
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape via layer left bottom right top
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$right >= $x0 - $reach && $left <= $x1 + $reach &&
            $top >= $y0 - $reach && $bottom <= $y1 + $reach} {
          set near 1
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend marked [$net getName]
    }
  }
  foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: routing [llength $marked] nets at the markers again"
  detailed_route -output_drc [file join $out route_drc_again.rpt]
  set markers [mend_route_markers]
  puts "route: $markers router markers left"
}
report_net_layers
set antennas [check_antennas -report_file [file join $out route_antenna.rpt]]
puts "route: $antennas antenna violations after detailed routing"

# Fillers
fill_rows
global_connect
check_placement -verbose

# Extracted timing
extract_for_timing [file join $platform rcx_patterns.rules]
report_stage $out route
report_corners $out route
report_clock_stage [file join $out route.rpt] core_clk {slow fast}
set report [open [file join $out route.rpt] a]
puts $report ""
htree_report {slow fast} $report
close $report
htree_report
write_spef [file join $out route.spef]
write_verilog [file join $out route.v]

save_stage $out route
