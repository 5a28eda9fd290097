# ECO stage 5: the new and touched nets routed, then setup and hold repaired on the extracted route

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
source [file join $root scripts htree_report.tcl]
set ::clock_tree_built 1
load_top_design [file join $out scan.odb] {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]

proc read_names {path} {
  set list [open $path]
  set names [split [string trim [read $list]] \n]
  close $list
  return $names
}

# Nets of the given cells, and those listed, with their wires removed so that they are routed again
proc clear_nets {cells nets} {
  set block [ord::get_db_block]
  set cleared [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set cleared [$net getName] $net
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cleared $name $net
    }
  }
  dict for {name net} $cleared {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $cleared]
}

proc route_round {label cells nets} {
  global out
  global_route -start_incremental
  set cleared [clear_nets $cells $nets]
  global_route -end_incremental
  detailed_route -output_drc [file join $out eco_drc.rpt]
  set markers [finish_route]
  puts "route: $label, [llength $cleared] nets routed again, $markers router markers left"
  return [list $cleared $markers]
}

proc eco_cells {names} {
  set block [ord::get_db_block]
  return [lmap name $names { $block findInst $name }]
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "route: %s, %s setup wns %.1f ps, hold wns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

# Round one: the new cells' nets and the nets that lost a pin
set created [concat [read_names [file join $out created.txt]] eco1_lockup]
set touched [read_names [file join $out touched.txt]]
lassign [route_round "new cells" [eco_cells $created] $touched] rerouted markers
extract_parasitics -for_timing -ext_model_file $rules
report_slack "before repair"
report_checks -path_delay max -scene slow -group_path_count 10 -format end
report_checks -path_delay max -scene slow -fields {cap fanout} -digits 1

# Round two: repair on the extracted route, on the new cells and nets alone. Cells of 1.0 are
# neither sized nor moved, and only the new buffers are legalized.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set eco_cells [dict create]
foreach name $created {
  dict set eco_cells $name 1
}
set frozen {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    lappend frozen $inst
  }
}
set_dont_touch $frozen
repair_with_scan_enable -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
unset_dont_touch $frozen

# The new cones also load nets of 1.0, whose drivers were sized for their old loads. A threshold
# swap keeps a cell's footprint, so cells of 1.0 may take one without moving.
repair_timing -setup -sequence vt_swap -setup_margin 10
set_dont_touch $frozen
repair_timing -hold -hold_margin [flat_hold_margin 5]
unset_dont_touch $frozen
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "route: [llength $added] cells added by repair"
if {[llength $added]} {
  lassign [route_round "repair" $added {}] repaired markers
  set rerouted [lsort -unique [concat $rerouted $repaired]]
}
set list [open [file join $out rerouted.txt] w]
puts $list [join [lsort $rerouted] \n]
close $list
set list [open [file join $out repair_cells.txt] w]
puts $list [join [lsort [lmap inst $added { $inst getName }]] \n]
close $list

# Fillers
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
set antennas [check_antennas -report_file [file join $out eco_antenna.rpt]]
puts "route: $antennas antenna violations"

extract_parasitics -for_timing -ext_model_file $rules
report_slack "after repair"
report_stage $out eco
report_corners $out eco
save_stage $out eco
if {$markers} {
  error "route: $markers router markers left"
}
