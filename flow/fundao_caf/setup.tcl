# Paths, libraries and design loading for the top level

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $root flow common report.tcl]
source [file join $root flow common scan.tcl]
source [file join $root flow common clock.tcl]

set out [flow_env FLOW_OUT [file join $root build top]]
set standin_dir [file join $root build top]
file mkdir $out $standin_dir

set top_netlist [flow_env FLOW_NETLIST [file join $root build synth fundao_caf fundao_caf.v]]
set top_sdc [flow_env TOP_SDC [file join $root constraints fundao_caf_func.sdc]]
set partition_lef [flow_env PARTITION_LEF [file join $root build $outline(partition_build) lag_slice.lef]]
set partition_lib [flow_env PARTITION_LIB [file join $root build $outline(partition_build) lag_slice_slow.lib]]

# Stand-in partition
# Until the partition has been placed and written out, the top is laid out around a block of the
# planned size with the partition's ports on their planned edges. Replace it by pointing
# PARTITION_LEF at the real abstract.
proc write_partition_standin {path width height} {
  set south_west {
    bc_valid 1 INPUT bc_clear 1 INPUT bc_i 8 INPUT bc_q 8 INPUT
    scan_en 1 INPUT scan_in 2 INPUT scan_out 2 OUTPUT
  }
  set south_east {
    srf_req 1 INPUT srf_addr 9 INPUT srf_rdata 64 OUTPUT srf_rexp 4 OUTPUT
    pk_mant 16 OUTPUT pk_exp 4 OUTPUT pk_pass 3 OUTPUT pk_lane 2 OUTPUT pk_bin 6 OUTPUT
    ctl_done 4 OUTPUT
  }
  set replica {valid 1 sow 1 par 1 i 8 q 8}
  set pin_pitch 0.384
  set depth 0.084
  set half 0.012

  set lef [open $path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
  puts $lef "MACRO lag_slice\n  CLASS BLOCK ;\n  FOREIGN lag_slice 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]

  set pins {}
  set centre [expr {0.012 + 0.048 * round(($width / 2.0 - 0.012) / 0.048)}]
  lappend pins core_clk INPUT M5 [expr {$centre - 0.192}] 0
  lappend pins rst_n INPUT M5 [expr {$centre + 0.192}] 0

  set x [expr {$centre - 2.016}]
  foreach {name bits dir} [lreverse_triples $south_west] {
    for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
      lappend pins [bus_name $name $bits $bit] $dir M5 $x 0
      set x [expr {$x - $pin_pitch}]
    }
  }
  set x [expr {$centre + 2.016}]
  foreach {name bits dir} $south_east {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend pins [bus_name $name $bits $bit] $dir M5 $x 0
      set x [expr {$x + $pin_pitch}]
    }
  }
  set y 1.020
  foreach {field bits} $replica {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend pins [bus_name rep_in_$field $bits $bit] INPUT M4 0 $y
      lappend pins [bus_name rep_out_$field $bits $bit] OUTPUT M4 $width $y
      set y [expr {$y + 0.192}]
    }
  }

  foreach {name dir layer x y} $pins {
    if {$layer eq "M5"} {
      set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]]
    } elseif {$x == 0} {
      set box [list 0 [expr {$y - $half}] $depth [expr {$y + $half}]]
    } else {
      set box [list [expr {$x - $depth}] [expr {$y - $half}] $x [expr {$y + $half}]]
    }
    puts $lef "  PIN $name\n    DIRECTION $dir ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    puts $lef "    END\n  END $name"
  }

  # M5 straps as the partition's grid leaves them
  foreach {net use offset} {VDD POWER 1.5 VSS GROUND 2.988} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    for {set x $offset} {$x + 0.12 < $width - 1.0} {set x [expr {$x + 2.976}]} {
      puts $lef [format "        RECT %.3f 0.500 %.3f %.3f ;" $x [expr {$x + 0.12}] [expr {$height - 0.5}]]
    }
    puts $lef "    END\n  END $net"
  }

  puts $lef "  OBS"
  foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $height]
  }
  puts $lef "  END\nEND lag_slice\nEND LIBRARY"
  close $lef
}

proc bus_name {name bits bit} {
  if {$bits == 1} {
    return $name
  }
  return "$name\[$bit\]"
}

proc lreverse_triples {items} {
  set result {}
  foreach {a b c} $items {
    set result [linsert $result 0 $a $b $c]
  }
  return $result
}

if {![file exists $partition_lef]} {
  set partition_lef [file join $standin_dir lag_slice_standin.lef]
  write_partition_standin $partition_lef 92.016 103.140
  puts "setup: partition abstract not found, using the stand-in $partition_lef"
}

# Design loading
# The floorplan reads LEF and netlist, every later stage the database of the stage before. From
# the clock tree on, the fast corner is read as well, for hold.
proc load_top_design {{odb ""} {corners slow}} {
  global partition_lef partition_lib top_netlist top_sdc
  if {$corners eq "slow"} {
    read_slow_liberty
    if {[file exists $partition_lib]} {
      read_liberty $partition_lib
    }
  } else {
    read_corner_liberty $corners
  }
  if {$odb eq ""} {
    read_kit_lef
    read_lef $partition_lef
    read_verilog $top_netlist
    link_design fundao_caf
  } else {
    read_db $odb
  }
  read_sdc $top_sdc
  set_layout_rules
  apply_flow_hooks
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$odb ne ""} {
    set_top_layers
  }
}

# Slow and fast corners
# The fast corner takes the kit's FF files of the same names, and the partition's view of that
# corner. The macros have one view, which serves both.
proc read_corner_liberty {corners} {
  global partition_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow_env SLOW_LIBS] {
      if {$corner eq "fast"} {
        set lib [string map {_SS_ _FF_} $lib]
      }
      read_liberty -corner $corner $lib
    }
    set view [string map [list _slow. _$corner.] $partition_lib]
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Register insertion of a partition at a corner, for a clock of the given slew at its pin
# The view's min_clock_tree_path of core_clk is its earliest register, at the early derate. Its
# other registers lie above that by the spread in the partition's own final report. The view's
# max_clock_tree_path is a macro, which is clocked late on purpose, so it is not used. Returns the
# register count and the mean insertion.
set early_derate 0.95
proc partition_register_insertion {corner slew} {
  global partition_lib early_derate
  set view [string map [list _slow. _$corner.] $partition_lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set pin [string range $text $start [string first {pin(} $text [expr {$start + 4}]]]
  set arc {min_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}
  if {![regexp $arc $pin -> template values]} {
    error "setup: no min_clock_tree_path of core_clk in $view"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> slews]} {
    error "setup: no table $template in $view"
  }
  set earliest [expr {[interpolate [split $slews ,] [split $values ,] $slew] / $early_derate}]

  set report [file join [file dirname $partition_lib] final.rpt]
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp "insertion $corner: registers (\\d+), min (\[0-9.\]+), mean (\[0-9.\]+)" $text -> count least mean]} {
    error "setup: no $corner insertion line in $report"
  }
  return [list $count [expr {$earliest + $mean - $least}]]
}

# Mean of the early and late arrival at the partitions' clock pins
proc mean_tap_latency {corner} {
  set times {}
  foreach inst [instances_of lag_slice] {
    lassign [htree::arrival [get_pins [$inst getName]/core_clk] $corner] early late
    lappend times [expr {($early + $late) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Slew of the clock at a pin, from the path report, which can name the corner
proc clock_slew {pin corner} {
  with_output_to_variable text {
    report_checks -to $pin -unconstrained -fields slew -scene $corner -path_delay max
  }
  set slew 0.0
  regexp -line "^\\s*(\[0-9.\]+)\\s+\\S+\\s+\\S+ \[v^\] $pin " $text -> slew
  return $slew
}

# Mean register arrival of the top, of the partitions and of the flat engine at a corner
# The top's port budgets count from the top's registers in its own sessions, and from every
# register of both levels in the flat design. Returns {top partitions flat} in ps.
proc register_means {corner} {
  set top_sinks [dict get [::clock_arrival::sinks core_clk] $corner]
  set top [::clock_arrival::mean $top_sinks]
  set tap_pin [get_full_name [get_pins [[lindex [instances_of lag_slice] 0] getName]/core_clk]]
  lassign [partition_register_insertion $corner [clock_slew $tap_pin $corner]] count insertion
  set partitions [expr {[mean_tap_latency $corner] + $insertion}]
  set copies [llength [instances_of lag_slice]]
  set flat [expr {([dict size $top_sinks] * $top + $copies * $count * $partitions) / \
    ([dict size $top_sinks] + $copies * $count)}]
  return [list $top $partitions $flat]
}

# Hold margin for the top's repair
# A flat session counts the input budgets from the flat mean. Where that lies before the top's
# own mean, every input path has that much less hold there, so the repair adds the difference to
# its margin.
proc flat_hold_margin {margin} {
  set extra 0.0
  foreach corner {slow fast} {
    lassign [register_means $corner] top partitions flat
    puts [format "clock means %s: top registers %.1f ps, partition registers %.1f ps, flat %.1f ps" \
      $corner $top $partitions $flat]
    set extra [expr {max($extra, $top - $flat)}]
  }
  puts [format "hold margin %.1f ps (%.1f for the flat offset)" [expr {$margin + $extra}] $extra]
  return [expr {$margin + $extra}]
}

# Hold allowance on the core clock's input ports
# A flat session counts the input budgets from its own reference register, picked among the
# registers of both levels at its one corner and mode. Where that register sees the clock earlier
# than the top's own reference does here, the core inputs have that much less hold flat than in
# the top's session, so their minimum input delay is lowered by the allowance while hold is
# repaired and judged, and set back to the constraints' 0 afterwards.
proc flat_input_hold {allowance} {
  set ports [get_ports {smp_valid smp_first smp_seg* smp_i* smp_q* res_ready scan_en scan_in*}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$allowance}] $ports
  puts [format "input hold allowance %.2f ps on %d core inputs" $allowance [llength $ports]]
}

# The allowance is the worst difference over both corners and both modes between the top's
# reference register and the flat session's, both read in the flat sessions of the routed
# layout (flat_timing.py --reference-only, before the ECO stage), whose arrivals the ECO does not
# change. Writes the derivation to the file given, if any.
proc input_hold_allowance {{derivation ""}} {
  global out
  set folder [flow_env FLAT_REFERENCE [file join $out reference]]
  set top [get_full_name [dict get [at_mean_arrival core_clk] -reference_pin]]
  set rows {}
  set allowance 0.0
  set channel [open [file join $folder flat_reference.tsv]]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[llength [split $line \t]] != 6} {
      error "input hold allowance: unreadable line in $folder/flat_reference.tsv: $line"
    }
    lassign [split $line \t] mode corner flat flat_arrival
    # Where the mode's case analysis stops the clock at the top's register, its arrival is taken
    # from the functional session of the corner, since the clock path is the same.
    set top_arrival ""
    foreach session [list $mode func] {
      set arrivals [open [file join $folder ${session}_$corner.arrivals.tsv]]
      while {$top_arrival eq "" && [gets $arrivals entry] >= 0} {
        lassign [split $entry \t] pin time
        if {$pin eq $top} {
          set top_arrival $time
        }
      }
      close $arrivals
    }
    if {$top_arrival eq ""} {
      error "input hold allowance: the top's reference $top is no sink of the flat $corner sessions"
    }
    set difference [expr {$top_arrival - $flat_arrival}]
    set allowance [expr {max($allowance, $difference)}]
    lappend rows [list $mode [dict get {SS slow FF fast} $corner] $top $top_arrival $flat $flat_arrival $difference]
    puts [format "input hold allowance: %s %s, top's %s at %.2f ps, flat %s at %.2f ps, %.2f ps" \
      $mode $corner $top $top_arrival $flat $flat_arrival $difference]
  }
  close $channel
  if {[llength $rows] != 4} {
    error "input hold allowance: [llength $rows] flat sessions in $folder, not four"
  }
  if {$derivation ne ""} {
    set table [open $derivation w]
    puts $table "mode\tcorner\ttop_reference\ttop_arrival_ps\tflat_reference\tflat_arrival_ps\tdifference_ps"
    foreach row $rows {
      puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] \t]
    }
    puts $table [format "allowance\t%.3f" $allowance]
    close $table
  }
  return $allowance
}

# Fill, with the port rows opened for it
# The placement blockages over the port rows' free spans keep repair buffers out of them, and
# would keep fill out too. The rows then held islands of n-well between the register port's
# buffers with no tap, which the sign-off's well check found at (202.77, 1.35) um. So the
# blockages go before the first fill, and the fill in the port rows stays from then on and keeps
# later repairs out of them (remove_spine_fillers). A blockage over placed fill would fail the
# placement check.
proc spine_bottom {} {
  set block [ord::get_db_block]
  set bottom Inf
  foreach inst [instances_of lag_slice] {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
      set bottom [expr {min($bottom, [$box yMax])}]
    }
  }
  return $bottom
}

proc fill_rows {} {
  set block [ord::get_db_block]
  set bottom [spine_bottom]
  set opened 0
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] <= $bottom} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  puts "fill: $opened port row blockages taken out"

  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  }
  filler_placement $fillers
}

proc remove_spine_fillers {} {
  set block [ord::get_db_block]
  set bottom [spine_bottom]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] >= $bottom} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed fillers removed, those of the port rows kept"
}

# Linear interpolation in a table, held at its ends
proc interpolate {xs ys x} {
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1} {
      set x0 [lindex $xs $i-1]
      set y0 [lindex $ys $i-1]
      return [expr {$y0 + ([lindex $ys $i] - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

# Worst slacks of each corner, and the cell area without fillers
proc report_corners {out stage} {
  set report [open [file join $out $stage.rpt] a]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts $report [format "cell area without fillers %.1f um2" $area]
  foreach corner [scene_names] {
    puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $report
}

# Signals up to M7, the clock from M4. M8 and M9 carry only the mesh, and get the extraction
# rules' resistance above so that the drop analysis can run.
proc set_top_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
