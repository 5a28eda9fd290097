# Flat timing of the top with all eight partitions, one mode and one corner a session

source [file join [file dirname [info script]] .. flow common platform.tcl]

set mode [flow_env FLAT_MODE func]
set corner [flow_env FLAT_CORNER SS]
set targets [expr {$outline(name) eq "base" ? "targets" : "targets_$outline(name)"}]
set out [flow_env FLAT_OUT [file join $root build $targets flat]]
set clock_name core_clk

# Libraries, netlists and links
foreach lib [flow_env FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [flow_env FLAT_PARTITION_NETLIST]
read_verilog [flow_env FLAT_TOP_NETLIST]
link_design fundao_caf

# Parasitics
# The partition's file describes one copy, so it is read once for each instance of it.
read_spef [flow_env FLAT_TOP_SPEF]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lag_slice" *] {get_full_name $cell}]]
foreach instance $partitions {
  read_spef -path $instance [flow_env FLAT_PARTITION_SPEF]
}
puts "figure partitions [llength $partitions]"
# A driver whose net has no load needs no parasitics: sign-off's extraction leaves out the nets of
# the unread register address bits, which the flow's keeps, and the unused spare gates' outputs
# are open. Any other unannotated driver stops the check.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {[regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> \
      count names partial]} {
  set unloaded {}
  foreach name $names {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet $name]
    }
    if {![llength $driver]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] ||
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      lappend unloaded $name
    }
  }
  puts "figure unannotated [expr {$count - [llength $unloaded]}] $partial"
  puts "figure unloaded [llength $unloaded] [join $unloaded ,]"
}

# The port budgets count from the mean register arrival, which exists once the tree is built.
set ::clock_tree_built 1
read_sdc [flow_env FLAT_SDC]
set_propagated_clock [all_clocks]

# Reference register
# The register that the constraints' at_mean_arrival picked in this session, with its arrival and
# the sinks' mean, midway between early and late. FLAT_ARRIVALS names a file for every sink's,
# and FLAT_CLOCKS_ONLY ends the session there (the ECO stage's input hold allowance).
set sinks [::clock_arrival::sinks $clock_name]
if {[dict size $sinks] != 1} {
  error "flat timing: [dict size $sinks] corners of sinks, not one"
}
set arrivals [lindex $sinks 1]
set reference [dict get [at_mean_arrival $clock_name] -reference_pin]
puts [format "figure reference %s %.3f %.3f %d" [get_full_name $reference] [dict get $arrivals $reference] \
  [::clock_arrival::mean $arrivals] [dict size $arrivals]]
if {[flow_env FLAT_ARRIVALS ""] ne ""} {
  set table [open [flow_env FLAT_ARRIVALS] w]
  dict for {pin time} $arrivals {
    puts $table [format "%s\t%.3f" [get_full_name $pin] $time]
  }
  close $table
}
if {[flow_env FLAT_CLOCKS_ONLY 0]} {
  exit
}

# Slack
puts [format "figure setup %.2f %.2f" [worst_slack -max] [total_negative_slack -max]]
puts [format "figure hold %.2f %.2f" [worst_slack -min] [total_negative_slack -min]]
set tag "${mode}_$corner"
report_checks -path_delay max -group_path_count 10 -format end > [file join $out $tag.setup.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> [file join $out $tag.setup.rpt]
report_checks -path_delay min -group_path_count 10 -format end > [file join $out $tag.hold.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> [file join $out $tag.hold.rpt]

# Hold from the core clock's inputs, which the ECO stage repairs with the input hold allowance
set core_inputs [get_ports {smp_valid smp_first smp_seg* smp_i* smp_q* res_ready scan_en scan_in*}]
set worst ""
foreach end [find_timing_paths -path_delay min -from $core_inputs -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
}
if {$worst eq ""} {
  puts "figure input_hold none"
} else {
  puts [format "figure input_hold %.2f %s %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Clock sinks
# Every edge-triggered register and every macro clock pin that the core clock alone reaches, with
# the late arrival of its rising edge, which counts the 5% derate.
proc late_arrival {pin clock} {
  set names [lmap found [get_property $pin clocks] {get_name $found}]
  if {$names ne [list $clock]} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

set macro_cells {}
foreach master $macro_masters {
  set macro_cells [concat $macro_cells [get_cells -hierarchical -quiet -filter "ref_name == $master" *]]
}
set macro_names [lmap cell $macro_cells {get_full_name $cell}]
set sinks [dict create registers {} macros {}]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    dict lappend sinks registers $pin
  }
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend sinks macros $pin
    }
  }
}

set latest ""
set earliest ""
dict for {kind pins} $sinks {
  set times {}
  foreach pin $pins {
    set time [late_arrival $pin $clock_name]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    set name [get_full_name $pin]
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
  }
  if {[llength $times]} {
    puts [format "figure %s %d %.2f %.2f" $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  } else {
    puts "figure $kind 0"
  }
}
if {$latest ne ""} {
  puts [format "figure insertion %.2f %s" {*}$latest]
  puts [format "figure skew %.2f %s %s" [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
    [lindex $earliest 1] [lindex $latest 1]]
}

# Table rows
# Each row reads "row KIND KEY... : VALUES", with "none" where the timer finds no path or no
# register. The chain is the replica order and names the partitions of every table.
set chain [flow_env FLAT_CHAIN $partitions]
set stage_limit 4
set scan_pins {SI SE}

# Worst path of one check, or "" where there is none. An empty list of objects gives "", since
# find_timing_paths would take it as no restriction at all.
proc worst_path {check args} {
  foreach {option objects} $args {
    if {![llength $objects]} {
      return ""
    }
  }
  set worst ""
  foreach end [find_timing_paths -path_delay [dict get {setup max hold min} $check] {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc worst_slack_of {check args} {
  set end [worst_path $check {*}$args]
  if {$end eq ""} {
    return none
  }
  return [format %.2f [get_property $end slack]]
}

proc register_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc data_pins {cell} {
  global scan_pins
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_property $pin name] ni $scan_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc in_partition {name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

proc launching_clocks {pins} {
  if {![llength $pins]} {
    return {}
  }
  set clocks {}
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend clocks $start
    }
  }
  return $clocks
}

# Replica hops
# A hop runs from the registers behind one partition's rep_out_* through the next one's rep_in_*.
# The two sets of pins share their nets where the top has no cell between them, and two -through
# lists on one net are not matched in turn, so the launch side is given by its registers.
# The clock arrivals are those the check uses, late at the launch and early at the capture for
# setup, the other way round for hold.
proc hop_row {from to check} {
  set end [worst_path $check -from [launching_clocks [get_pins -quiet $from/rep_out_*]] \
    -through [get_pins -quiet $to/rep_in_*]]
  if {$end eq ""} {
    return none
  }

  # Take all from the path first. A later query of an arrival can free it in OpenSTA.
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set capture [get_property $end endpoint_clock_pin]
  set pins [lmap point [get_property $end points] {get_property $point pin}]

  lassign [dict get {setup {max min} hold {min max}} $check] launch_side capture_side
  set launch [register_clock [get_cells -of_objects $start]]
  set times {}
  foreach pin [list $launch $capture] side [list $launch_side $capture_side] {
    if {$pin eq ""} {
      lappend times -
    } else {
      lappend times [format %.2f [get_property $pin arrival_${side}_rise]]
    }
  }

  # top cells on the path
  set cells [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![in_partition [get_full_name $cell]]} {
      dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  set masters [dict create]
  foreach master [dict values $cells] {
    dict incr masters $master
  }
  set listed [lmap master [lsort [dict keys $masters]] {string cat $master * [dict get $masters $master]}]
  if {![llength $listed]} {
    set listed -
  }
  return [format "%.2f %s %s %d %s" $slack {*}$times [dict size $cells] [join $listed ,]]
}

foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
  foreach check {setup hold} {
    puts "row hop $from $to $check : [hop_row $from $to $check]"
  }
}

# Broadcast
# Registers of the top that feed a partition's bc_* pins, each with the fewest register stages
# between it and the pins. Scan inputs are left out, since the chains join unrelated registers.
proc stages_back {pins limit} {
  set found [dict create]
  set frontier $pins
  for {set depth 1} {$depth <= $limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach start [get_fanin -to $frontier -flat -startpoints_only] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $start]
      set name [get_full_name $cell]
      if {![dict exists $found $name]} {
        dict set found $name $depth
        lappend next {*}[data_pins $cell]
      }
    }
    set frontier $next
  }
  return $found
}

# Stages from the given pins to the first register of each lane, forward.
proc lane_stages {pins limit} {
  global scan_pins
  set lanes [dict create]
  set seen [dict create]
  set frontier $pins
  for {set depth 1} {$depth <= $limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach end [get_fanout -from $frontier -flat -endpoints_only] {
      if {[get_property $end is_port] || [get_property $end name] in $scan_pins} {
        continue
      }
      set cell [get_cells -of_objects $end]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [register_clock $cell] eq ""} {
        continue
      }
      dict set seen $name 1
      if {[regexp {(?:^|/)(u_lane\d+)\.} $name -> lane] && ![dict exists $lanes $lane]} {
        dict set lanes $lane $depth
      }
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    set frontier $next
  }
  return $lanes
}

set sources [dict create]
foreach partition $chain {
  set pins [get_pins -quiet $partition/bc_*]
  foreach check {setup hold} {
    puts "row broadcast $partition $check : [worst_slack_of $check -through $pins]"
  }
  dict set sources $partition [stages_back $pins $stage_limit]
}

set common {}
dict for {name depth} [dict get $sources [lindex $chain 0]] {
  set shared 1
  foreach partition $chain {
    if {![dict exists $sources $partition $name]} {
      set shared 0
    }
  }
  if {$shared} {
    lappend common [list $depth $name]
  }
}
set uneven 0
foreach entry $common {
  set name [lindex $entry 1]
  set depths [lsort -unique [lmap partition $chain {dict get $sources $partition $name}]]
  if {[llength $depths] > 1} {
    incr uneven
  }
}
foreach partition $chain {
  set launching [llength [lsearch -all [dict values [dict get $sources $partition]] 1]]
  set depths [lmap entry $common {dict get $sources $partition [lindex $entry 1]}]
  set stages [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : "none"}]
  puts "row broadcast $partition stages : $launching $stages"
}
# The nearest common registers, by their units (the first part of the name)
set nearest {}
set units {}
if {[llength $common]} {
  set least [tcl::mathfunc::min {*}[lmap entry $common {lindex $entry 0}]]
  foreach entry $common {
    if {[lindex $entry 0] == $least} {
      lappend nearest [lindex $entry 1]
      lappend units [lindex [split [lindex $entry 1] .] 0]
    }
  }
}
if {[llength $nearest]} {
  puts "row source : [llength $common] $uneven [llength $nearest] [join [lsort -unique $units] ,]"
} else {
  puts "row source : none"
}

foreach bus {bc_i bc_q} {
  set lanes [lane_stages [get_pins -quiet [lindex $chain 0]/$bus*] $stage_limit]
  set listed [lmap lane [lsort -dictionary [dict keys $lanes]] {string cat $lane = [dict get $lanes $lane]}]
  puts "row lanes [lindex $chain 0] $bus : [expr {[llength $listed] ? [join $listed] : "none"}]"
}

# Partitions to the merger
set groups {srf_in {srf_req srf_addr*} srf_out {srf_rdata* srf_rexp*} pk_out pk_* ctl_out ctl_done*}
foreach partition $chain {
  dict for {group patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $partition / $pattern}]]
    foreach check {setup hold} {
      puts "row merger $partition $group $check : [worst_slack_of $check -through $pins]"
    }
  }
}
