# Top final: checks of the routed layout, extracted timing at both corners, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]
source [file join $root scripts htree_report.tcl]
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
if {$htree_faults} {
  error "final: the H-tree report has $htree_faults faults"
}
