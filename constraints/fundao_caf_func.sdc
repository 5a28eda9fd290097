# fundao_caf, functional mode (ps, fF)

# Speed grade (the specification, Speed grade): CAF_GRADE is 1024 (the default) or 1152. It
# sets the core clock's period; the port budgets are absolute and the same at both grades.
if {[info exists ::env(CAF_GRADE)] && $::env(CAF_GRADE) ne ""} {
    set grade $::env(CAF_GRADE)
} else {
    set grade 1024
}
switch -- $grade {
    1024 { set core_period 976.5625 }
    1152 { set core_period 868 }
    default { error "CAF_GRADE is $grade, neither 1024 nor 1152" }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan is held off in this mode, so capture runs through the functional D inputs.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' macros have a typical view only, so they take twice the derate of the cells.
set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
if {[llength $macros]} {
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# sample stream, west edge
set_input_delay {*}$core -max 440 [get_ports {smp_valid smp_first smp_seg* smp_i* smp_q*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_first smp_seg* smp_i* smp_q*}]
set_output_delay {*}$core -max 440 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# result stream, east edge
set_input_delay {*}$core -max 490 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 490 [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_last res_data*}]

# register port, south edge
set_input_delay {*}$host -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$host -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host -min 0 [get_ports {reg_ack reg_rdata*}]

# scan, south edge
set_input_delay {*}$core -max 440 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# Chain 19 ends with the register port's flops, so its output counts from host_clk.
set scan_core_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 440 [get_ports $scan_core_outputs]
set_output_delay {*}$core -min 0 [get_ports $scan_core_outputs]
set_output_delay {*}$host -max 440 [get_ports {scan_out[19]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[19]}]

# The register port crosses between the clocks only through the two-flop synchronizers and
# the data they qualify. Bound host to core to one core period, so that a request and its
# data land within a cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# no hold check across the asynchronous host to core crossing
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# The acknowledge and read data go back the same way, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# no hold check across the asynchronous core to host crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# The resets are asserted asynchronously and released through a reset synchronizer in their
# own domain. Bound each raw reset to one period of its clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]
# The host reset is bounded alike, to one host period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports host_rst_n]
# no hold check on the asynchronous host reset
set_false_path -hold -from [get_ports host_rst_n]
