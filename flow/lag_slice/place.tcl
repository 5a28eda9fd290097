# lag_slice placement: a first spread to stitch the chains by place, then the timed placement

source [file join [file dirname [info script]] setup.tcl]
load_design [file join $out floorplan.odb]
source [file join [file dirname [info script]] scan.tcl]
source [file join $root flow common spares.tcl]

# Spare cells, fixed before the placer spreads the logic around them
place_spare_cells $outline(spare_pitch) $outline(spare_reach) core_clk scan_en [file join $out spares.rpt]

set density 0.62

# chains by place
global_placement -density $density
scan_stitch

# timed placement from there, with the chains in the netlist
global_placement -skip_initial_place -timing_driven -density $density
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, so that its neighbour at the top sees one
# known load and the partition one known driver.
buffer_ports -inputs -outputs
repair_with_scan_enable
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $out place

check_constrained
check_macros
check_supplies {VDD VSS}
save_stage $out place

# congestion of a first global route, for the report only
global_route -congestion_report_file [file join $out place_congestion.rpt] -allow_congestion -verbose
