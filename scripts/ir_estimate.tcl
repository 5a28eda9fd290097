# Static drop of the top with the kit's resistances and the sign-off's feed points

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common platform.tcl]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set top $outline(top_build)
set design [setting IR_DESIGN [file join $root build $top place.def]]
set partition_lef [setting PARTITION_LEF [file join $root build $outline(partition_build) lag_slice.lef]]
set sources_file [setting IR_SOURCES [file join $root signoff ${top}_power.toml]]
set power_file [setting IR_POWER [file join $root build signoff $top power instances.tsv]]
set partition_watts [expr {[setting IR_PARTITION_MW 43.0] / 1000.0}]
set top_watts [expr {[setting IR_TOP_MW 7.0] / 1000.0}]
set supply 0.7
set estimate [expr {$outline(name) eq "base" ? "estimate" : "estimate_$outline(name)"}]
set out [setting IR_OUT [file join $root build ir $estimate]]
file mkdir $out

# Design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef [file join $platform lef $macro.lef]
  }
  read_lef $partition_lef
  read_def $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Kit resistances
# Sign-off replaces whatever set_layer_rc gave the flow by the kit's own figures (ohm a square,
# ohm a cut). These are the figures its drop script applies, copied from that script's list.
set kit_ohms {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer ohms} $kit_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power
# A partition is charged with its own sign-off run's figure. The top's cells take theirs from
# sign-off's last power run of the top where there is one, else an equal share of 7 mW.
set known {}
if {[file exists $power_file]} {
  set channel [open $power_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set known [lindex $fields 0] [lindex $fields end]
  }
  close $channel
}
set cells {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lag_slice"} {
    lappend partitions $inst
  } elseif {[$master getType] ne "CORE_SPACER" && [llength [$inst getITerms]] > 2} {
    lappend cells $inst
  }
}
set share [expr {$top_watts / max(1, [llength $cells])}]
set counted 0
set total 0.0
foreach inst $cells {
  set name [$inst getName]
  if {[dict size $known]} {
    set name [string map {\\ {}} $name]
    if {![dict exists $known $name]} {
      continue
    }
    set watts [dict get $known $name]
    incr counted
  } else {
    set watts $share
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
}
puts [format "ir_estimate: %d partitions at %.1f mW, %d top cells with %.2f mW%s" \
  [llength $partitions] [expr {$partition_watts * 1e3}] [llength $cells] [expr {$total * 1e3}] \
  [expr {[dict size $known] ? " (from the power run, $counted matched)" : " (equal shares)"}]]

# Feed points
# As sign-off does it, each point becomes a square as wide as the strap under it, and the net's
# own pins become plain wires so that the solver feeds the net at those squares only.
set channel [open $sources_file]
set text [read $channel]
close $channel
set results {}
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(.*?\\\])\\\]" $text -> points]} {
    error "ir_estimate: no sources of $net_name in $sources_file"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net estimate_source]
  }
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach strap $straps {
      lassign $strap on left low right high
      if {$on eq $layer && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      error "ir_estimate: the point $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no wire of $net_name"
    }
    lassign $under on left low right high
    set width [expr {min($right - $left, $high - $low)}]
    set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set y0 [expr {min(max($y - $width / 2, $low), $high - $width)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]
    incr count
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join $out $net_name.voltage.csv]
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst instance
  set target [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set where ""
  set blocks {}
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance - layer x y volts
    set drop [expr {abs($volts - $target)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%s, %s)" $instance $x $y]
    }
    if {[string match u_slice* $instance]} {
      lappend blocks [format "%s %.2f" $instance [expr {100.0 * $drop / $supply}]]
    }
  }
  close $channel
  lappend results [format "ir_estimate: %s %.2f%% (%.1f mV) at %s, %d feed points" \
    $net_name [expr {100.0 * $worst / $supply}] [expr {$worst * 1e3}] $where $count]
  lappend results "ir_estimate: $net_name partitions (%) [join [lsort $blocks] {, }]"
}
puts [join $results \n]
