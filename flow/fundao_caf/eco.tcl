# Top ECO: hold repair on the extracted route, with the flat offset, hold buffers that the
# extraction does not need taken out, and the touched nets routed again

source [file join [file dirname [info script]] setup.tcl]
source [file join $root scripts htree_report.tcl]
source [file join $root scripts hold_buffers.tcl]
set ::clock_tree_built 1
load_top_design [file join $out route.odb] {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted timing
# The route stage repairs hold on global-route estimates, which put the top's registers 28 ps
# later than extraction does, and left one scan input at +2.6 ps once extracted. So the repair is
# done once more here, on the extracted route.
extract_for_timing [file join $platform rcx_patterns.rules]
foreach corner {slow fast} {
  puts [format "eco: before, %s hold wns %.1f ps" $corner [worst_slack -min -scene $corner]]
}

# Hold repair and routing of the touched nets
# Cells that exist keep their place: only the new buffers are legalized.
proc repair_hold {margin drc_report} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: [llength $added] cells added"

  set touched {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: routing [llength $touched] nets again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  return [mend_route_markers]
}

set margin [flat_hold_margin 5]
flat_input_hold [input_hold_allowance [file join $out input_hold_allowance.tsv]]
remove_spine_fillers
set markers [repair_hold $margin [file join $out eco_drc.rpt]]
puts "eco: $markers router markers left"

# Hold buffers that the extraction does not need
# The route stage repairs hold on global-route estimates, and each repair also pads endpoints
# that meet the margin narrowly. On the extracted route, a hold buffer goes when every path
# through it keeps the margin and the guard without it (hold_buffers.tcl), and its nets are routed
# again. The trim reads the core inputs with the allowance still applied, as the repair did, so
# it never takes back a buffer that the allowance asked for. The estimate takes each buffer's
# delay off its paths, which the removal does not give back exactly: the guard covers that error,
# which the stage measures below on the endpoints near the margin and writes to eco_trim.rpt. It
# was 1.10 ps on the base and 0.33 ps on the square derivative with a guard of 1 ps (run record
# 45), so the guard is the worst of them rounded up to the next half picosecond.
set trim_guard 1.5
extract_for_timing [file join $platform rcx_patterns.rules]
set buffers [hold_buffers]
set paths [hold_buffer_paths $buffers {slow fast}]
set kept [needed_hold_buffers $paths [expr {$margin + $trim_guard}]]
set unneeded [lmap name $buffers {expr {$name in $kept ? [continue] : $name}}]
puts "eco: [llength $buffers] hold buffers, [llength $kept] needed, [llength $unneeded] taken out"
set near [trim_estimates $paths $unneeded $margin 10.0]

# remove_buffers with no names strips every buffer, the clock tree's too, so it is never called
# with an empty list.
if {[llength $unneeded]} {
  set nets {}
  foreach name $unneeded {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers $unneeded
  set touched {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: routing [llength $touched] nets of the removed buffers again"
  global_route -end_incremental
  detailed_route -output_drc [file join $out eco_trim_drc.rpt]
  set markers [mend_route_markers]
  puts "eco: $markers router markers left"
}

# Hold on the new extraction, repaired once more where it misses the margin
extract_for_timing [file join $platform rcx_patterns.rules]
lassign [trim_errors $near] count worst scene endpoint estimate slack
set trim_report [format "eco: trim estimate on %d endpoints within 10 ps of the margin, worst %.2f ps too kind \
(%s %s, estimate %.2f ps, slack %.2f ps), guard %.1f ps" $count $worst $scene $endpoint $estimate $slack $trim_guard]
puts $trim_report
set channel [open [file join $out eco_trim.rpt] w]
puts $channel $trim_report
close $channel
set missed {}
foreach corner {slow fast} {
  set slack [worst_slack -min -scene $corner]
  puts [format "eco: after removal, %s hold wns %.1f ps against %.1f" $corner $slack $margin]
  if {$slack < $margin} {
    lappend missed $corner
  }
}
if {[llength $missed]} {
  set markers [repair_hold $margin [file join $out eco_again_drc.rpt]]
  puts "eco: $markers router markers left"
}
set antennas [check_antennas -report_file [file join $out eco_antenna.rpt]]
puts "eco: $antennas antenna violations"

flat_input_hold 0.0

# Fillers
fill_rows
global_connect
check_placement -verbose

# Extracted timing after the ECO
extract_for_timing [file join $platform rcx_patterns.rules]
foreach corner {slow fast} {
  puts [format "eco: after, %s hold wns %.1f ps, setup wns %.1f ps" $corner \
    [worst_slack -min -scene $corner] [worst_slack -max -scene $corner]]
}
report_stage $out eco
report_corners $out eco
save_stage $out eco
if {$markers} {
  error "eco: $markers router markers left"
}
foreach corner {slow fast} {
  if {[worst_slack -min -scene $corner] < $margin} {
    error [format "eco: %s hold wns %.1f ps, under the margin of %.1f ps" $corner \
      [worst_slack -min -scene $corner] $margin]
  }
}
