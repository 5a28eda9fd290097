# The top's share of each partition port group on a routed top: how long the outside takes, from
# the partitions' mean register arrival, at the slow corner in functional mode. Written as a table
# for the budgets of the outline (the floorplan document, Port budgets).

source [file join [file dirname [info script]] .. .. flow fundao_caf setup.tcl]
source [file join $root scripts htree_report.tcl]
set ::clock_tree_built 1
load_top_design [file join $out [flow_env SHARES_STAGE final].odb] {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out [flow_env SHARES_STAGE final].spef]
}

# Partition registers' mean arrival, as the partitions' budgets count from it
lassign [register_means slow] top_mean reference flat_mean
set period [expr {[get_property [get_clocks core_clk] period]}]
puts [format "shares: core clock %.1f ps, partition registers' mean arrival %.1f ps" $period $reference]

# The time at the partition pin on the worst path through it, and that path's slack
proc pin_point {pin} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay max -scene slow -digits 3
  }
  set time ""
  set slack ""
  foreach line [split $text \n] {
    if {$time eq "" && [string first " $pin " "$line "] >= 0 && [regexp {^\s*[\d.-]+\s+([\d.-]+)\s} $line -> found]} {
      set time $found
    }
    if {[regexp {^\s*([\d.-]+)\s+slack} $line -> found]} {
      set slack $found
    }
  }
  if {$time eq "" || $slack eq ""} {
    error "shares: no timed path through $pin"
  }
  return [list $time $slack]
}

set groups {
  bc in {rst_n bc_*}
  rep_in in {rep_in_*}
  srf_in in {srf_req srf_addr*}
  rep_out out {rep_out_*}
  out out {srf_rdata* srf_rexp* pk_* ctl_*}
}
set table [open [flow_env SHARES_OUT [file join $out port_shares.tsv]] w]
puts $table "group\tdirection\tpins\tshare_ps\tworst_pin"
foreach {group direction patterns} $groups {
  set worst -1e9
  set worst_pin ""
  set count 0
  foreach inst [instances_of lag_slice] {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [$inst getName]/$pattern] {
        set name [get_full_name $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
          continue
        }
        lassign [pin_point $name] time slack
        if {$direction eq "in"} {
          set share [expr {$time - $reference}]
        } else {
          set share [expr {$reference + $period - ($time + $slack)}]
        }
        incr count
        if {$share > $worst} {
          set worst $share
          set worst_pin $name
        }
      }
    }
  }
  puts $table [format "%s\t%s\t%d\t%.1f\t%s" $group $direction $count $worst $worst_pin]
  puts [format "shares: %-8s %-3s %4d pins, worst %.1f ps at %s" $group $direction $count $worst $worst_pin]
}
close $table
