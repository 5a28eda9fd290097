# Top final: checks of the routed layout, extracted timing at both corners, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]
source [file join $root scripts htree_report.tcl]
source [file join $root flow common checks.tcl]
set ::clock_tree_built 1
load_top_design [file join $out eco.odb] {slow fast}
set_propagated_clock [all_clocks]

# Layout checks
check_placement -verbose
set opens [count_wiring_faults]
drt::check_drc -output_file [file join $out final_drc.rpt]
set antennas [check_antennas -report_file [file join $out final_antenna.rpt]]
puts "final: $opens wiring faults, $antennas antenna violations"

# Extracted timing
extract_for_timing [file join $platform rcx_patterns.rules]
write_spef [file join $out final.spef]

# The constraints are read again with the extraction in. at_mean_arrival picks the budgets'
# reference registers from the arrivals that it sees, and at the load above they had no wires. On
# release 2.1's base that pick lay 3.5 ps from the extracted mean of core_clk at SS, against 0.04 ps.
read_sdc_checked $top_sdc
set_propagated_clock [all_clocks]

report_stage $out final
report_corners $out final
report_clock_stage [file join $out final.rpt] core_clk {slow fast}
set report [open [file join $out final.rpt] a]
puts $report ""
htree_report {slow fast} $report
close $report
set htree_faults [htree_report]

write_verilog -remove_cells {FILLER*} [file join $out final.v]
save_stage $out final

# Reference register of each clock's port budgets in each mode, which the hand-off constraints name
proc write_references {channel mode clocks} {
  foreach clock $clocks {
    set pin [lindex [at_mean_arrival $clock] 3]
    if {$pin eq ""} {
      error "final: at_mean_arrival found no reference register for $clock in mode $mode"
    }
    set name [get_full_name $pin]
    set sinks [::clock_arrival::sinks $clock]
    set times {}
    set means {}
    foreach corner {slow fast} {
      set arrivals {}
      dict for {sink time} [dict get $sinks $corner] {
        dict set arrivals [get_full_name $sink] $time
      }
      lappend times [format %.3f [dict get $arrivals $name]]
      lappend means [format %.3f [::clock_arrival::mean $arrivals]]
    }
    puts $channel [join [concat $mode $clock [list $name] $times $means] \t]
  }
}

set references [open [file join $out reference_pins.tsv] w]
puts $references "mode\tclock\tpin\tslow_ps\tfast_ps\tslow_mean_ps\tfast_mean_ps"
write_references $references func {core_clk host_clk}

# The shift constraints go over the functional ones, last, for their picks alone. Their core clock
# replaces the functional one with a warning, so this read is not checked; the hand-off's own
# session of the shift mode reads them alone and must pick the same registers.
read_sdc [file join $root constraints fundao_caf_shift.sdc]
set_propagated_clock [all_clocks]
write_references $references shift {core_clk host_clk}
close $references

if {$htree_faults} {
  error "final: the H-tree report has $htree_faults faults"
}
