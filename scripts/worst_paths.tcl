# Worst setup and hold paths of one level's final layout, with its extracted parasitics

set level [expr {[info exists ::env(WORST_LEVEL)] ? $::env(WORST_LEVEL) : "lag_slice"}]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
if {![info exists ::env(FLOW_OUT)]} {
  set ::env(FLOW_OUT) [file join [file dirname [info script]] .. build $level]
}
source [file join [file dirname [info script]] .. flow $level setup.tcl]
set report [file join [expr {[info exists ::env(WORST_OUT)] ? $::env(WORST_OUT) : $out}] worst_paths.rpt]
set ::clock_tree_built 1

# Layout and parasitics
if {$level eq "lag_slice"} {
  load_design [file join $out final.odb] {slow fast}
  set spef [file join $out $level.spef]
} else {
  load_top_design [file join $out final.odb] {slow fast}
  set spef [file join $out final.spef]
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Reports
# Endpoints first, then each path in full, so that the paths can be grouped by cause.
set channel [open $report w]
close $channel
foreach {corner delay} {slow max fast min slow min} {
  report_checks -path_delay $delay -scene $corner -group_path_count $count -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay $delay -scene $corner -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}
puts "worst paths: $report"
