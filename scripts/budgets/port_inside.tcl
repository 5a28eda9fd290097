# The partition's own share of each port group (the cycle less the budget, the setup uncertainty and
# the worst slack at SS), and the reference register that it counts from

source [file join [file dirname [info script]] .. .. flow lag_slice setup.tcl]
set ::clock_tree_built 1

# The parasitics go in before the constraints, so that the reference register is picked on the
# final extraction. Picked before it, on the same layout, it can be another register.
read_corner_liberty
read_db [file join $out final.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out $level.spef]
}
report_check_types -max_slew > /dev/null
read_sdc_checked $sdc
set_layout_rules
set_signal_layers

set table_path [flow_env INSIDE_OUT [file join $out port_inside.tsv]]
set folder [file dirname $table_path]
file mkdir $folder

# Reference register
set reference [lindex $::core 3]
if {$reference eq ""} {
  error "inside: the constraints give no reference register"
}
set sinks [::clock_arrival::sinks core_clk]
set reference_name [get_full_name $reference]
set channel [open [file join $folder partition_reference.tsv] w]
puts $channel "pin\tslow_ps\tfast_ps"
puts $channel [format "%s\t%.3f\t%.3f" $reference_name [dict get $sinks slow $reference] \
  [dict get $sinks fast $reference]]
close $channel
puts [format "inside: reference %s, %.1f ps slow, %.1f ps fast" $reference_name \
  [dict get $sinks slow $reference] [dict get $sinks fast $reference]]

set period [get_property [get_clocks core_clk] period]
set groups {
  bc in {rst_n bc_*} bc
  rep_in in {rep_in_*} rep_in
  srf_in in {srf_req srf_addr*} srf_in
  rep_out out {rep_out_*} rep_out
  out out {srf_rdata* srf_rexp* pk_* ctl_*} out
}
set table [open $table_path w]
set paths [open [file join $folder port_inside_paths.rpt] w]
puts $table "group\tdirection\tbudget_ps\tslack_ps\tinside_ps\tworst_port"
foreach {group direction patterns key} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set path [lindex [find_timing_paths -from $ports -path_delay max -sort_by_slack -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -to $ports -path_delay max -sort_by_slack -group_path_count 1] 0]
  }
  if {$path eq ""} {
    error "inside: no timed path for $group"
  }
  set slack [get_property $path slack]
  set port [get_full_name [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
  set inside [expr {$period - 30.0 - $budget($key) - $slack}]
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $group $direction $budget($key) $slack $inside $port]
  with_output_to_variable text {
    if {$direction eq "in"} {
      report_checks -from $port -path_delay max -scene slow -fields {slew cap fanout} -digits 1
    } else {
      report_checks -to $port -path_delay max -scene slow -fields {slew cap fanout} -digits 1
    }
  }
  puts $paths "group $group\n$text"

  puts [format "inside: %-8s %-3s budget %.1f ps, slack %.1f ps, inside %.1f ps at %s" $group $direction \
    $budget($key) $slack $inside $port]
}
close $table
close $paths
