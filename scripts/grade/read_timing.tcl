# Timing of one level's placed or routed database at the grade that CAF_GRADE names (the
# specification, Speed grade), for reading the design at a new clock before it is changed.
#   READ_LEVEL  lag_slice or fundao_caf
#   READ_STAGE  place (placement parasitics, ideal clocks) or final (the flow's extraction,
#               propagated clocks, both corners)
#   READ_OUT    folder of the reports
# Writes READ_OUT/LEVEL_STAGE.tsv (each setup endpoint below zero at SS: slack, start, end,
# logic depth), LEVEL_STAGE.summary and LEVEL_STAGE.paths (the worst paths in full).

set level $::env(READ_LEVEL)
set stage $::env(READ_STAGE)
set reports [file normalize $::env(READ_OUT)]
source [file join [file dirname [info script]] .. .. flow $level setup.tcl]
file mkdir $reports
set name [file join $reports ${level}_$stage]

if {$stage eq "final"} {
    set ::clock_tree_built 1
    set corners {slow fast}
} else {
    set corners {slow}
}
if {$level eq "lag_slice"} {
    load_design [file join $out $stage.odb] $corners
    set spef [file join $out $level.spef]
} else {
    load_top_design [file join $out $stage.odb] $corners
    set spef [file join $out final.spef]
}
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
# With one corner loaded, it has the default scene's name.
set slow [expr {[llength $corners] > 1 ? {-scene slow} : {}}]

# Every setup endpoint at SS by its worst path (LEVEL_STAGE_all.tsv), and those below zero
# (LEVEL_STAGE.tsv)
set table [open $name.tsv w]
set every [open ${name}_all.tsv w]
puts $table "slack_ps\tstart\tend\tdepth"
puts $every "slack_ps\tstart\tend\tdepth"
set count 0
set tns 0.0
foreach path [find_timing_paths -path_delay max {*}$slow -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e6] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    set line [format "%.1f\t%s\t%s\t%d" $slack $start $end $depth]
    puts $every $line
    if {$slack < 0} {
        puts $table $line
        incr count
        set tns [expr {$tns + $slack}]
    }
}
close $table
close $every

set summary [open $name.summary w]
puts $summary "level $level, stage $stage, grade $::env(CAF_GRADE), period [get_property [get_clocks core_clk] period] ps"
puts $summary [format "setup SS: worst %.1f ps, total %.1f ps over %d endpoints" \
    [worst_slack -max {*}$slow] $tns $count]
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    puts $summary [format "hold %s: worst %.1f ps" $corner [worst_slack -min {*}$scene]]
}
close $summary

report_checks -path_delay max {*}$slow -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $name.paths
puts [exec cat $name.summary]
