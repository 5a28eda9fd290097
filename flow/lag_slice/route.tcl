# lag_slice routing: global route, repair on its wires, detailed route on M2 to M5, fill

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set ::clock_tree_built 1
load_design [file join $out clock.odb] {slow fast}
set_wire_rc -clock -layer M5

# global route; an overflow stops the stage
global_route -congestion_report_file [file join $out route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage $out global_route

# Repair on the global routes, at both corners: slew and load with a margin, then threshold
# swaps and hold cells only. Resizing for setup moved thousands of cells in the crowded FFT
# column, and the rerouted nets then lost 25 to 100 ps.
global_route -start_incremental
repair_with_scan_enable -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence vt_swap -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $out repaired
report_clock_stage [file join $out repaired.rpt] core_clk {slow fast}

# Detailed routing takes the longest, so it starts only from a route that nearly meets the
# clock: 2% of the period may remain, which routing and extraction have given back so far.
set worst [worst_slack -max]
if {$worst < -20.0} {
    write_db [file join $out route_stopped.odb]
    error "route: worst setup slack $worst ps on global routes; detailed routing not started"
}
check_constrained
check_supplies {VDD VSS}

# Wires start on M2 and reach the cells' M1 pins by vias. Router wires on M1 merged with a
# cell's own M1 beside one of its V0 cuts, which the kit's rule V0.M1.AUX.3 forbids.
set route_options [list -bottom_routing_layer M2 -top_routing_layer M5 -droute_end_iter 64 \
    -output_drc [file join $out route_drc.rpt]]
set route_seconds 1800
route_with_time_limit $route_seconds {*}$route_options

# One more start from the wires that the first left, and no more: a route that does not
# close then needs another placement, not more iterations.
if {[detailed_route_num_drvs] > 0} {
    route_with_time_limit $route_seconds {*}$route_options
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    write_db [file join $out route_stopped.odb]
    error "route: $violations violations left after detailed routing"
}
check_antennas -report_file [file join $out route_antennas.rpt]

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

check_macros
check_supplies {VDD VSS}
save_stage $out route
