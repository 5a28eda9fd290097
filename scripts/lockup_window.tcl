# The lockup latch of chain 19 in shift mode: its path's setup and hold slack at both corners,
# which bound how far host_clk may stray from core_clk at the pins

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set out [flow_env FLOW_OUT [file join $root build $outline(top_build)]]
set ::clock_tree_built 1
set top_sdc [file join $root constraints fundao_caf_shift.sdc]
load_top_design [file join $out final.odb] {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out final.spef]
}

set report [open [file join $out lockup_window.rpt] w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set into [lindex [find_timing_paths -to [get_pins scan_lockup/D] -path_delay $delay -scene $corner] 0]
    set out_of [lindex [find_timing_paths -through [get_pins scan_lockup/Q] -path_delay $delay -scene $corner] 0]
    foreach {label path} [list "core flop to latch" $into "latch to host flop" $out_of] {
      if {$path eq ""} {
        error "lockup: no $delay path $label at $corner"
      }
      puts $report [format "%-5s %-4s %-20s slack %8.1f ps  %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
puts [exec cat [file join $out lockup_window.rpt]]
