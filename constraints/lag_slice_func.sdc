# lag_slice, functional mode (ps, fF)

# Speed grade and outline (the specification, Speed grade and Square derivative): CAF_GRADE is
# 1024 (the default) or 1152, CAF_OUTLINE base (the default) or square. They set the core clock's
# period and the port budgets of that grade and outline, as scripts/budgets/derive.py gives them
# (the floorplan document, Port budgets). Synthesis alone reads CAF_OUTLINE netlist.
set grade 1024
if {[info exists ::env(CAF_GRADE)] && $::env(CAF_GRADE) ne ""} {
    set grade $::env(CAF_GRADE)
}
set outline_name base
if {[info exists ::env(CAF_OUTLINE)] && $::env(CAF_OUTLINE) ne ""} {
    set outline_name $::env(CAF_OUTLINE)
}
switch -- $grade {
    1024 { set core_period 976.5625 }
    1152 { set core_period 868 }
    default { error "CAF_GRADE is $grade, neither 1024 nor 1152" }
}
switch -- $outline_name,$grade {
    base,1024 {
        array set budget {bc 410 rep_in 430 rep_out 530 srf_in 530 out 620 scan_in 560 scan_out 600}
    }
    base,1152 {
        array set budget {bc 360 rep_in 370 rep_out 480 srf_in 480 out 560 scan_in 560 scan_out 600}
    }
    square,1024 {
        array set budget {bc 360 rep_in 440 rep_out 520 srf_in 460 out 630 scan_in 560 scan_out 600}
    }
    square,1152 {
        array set budget {bc 300 rep_in 380 rep_out 470 srf_in 400 out 570 scan_in 560 scan_out 600}
    }
    netlist,1152 {
        # The released netlists were synthesized against these budgets, and synthesis keeps
        # them, so that a layout's new budgets leave the netlists as released.
        array set budget {bc 452 rep_in 420 rep_out 500 srf_in 492 out 492 scan_in 560 scan_out 600}
    }
    default {
        error "CAF_OUTLINE is $outline_name, neither base nor square"
    }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan is held off in this mode, so capture runs through the functional D inputs.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate of the cells.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers (see the floorplan document).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# broadcast and reset from the spine
set_input_delay {*}$core -max $budget(bc) [get_ports {rst_n bc_*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n bc_*}]

# replica chain, from the neighbour's lane 3 register
set_input_delay {*}$core -max $budget(rep_in) [get_ports rep_in_*]
set_input_delay {*}$core -min -40 [get_ports rep_in_*]
set_output_delay {*}$core -max $budget(rep_out) [get_ports rep_out_*]
set_output_delay {*}$core -min 0 [get_ports rep_out_*]

# surface read, peak and status, to and from the merger
set_input_delay {*}$core -max $budget(srf_in) [get_ports {srf_req srf_addr*}]
set_input_delay {*}$core -min 0 [get_ports {srf_req srf_addr*}]
set_output_delay {*}$core -max $budget(out) [get_ports {srf_rdata* srf_rexp* pk_* ctl_*}]
set_output_delay {*}$core -min 0 [get_ports {srf_rdata* srf_rexp* pk_* ctl_*}]

# scan
set_input_delay {*}$core -max $budget(scan_in) [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $budget(scan_out) [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
