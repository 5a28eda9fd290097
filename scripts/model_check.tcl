# Port timing of the top, from its Liberty model or flat, under one set of plain port constraints

source [file join [file dirname [info script]] .. flow common platform.tcl]

set session [flow_env MODEL_SESSION flat]
set corner [flow_env MODEL_CORNER SS]
set targets [expr {$outline(name) eq "base" ? "targets" : "targets_$outline(name)"}]
set out [flow_env MODEL_OUT [file join $root build $targets model_check]]
set tag "${session}_$corner"
puts "figure session $session $corner"

# Libraries, netlists and links
# Both sessions read the corner's kit libraries. The wrapper of the model session has no cells
# and takes only the port driver from them.
foreach lib [flow_env MODEL_LIBS] {
  read_liberty $lib
}
if {$session eq "model"} {
  set model [flow_env MODEL_LIBERTY]
  read_liberty $model
  set cells [get_lib_cells -quiet */fundao_caf]
  if {[llength $cells] != 1} {
    error "model_check: [llength $cells] libraries with a cell fundao_caf after reading $model"
  }
  puts "figure library [get_name [get_property $cells library]]"
  read_verilog [flow_env MODEL_WRAPPER]
  link_design fundao_caf_model

  set ports [get_ports *]
  set missing [lmap port $ports {
    set name [get_name $port]
    if {[llength [get_pins -quiet u_block/$name]]} continue
    set name
  }]
  if {[llength $missing]} {
    error "model_check: the model has no pin [join $missing {, }]"
  }
  puts "figure pins [llength $ports]"
} elseif {$session eq "flat"} {
  read_verilog [flow_env MODEL_PARTITION_NETLIST]
  read_verilog [flow_env MODEL_TOP_NETLIST]
  link_design fundao_caf

  # The partition's file describes one copy, so it is read once for each instance of it.
  read_spef [flow_env MODEL_TOP_SPEF]
  set partitions [get_cells -filter "ref_name == lag_slice" *]
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] [flow_env MODEL_PARTITION_SPEF]
  }
  puts "figure partitions [llength $partitions]"

  # Unannotated drivers, each with its load count
  # The count is of the other pins and ports on the driver's net, "-" for a name that is neither
  # a port nor a pin, and model_check.py judges it. A driver without load (an unused spare gate's
  # open output, an unread register address bit) needs no parasitics. Any other stops the check.
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {[regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> \
        count names partial]} {
    puts "figure unannotated $count $partial"
    foreach name $names {
      set driver [get_ports -quiet $name]
      if {![llength $driver]} {
        set driver [get_pins -quiet $name]
      }
      if {![llength $driver]} {
        puts "unannotated $name : -"
        continue
      }
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net]} {
        puts "unannotated $name : 0"
        continue
      }
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      puts "unannotated $name : $others"
    }
  }
  puts "figure pins [llength [get_ports *]]"
} else {
  error "model_check: MODEL_SESSION is '$session', not model or flat"
}

# Clocks at the ports
# The core clock of the speed grade that CAF_GRADE names (the specification, Speed grade)
if {[info exists ::env(CAF_GRADE)] && $::env(CAF_GRADE) eq "1152"} {
  set core_period 868
} elseif {![info exists ::env(CAF_GRADE)] || $::env(CAF_GRADE) in {"" 1024}} {
  set core_period 976.5625
} else {
  error "model_check: CAF_GRADE is $::env(CAF_GRADE), neither 1024 nor 1152"
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays
# Each group counts from the clock at its own port, 0 for the early edge. The reset and scan
# ports get no delay and stay untimed.
set groups {
  smp {core_clk {smp_valid smp_first smp_seg* smp_i* smp_q*} smp_ready 440}
  res {core_clk res_ready {res_valid res_last res_data*} 490}
  reg {host_clk {reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*} 4000}
}
dict for {group entry} $groups {
  lassign $entry clock inputs outputs delay
  set_input_delay -clock $clock -max $delay [get_ports $inputs]
  set_input_delay -clock $clock -min 0 [get_ports $inputs]
  set_output_delay -clock $clock -max $delay [get_ports $outputs]
  set_output_delay -clock $clock -min 0 [get_ports $outputs]
}

# Worst path of one check, or "" where there is none
proc worst_path {check args} {
  set worst ""
  foreach end [find_timing_paths -path_delay [dict get {setup max hold min} $check] {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# The port of a path, where it starts or ends
proc path_port {end} {
  foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[get_property $point is_port]} {
      return [get_full_name $point]
    }
  }
  return -
}

# Options that keep the paths of one check between the given ports and the group's clock.
# The model leaves out the -to exceptions of the clock crossings (Integration notes, "What is
# handed over"), so a register-port path counts only where host_clk is at both ends.
proc check_options {check clock ports} {
  lassign [split $check _] side
  if {$side eq "input"} {
    return [list -from $ports -to [get_clocks $clock]]
  }
  return [list -from [get_clocks $clock] -to $ports]
}

# Rows
# "row GROUP CHECK : SLACK PORT" for the worst path of the group, then
# "port GROUP CHECK NAME : SLACK" for each port of it, "none" where the timer finds no path.
# The worst path of each row goes to the path report in full.
set paths [file join $out $tag.paths.rpt]
close [open $paths w]
dict for {group entry} $groups {
  lassign $entry clock inputs outputs
  foreach check {input_setup input_hold output_setup output_hold} {
    set ports [get_ports [expr {[string match input_* $check] ? $inputs : $outputs}]]
    set kind [lindex [split $check _] 1]
    set end [worst_path $kind {*}[check_options $check $clock $ports]]
    if {$end eq ""} {
      puts "row $group $check : none"
    } else {
      puts [format "row %s %s : %.2f %s" $group $check [get_property $end slack] [path_port $end]]
      report_checks -path_delay [dict get {setup max hold min} $kind] {*}[check_options $check $clock $ports] \
        -group_path_count 1 -fields {slew cap} -digits 2 >> $paths
    }
    set named [dict create]
    foreach port $ports {
      dict set named [get_full_name $port] $port
    }
    foreach name [lsort -dictionary [dict keys $named]] {
      set end [worst_path $kind {*}[check_options $check $clock [dict get $named $name]]]
      if {$end eq ""} {
        puts "port $group $check $name : none"
      } else {
        puts [format "port %s %s %s : %.2f" $group $check $name [get_property $end slack]]
      }
    }
  }
}
