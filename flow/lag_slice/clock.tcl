# lag_slice clock tree: one tree from core_clk for the registers and the macros, then repair

source [file join [file dirname [info script]] setup.tcl]
load_design [file join $out place.odb] {slow fast}

# Clock wires are estimated as M5 wires (19 ohm/um), not by the kit's figure of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked apart from the
# registers, so their clock pins stay off the net until the register tree stands. Pins behind a
# clock gate of their own are the exception: hung by the gate beside a leaf's feed, as the macro
# buffers are, they landed 60 ps after the registers, while on the tree they land with them.
set macro_clocks [disconnect_macro_clocks ICGx3_ASAP7_75t_L]

build_clock_tree 40 -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
hang_macro_clocks $macro_clocks BUFx12_ASAP7_75t_L
detailed_placement
global_connect

# Port budgets count from the mean register arrival, which exists once the tree does.
set ::clock_tree_built 1
read_sdc_checked $sdc
estimate_parasitics -placement
report_stage $out clock_tree

# repair at both corners; the hold margin covers flat timing at the top, which read hold
# inside a partition some 5 ps worse than alone
# Without a setup margin the repair stopped at 0 ps, and the butterfly's carry chains ended
# 14 ps over the clock after routing. A margin of 30 ps costs 0.3% of cell area.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $out clock
report_clock_stage [file join $out clock.rpt] core_clk {slow fast}

check_constrained
check_macros
check_supplies {VDD VSS}
save_stage $out clock
