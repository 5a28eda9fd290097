# lag_slice, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every flop shifts in this mode, so only the chains from scan_in to scan_out are timed.
set_case_analysis 1 [get_ports scan_en]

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

# The functional budgets of the 1.024 GHz grade stand in this mode too, well inside the slower
# clock. They are the outline's (CAF_OUTLINE, base by default), as in the functional mode.
set outline_name base
if {[info exists ::env(CAF_OUTLINE)] && $::env(CAF_OUTLINE) ne ""} {
    set outline_name $::env(CAF_OUTLINE)
}
switch -- $outline_name {
    base { array set budget {bc 410 rep_in 430 rep_out 530 srf_in 530 out 620} }
    square { array set budget {bc 360 rep_in 440 rep_out 520 srf_in 460 out 630} }
    default { error "CAF_OUTLINE is $outline_name, neither base nor square" }
}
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

# scan, half the shift period each side
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
