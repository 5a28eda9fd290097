# Global placement of the top logic, with its first timing, congestion and drop figures

source [file join [file dirname [info script]] setup.tcl]
load_top_design [file join $out floorplan.odb]
source [file join $root flow common spares.tcl]

# Spare cells
# The clock stage puts the H-tree's buffers at the mean height of the partitions' clock pins, so
# the spares keep five rows clear of that height along the whole spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_y 0.0
foreach inst [instances_of lag_slice] {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set trunk_y [expr {$trunk_y + double($y) / $dbu / 8}]
}
set die [$block getDieArea]
set trunk_band [list [expr {double([$die xMin]) / $dbu}] [expr {$trunk_y - 1.35}] \
  [expr {double([$die xMax]) / $dbu}] [expr {$trunk_y + 1.35}]]
place_spare_cells 40.0 40.0 core_clk scan_en [file join $out spares.rpt] [list $trunk_band]

global_placement -timing_driven -routability_driven -density 0.6

# Host spares
# Placed once the register port's host flops have a place, and fixed there before the stitch.
place_host_spares host_clk scan_en [file join $out spares.rpt] [list $trunk_band]

# Top scan chains
# The four chains are stitched by place along the spine, each from and back to the south ports
# in the centre channel; the register port's host-clock flops and the host spares close chain 19.
set chain_inputs {}
set chain_outputs {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
stitch_scan_chains $chain_inputs $chain_outputs 5.0 {*meta*} host_clk

# Every port gets a buffer of its own, and the nets of the scan enable a tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_with_scan_enable

# Setup repair before the tree, with ideal clocks: at the 1.152 GHz grade the result port's
# ready, inside its absolute 490 ps budget, reaches the output stage's 64 record enables
# 67 ps late without a buffer tree, and the placed figure is the one that each layout idea is
# judged by (run record 22).
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $out place

# Congestion
# A trial global route over the placed cells gives the overflow that the placer's own figure
# leaves out, the crossings over the partitions on M6 and M7 above all. The clock has no tree yet
# and is left out.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file [file join $out congestion.rpt]

# Static drop
# The partitions have no power view yet, so each is charged with its planning figure: 7 mW of
# macros and about 23 mW of logic and clock tree.
foreach inst [instances_of lag_slice] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.030
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] \
    -voltage_file [file join $out $net.voltage.csv]
}

save_stage $out place
