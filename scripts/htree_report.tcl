# Latency of every H-tree tap at the slow and fast corners, and the skew between the taps

namespace eval htree {
  variable block_master lag_slice
  variable tap_pin core_clk
  variable tap_count 8
  variable skew_limit 20.0

  # Mirrored trunk nets, west first. The level-1 net is its own mirror, halved at the root.
  variable mirrors {{clk_htree_l2_west clk_htree_l2_east} {clk_htree_tap0 clk_htree_tap3}
    {clk_htree_tap1 clk_htree_tap2}}
  variable halved_net clk_htree_l1
  variable root_cell clk_htree_root
  variable trunk_nets {core_clk clk_htree_l1 clk_htree_l2_west clk_htree_l2_east clk_htree_tap0
    clk_htree_tap1 clk_htree_tap2 clk_htree_tap3}
  variable layers {M2 M3 M4 M5 M6 M7}
  variable trunk_width 0.16

  # Level of each trunk net, and the axis through its driver that parts its two branches: along
  # the spine for levels 1 and 2, across it for the taps (south and north partition).
  variable levels {clk_htree_l1 1 clk_htree_l2_west 2 clk_htree_l2_east 2 clk_htree_tap0 3
    clk_htree_tap1 3 clk_htree_tap2 3 clk_htree_tap3 3}
  variable branch_axes {clk_htree_l2_west x clk_htree_l2_east x clk_htree_tap0 y clk_htree_tap1 y
    clk_htree_tap2 y clk_htree_tap3 y}

  # Wire within pin_reach of a pin is its via stack and is left out of the comparison. Mirrored
  # wire may differ by layer_tolerance on a layer, about 0.5 ps at the taps at SS where the tree
  # is most sensitive (the far end of level 1).
  variable pin_reach 0.6
  variable layer_tolerance 1.5
}

# Early and late arrival of the rising clock at a pin, or nothing when no clock reaches it.
proc htree::arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Cells between the clock port and a pin, nearest the port first.
proc htree::drivers {pin} {
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set chain [linsert $chain 0 [$driver getName]]
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [llength $chain] > 16} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Routed length of a net in microns, or its half perimeter before routing.
proc htree::net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL" && [string is integer -strict [set length [$wire getLength]]]} {
    return [expr {double($length) / $dbu}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Whether the taps' nets have wires, so that the design can be extracted.
proc htree::routed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $htree::block_master} {
      set net [[$inst findITerm $htree::tap_pin] getNet]
      return [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
    }
  }
  return 0
}

# Wire of a net by layer and side of the mirror axis, in microns, leaving out the shapes that lie
# within pin_reach of one of its pins. Each key is LAYER or LAYER/narrow (M6 and M7 wire under
# the trunk's width), each value a pair {west east}, or {south north} for an axis at a height
# (direction y); without an axis all goes west.
proc htree::layer_wire {net {axis ""} {direction x}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($htree::pin_reach * $dbu)}]
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set narrow [expr {round($htree::trunk_width * $dbu)}]
  set split [expr {$axis eq "" ? "" : round($axis * $dbu)}]
  set wire [dict create]
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape via layer x0 y0 x1 y1
    if {$via} {
      continue
    }
    set inside 0
    foreach window $windows {
      lassign $window left bottom right top
      if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {double(max($x1 - $x0, $y1 - $y0) - $width) / $dbu}]
    set key [expr {$layer in {M6 M7} && $width < $narrow ? "$layer/narrow" : $layer}]

    # A shape across the axis is shared by its span on each side.
    lassign [expr {$direction eq "y" ? [list $y0 $y1] : [list $x0 $x1]}] low high
    set west $length
    if {$split ne ""} {
      if {$high <= $split} {
        set west $length
      } elseif {$low >= $split} {
        set west 0.0
      } else {
        set west [expr {$length * double($split - $low) / ($high - $low)}]
      }
    }
    if {![dict exists $wire $key]} {
      dict set wire $key {0.0 0.0}
    }
    lassign [dict get $wire $key] sum_west sum_east
    dict set wire $key [list [expr {$sum_west + $west}] [expr {$sum_east + $length - $west}]]
  }
  return $wire
}

# Wire of a net on each side of its driver's middle along x or y, all layers: {west east} or
# {south north}, or nothing when the net has no driver.
proc htree::branch_wire {net direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set box [$driver getBBox]
  set axis [expr {$direction eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu
    : ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set low 0.0
  set high 0.0
  dict for {key sides} [htree::layer_wire $net $axis $direction] {
    set low [expr {$low + [lindex $sides 0]}]
    set high [expr {$high + [lindex $sides 1]}]
  }
  return [list $low $high]
}

proc htree::wire_on {wire key side} {
  if {![dict exists $wire $key]} {
    return 0.0
  }
  return [lindex [dict get $wire $key] [expr {$side eq "east" ? 1 : 0}]]
}

# Per-layer wire and capacitance of every trunk net, and the mirrored pairs compared layer by
# layer. Returns the number of faults.
proc htree::trunk_wires {corner channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults 0
  set keys {}
  foreach layer $htree::layers {
    lappend keys $layer
    if {$layer in {M6 M7}} {
      lappend keys $layer/narrow
    }
  }

  set root [$block findInst $htree::root_cell]
  set axis ""
  if {$root ne "NULL"} {
    set box [$root getBBox]
    set axis [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }

  puts $channel ""
  puts $channel [format "%-20s %-5s %s %8s" "trunk net" side \
    [join [lmap key $keys {format "%10s" $key}] ""] "$corner fF"]
  set table [dict create]
  foreach name $htree::trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts $channel "FAULT trunk net $name has no wire"
      incr faults
      continue
    }
    set sides {""}
    set wire [htree::layer_wire $net]
    if {$name eq $htree::halved_net} {
      if {$axis eq ""} {
        puts $channel "FAULT no $htree::root_cell to halve $name at"
        incr faults
        continue
      }
      set wire [htree::layer_wire $net $axis]
      set sides {west east}
    }
    with_output_to_variable text {
      report_net -scene $corner -digits 2 $name
    }
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
      puts $channel "FAULT no wire capacitance of $name at $corner"
      incr faults
      set capacitance -
    }
    foreach side $sides {
      set key [expr {$side eq "" ? $name : "$name/$side"}]
      dict set table $key [lmap layer $keys {htree::wire_on $wire $layer [expr {$side eq "" ? "west" : $side}]}]
      puts $channel [format "%-20s %-5s %s %8s" $name [expr {$side eq "" ? "-" : $side}] \
        [join [lmap length [dict get $table $key] {format "%10.2f" $length}] ""] $capacitance]
    }
  }

  set pairs [list [list $htree::halved_net/west $htree::halved_net/east]]
  lappend pairs {*}$htree::mirrors

  # Wire against its mirror
  # Level by level, the wire of each net away from its pins against its mirrored net's, and each
  # net's two branches against each other. The figures are for reading; the layer comparison
  # below is the rule.
  set rows {}
  foreach pair $pairs {
    lassign $pair west east
    if {[dict exists $table $west] && [dict exists $table $east]} {
      lappend rows [list [dict get $htree::levels [lindex [split $west /] 0]] \
        $west [tcl::mathop::+ 0.0 {*}[dict get $table $west]] $east [tcl::mathop::+ 0.0 {*}[dict get $table $east]]]
    }
  }
  dict for {name direction} $htree::branch_axes {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set sides [htree::branch_wire $net $direction]
    if {[llength $sides] != 2} {
      puts $channel "FAULT no driver of $name to part its branches at"
      incr faults
      continue
    }
    lassign [expr {$direction eq "y" ? {south north} : {west east}}] low high
    lappend rows [list [dict get $htree::levels $name] $name/$low [lindex $sides 0] \
      $name/$high [lindex $sides 1]]
  }
  puts $channel ""
  puts $channel [format "%-5s %-24s %8s   %-24s %8s %10s" level wire um mirror um difference]
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row level west west_length east east_length
    puts $channel [format "%-5d %-24s %8.2f   %-24s %8.2f %10.2f" $level $west $west_length $east $east_length \
      [expr {abs($west_length - $east_length)}]]
  }
  puts $channel ""

  foreach pair $pairs {
    lassign $pair west east
    if {![dict exists $table $west] || ![dict exists $table $east]} {
      continue
    }
    set worst 0.0
    set worst_key [lindex $keys 0]
    set over {}
    foreach key $keys a [dict get $table $west] b [dict get $table $east] {
      set difference [expr {abs($a - $b)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_key $key
      }
      if {$difference > $htree::layer_tolerance} {
        lappend over [format "%s %.2f" $key $difference]
      }
    }
    set verdict ok
    if {[llength $over]} {
      set verdict "FAULT on [join $over {, }]"
      incr faults
    }
    puts $channel [format "mirror %s : %s  largest difference %.2f um on %s (limit %.1f) %s" \
      $west $east $worst $worst_key $htree::layer_tolerance $verdict]
  }
  return $faults
}

proc htree_report {{corners {slow fast}} {channel stdout}} {
  set block [ord::get_db_block]
  set faults 0

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $htree::block_master} {
      lappend taps [list [$inst getName] $inst]
    }
  }
  set taps [lsort -index 0 -dictionary $taps]
  if {[llength $taps] != $htree::tap_count} {
    puts $channel [format "FAULT found %d taps on %s, expected %d" [llength $taps] \
      $htree::block_master $htree::tap_count]
    incr faults
  }

  puts $channel [format "%-10s %-30s %7s %5s  %s" tap driver "tap um" depth \
    [join [lmap corner $corners {format "%-17s" "$corner early:late"}] " "]]
  set late {}
  set early {}
  foreach entry $taps {
    set inst [lindex $entry 1]
    set name [lindex $entry 0]
    set iterm [$inst findITerm $htree::tap_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts $channel "FAULT $name/$htree::tap_pin is not connected"
      incr faults
      continue
    }
    set chain [htree::drivers $iterm]
    set length [htree::net_length [$iterm getNet]]
    set pin [get_pins $name/$htree::tap_pin]
    set columns {}
    foreach corner $corners {
      set times [htree::arrival $pin $corner]
      if {![llength $times]} {
        puts $channel "FAULT no clock reaches $name/$htree::tap_pin at $corner"
        incr faults
        lappend columns [format "%-17s" "-"]
        continue
      }
      lassign $times first last
      dict lappend early $corner $first
      dict lappend late $corner $last
      lappend columns [format "%8.1f:%-8.1f" $first $last]
    }
    puts $channel [format "%-10s %-30s %7.1f %5d  %s" $name [lindex $chain end] $length \
      [llength $chain] [join $columns " "]]
  }

  foreach corner $corners {
    if {![dict exists $late $corner]} {
      continue
    }
    set spread 0.0
    foreach side {early late} {
      set values [lsort -real [dict get [set $side] $corner]]
      set spread [expr {max($spread, [lindex $values end] - [lindex $values 0])}]
    }
    set values [dict get $late $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set verdict ok
    if {$spread > $htree::skew_limit} {
      set verdict FAULT
      incr faults
    }
    puts $channel [format "%-5s mean late latency %.1f ps, tap-to-tap skew %.1f ps (limit %.0f) %s" \
      $corner $mean $spread $htree::skew_limit $verdict]
  }
  if {[htree::routed]} {
    incr faults [htree::trunk_wires [lindex $corners 0] $channel]
  } else {
    puts $channel "trunk wire by layer: not routed yet, no comparison"
  }
  puts $channel [expr {$faults ? "htree: FAIL, $faults faults" : "htree: PASS"}]
  return $faults
}

# Standalone run
# The design comes from HTREE_DB (database) or HTREE_DEF (DEF, with the kit's LEFs and
# PARTITION_LEF). A routed design is extracted unless HTREE_SPEF_SLOW and HTREE_SPEF_FAST give
# its parasitics. HTREE_SCOPE=wires compares the trunk's wire alone, at the slow corner, for a
# DEF that holds little more than the trunk. The exit code is 1 when the report finds a fault.
if {[info exists ::env(HTREE_DB)] || [info exists ::env(HTREE_DEF)]} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  source [file join $root flow common platform.tcl]
  set partition_lib [flow_env PARTITION_LIB [file join $root build $outline(partition_build) lag_slice_slow.lib]]
  set wires_only [expr {[flow_env HTREE_SCOPE] eq "wires"}]
  set corners [expr {$wires_only ? "slow" : "slow fast"}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow_env SLOW_LIBS] {
      read_liberty -corner $corner [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
    }
    set view [string map [list _slow. _$corner.] $partition_lib]
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
  if {[info exists ::env(HTREE_DB)]} {
    read_db $::env(HTREE_DB)
  } else {
    read_kit_lef
    read_lef [flow_env PARTITION_LEF [file join $root build $outline(partition_build) lag_slice.lef]]
    read_def $::env(HTREE_DEF)
  }
  read_sdc [flow_env TOP_SDC [file join $root constraints fundao_caf_func.sdc]]
  source [file join $platform setRC.tcl]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(HTREE_SPEF_SLOW)]} {
    read_spef -corner slow $::env(HTREE_SPEF_SLOW)
    if {!$wires_only} {
      read_spef -corner fast [flow_env HTREE_SPEF_FAST $::env(HTREE_SPEF_SLOW)]
    }
  } elseif {[htree::routed]} {
    extract_for_timing [file join $platform rcx_patterns.rules]
  } else {
    estimate_parasitics -placement
  }
  if {$wires_only} {
    set faults [htree::trunk_wires slow stdout]
    puts [expr {$faults ? "htree: FAIL, $faults faults" : "htree: PASS"}]
    exit [expr {$faults ? 1 : 0}]
  }
  exit [expr {[htree_report] ? 1 : 0}]
}
