# A level's final session at one grade and mode, as the final stage times it: the final database
# with both corners and the flow's parasitics, the mode's constraints in constraints/ read again
# with the extraction in, so that at_mean_arrival picks the same reference registers. Writes the
# registers that it picked and the worst setup and hold slack of each port at each corner, for the
# comparison with the hand-off SDC read alone.
#   FLOW_LEVEL, FLOW_OUT   the level and its build folder
#   CAF_GRADE              the grade of the functional constraints
#   SESSION_MODE           func or shift
#   SESSION_PICKS          table of the picks to write (mode, clock, pin)
#   SESSION_SLACK          port slack table to write (CSV)

set level $::env(FLOW_LEVEL)
set mode $::env(SESSION_MODE)
source [file join [file dirname [info script]] .. .. flow $level setup.tcl]
source [file join $root flow common checks.tcl]
source [file join $root scripts handoff port_slack.tcl]
set constraints [file join $root constraints ${level}_$mode.sdc]
set ::clock_tree_built 1

if {$level eq "lag_slice"} {
    set sdc $constraints
    load_design [file join $out final.odb] {slow fast}
    set spef [file join $out $level.spef]
    set clocks core_clk
} else {
    set top_sdc $constraints
    load_top_design [file join $out final.odb] {slow fast}
    set_propagated_clock [all_clocks]
    set spef [file join $out final.spef]
    set clocks {core_clk host_clk}
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc_checked $constraints
set_propagated_clock [all_clocks]

set picks [open $::env(SESSION_PICKS) w]
puts $picks "mode\tclock\tpin"
foreach clock $clocks {
    puts $picks [join [list $mode $clock [get_full_name [lindex [at_mean_arrival $clock] 3]]] \t]
}
close $picks

set rows [write_port_slack $::env(SESSION_SLACK) {slow fast}]
puts "final session: $level, $mode, grade $::env(CAF_GRADE), $rows port slack rows"
