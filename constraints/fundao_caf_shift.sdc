# fundao_caf, scan shift mode (ps, fF)

# clocks
# The tester drives both shift clocks from one source, so they are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every flop shifts in this mode, so only the chains from scan_in to scan_out are timed.
set_case_analysis 1 [get_ports scan_en]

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

# The functional budgets stand in this mode too, well inside the slower clock.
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

# scan, south edge, half the shift period each side
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# Chain 19 ends with the register port's flops, so its output counts from host_clk.
set scan_core_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 5000 [get_ports $scan_core_outputs]
set_output_delay {*}$core -min 0 [get_ports $scan_core_outputs]
set_output_delay {*}$host -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[19]}]

# The kit's scan flop keeps the setup and hold checks of its data pin with SE high, so the
# register port's host-to-core paths are timed here too. In shift these data pins capture nothing
# that the chains use: the core's access registers take SI, and the request synchronizer's first
# stage is on no chain. The host clock tree is about 250 ps shorter than the core's, so these
# would need hold buffers on a functional crossing for a check that means nothing in this mode.
set host_to_core [get_pins {u_regs.access_we*/D u_regs.access_addr*/D u_regs.access_wdata*/D \
  u_regs.u_request_sync.meta*/D}]
# no hold check from host_clk into the data pins of the register port's core side
set_false_path -hold -from [get_clocks host_clk] -to $host_to_core

# The resets are asserted asynchronously and released through a reset synchronizer in their
# own domain. Bound each raw reset to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]
# The host reset is bounded alike.
set_max_delay 10000 -ignore_clock_latency -from [get_ports host_rst_n]
# no hold check on the asynchronous host reset
set_false_path -hold -from [get_ports host_rst_n]
