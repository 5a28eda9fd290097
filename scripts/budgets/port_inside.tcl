# The partition's own share of each port group on its final layout: the cycle less the budget,
# the setup uncertainty and the worst slack, at the slow corner in functional mode, with the
# budgets of the grade and outline that the SDC takes.

source [file join [file dirname [info script]] .. .. flow lag_slice setup.tcl]
set ::clock_tree_built 1
load_design [file join $out final.odb] {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out $level.spef]
}

set period [get_property [get_clocks core_clk] period]
set groups {
  bc in {rst_n bc_*} bc
  rep_in in {rep_in_*} rep_in
  srf_in in {srf_req srf_addr*} srf_in
  rep_out out {rep_out_*} rep_out
  out out {srf_rdata* srf_rexp* pk_* ctl_*} out
}
set table [open [flow_env INSIDE_OUT [file join $out port_inside.tsv]] w]
set paths [open [file join $out port_inside_paths.rpt] w]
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
