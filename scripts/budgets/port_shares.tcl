# The top's share of each partition port group at each instance, from the top's own reference register

source [file join [file dirname [info script]] .. .. flow fundao_caf setup.tcl]
source [file join $root scripts htree_report.tcl]
set ::clock_tree_built 1

# The parasitics go in before the constraints, so that the reference register is picked on the
# final extraction, as in the partition's session.
set stage [flow_env SHARES_STAGE final]
read_corner_liberty {slow fast}
read_db [file join $out $stage.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out $stage.spef]
}
read_sdc $top_sdc
set_layout_rules
apply_flow_hooks
set_top_layers
set_propagated_clock [all_clocks]

set table_path [flow_env SHARES_OUT [file join $out port_shares.tsv]]
set folder [file dirname $table_path]
file mkdir $folder

# Reference register and taps
set reference [lindex $::core 3]
if {$reference eq ""} {
  error "shares: the constraints give no reference register"
}
set sinks [::clock_arrival::sinks core_clk]
set reference_time(slow) [dict get $sinks slow $reference]
set reference_time(fast) [dict get $sinks fast $reference]
set period [get_property [get_clocks core_clk] period]
set channel [open [file join $folder top_clock.tsv] w]
puts $channel "kind\tname\tslow_ps\tfast_ps"
puts $channel [format "reference\t%s\t%.3f\t%.3f" [get_full_name $reference] $reference_time(slow) \
  $reference_time(fast)]
foreach inst [instances_of lag_slice] {
  set pin [get_pins [$inst getName]/core_clk]
  set times {}
  foreach corner {slow fast} {
    set arrival [htree::arrival $pin $corner]
    if {![llength $arrival]} {
      error "shares: no clock at [$inst getName]/core_clk"
    }
    lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
  }
  puts $channel [format "tap\t%s\t%.3f\t%.3f" [$inst getName] {*}$times]
}
close $channel
puts [format "shares: core clock %.1f ps, reference %s at %.1f ps slow, %.1f ps fast" $period \
  [get_full_name $reference] $reference_time(slow) $reference_time(fast)]

# Time at the partition pin on the worst path through it, the path's slack and its clock uncertainty
proc pin_point {pin check} {
  set name [get_full_name $pin]
  with_output_to_variable text {
    if {$check eq "setup"} {
      report_checks -through $pin -path_delay max -scene slow -digits 3
    } else {
      report_checks -through $pin -path_delay min -scene fast -digits 3
    }
  }
  set time ""
  set slack ""
  set uncertainty 0.0
  foreach line [split $text \n] {
    if {$time eq "" && [string first " $name " "$line "] >= 0 && [regexp {^\s*[\d.-]+\s+([\d.-]+)\s} $line -> found]} {
      set time $found
    }
    regexp {^\s*([\d.-]+)\s+[\d.-]+\s+clock uncertainty} $line -> uncertainty
    if {[regexp {^\s*([\d.-]+)\s+slack} $line -> found]} {
      set slack $found
    }
  }
  if {$time eq "" || $slack eq ""} {
    error "shares: no timed $check path through $name"
  }
  return [list $time $slack $uncertainty]
}

# An input's share is the arrival at the pin; an output's is what the path after the pin needs
# before the next edge. The output's required time carries the top's clock uncertainty, which
# the partition's own check already takes, so it is added back. At the fast corner an output's
# figure is the time after the reference before which the data must not change.
proc shares_of {pin direction} {
  global reference_time period
  lassign [pin_point $pin setup] time slack uncertainty
  if {$direction eq "in"} {
    set setup [expr {$time - $reference_time(slow)}]
  } else {
    set setup [expr {$reference_time(slow) + $period - ($time + $slack - $uncertainty)}]
  }
  lassign [pin_point $pin hold] time slack uncertainty
  if {$direction eq "in"} {
    set hold [expr {$time - $reference_time(fast)}]
  } else {
    set hold [expr {$time - $slack - $uncertainty - $reference_time(fast)}]
  }
  return [list $setup $hold]
}

set groups {
  bc in {rst_n bc_*}
  rep_in in {rep_in_*}
  srf_in in {srf_req srf_addr*}
  rep_out out {rep_out_*}
  out out {srf_rdata* srf_rexp* pk_* ctl_*}
}
set table [open $table_path w]
puts $table "group\tdirection\tinstance\tpins\tsetup_share_ps\tsetup_pin\thold_share_ps\thold_pin"
foreach {group direction patterns} $groups {
  foreach inst [instances_of lag_slice] {
    set worst ""
    set earliest ""
    set count 0
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [$inst getName]/$pattern] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
          continue
        }
        lassign [shares_of $pin $direction] setup hold
        incr count
        if {$worst eq "" || $setup > [lindex $worst 0]} {
          set worst [list $setup [get_full_name $pin]]
        }
        # inputs: the earliest arrival; outputs: the latest time that the data must hold to
        if {$earliest eq "" || ($direction eq "in" ? $hold < [lindex $earliest 0] : $hold > [lindex $earliest 0])} {
          set earliest [list $hold [get_full_name $pin]]
        }
      }
    }
    if {!$count} {
      continue
    }
    puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%s\t%.1f\t%s" $group $direction [$inst getName] $count \
      [lindex $worst 0] [lindex $worst 1] [lindex $earliest 0] [lindex $earliest 1]]
    puts [format "shares: %-8s %-3s %-9s %3d pins, setup %.1f ps at %s, hold %.1f ps at %s" $group $direction \
      [$inst getName] $count {*}$worst {*}$earliest]
  }
}
close $table
