# lag_slice final: the routed database, DEF and netlist, then extraction and timing at both corners

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design [file join $out route.odb] {slow fast}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage $out final
write_verilog [file join $out $level.v]

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $out $level.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

report_stage $out final
report_clock_stage [file join $out final.rpt] core_clk {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out final_electrical.rpt]
report_checks -path_delay min -scene fast -group_path_count 10 -format end > [file join $out final_hold.rpt]

# Each register's clock arrival at both corners, midway between early and late, for the top's
# flat hold reference
set sinks [::clock_arrival::sinks core_clk]
set table [open [file join $out register_arrivals.tsv] w]
puts $table "pin\tslow_ps\tfast_ps"
dict for {pin time} [dict get $sinks slow] {
    puts $table [format "%s\t%.3f\t%.3f" [get_full_name $pin] $time [dict get $sinks fast $pin]]
}
close $table
