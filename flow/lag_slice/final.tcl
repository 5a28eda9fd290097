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

# The constraints are read again with the extraction in. at_mean_arrival picks the budgets'
# reference register from the arrivals that it sees, and at the load above they had no wires. On
# release 2.1's tall partition that pick lay 4.9 ps from the extracted mean at SS, against 1.8 ps.
read_sdc_checked $sdc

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

# Reference register of each mode's port budgets, which the hand-off constraints name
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
write_references $references func core_clk

# The shift constraints go over the functional ones, last, for their pick alone. Their clock
# replaces the functional one with a warning, so this read is not checked; the hand-off's own
# session of the shift mode reads them alone and must pick the same register.
read_sdc [file join $root constraints ${level}_shift.sdc]
write_references $references shift core_clk
close $references
