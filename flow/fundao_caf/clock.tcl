# Top clock: H-tree to the partitions, a tree for the top's own registers, then timing repair

source [file join [file dirname [info script]] setup.tcl]
source [file join $root scripts htree_report.tcl]
load_top_design [file join $out place.odb] {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx12f_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R

# Place a clock buffer with its middle at (x, y) in microns, on the row under that point, with its
# input on the given side, and keep it there.
proc place_clock_buffer {name cell x y {input_side west}} {
  global block dbu
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  set point [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $point && $point < [$box yMax]} {
      break
    }
  }
  set site [[$row getSite] getWidth]
  set bottom [$box yMin]
  set left [expr {[$box xMin] + $site * round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site)}]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other isFixed]} {
      set other_box [$other getBBox]
      if {[$other_box yMax] > $bottom && [$other_box yMin] < $bottom + $height} {
        lappend fixed [list [$other_box xMin] [$other_box xMax] $other]
      }
    }
  }
  clear_trunk_point $fixed $left [expr {$left + $width}] $site $name
  set orient [$row getOrient]
  if {$input_side eq "east"} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  return $inst
}

# The trunk buffer stands at its point of the geometry, and a tap cell in the way moves aside to
# the nearer free side instead, by whole sites. Any other fixed cell there stops the stage.
proc clear_trunk_point {fixed left right site name} {
  foreach span $fixed {
    lassign $span west east other
    if {$east <= $left || $west >= $right} {
      continue
    }
    if {![string match TAPCELL* [[$other getMaster] getName]]} {
      error "clock: [$other getName] stands where $name belongs"
    }
    set width [expr {$east - $west}]
    set moved 0
    foreach target [list [expr {$left - $width}] $right [expr {$left - $width - $site}] [expr {$right + $site}]] {
      set target [expr {$west + $site * round(double($target - $west) / $site)}]
      set clear 1
      foreach other_span $fixed {
        if {[lindex $other_span 2] eq $other} {
          continue
        }
        if {[lindex $other_span 1] > $target && [lindex $other_span 0] < $target + $width} {
          set clear 0
        }
      }
      if {$clear && ($target + $width <= $left || $target >= $right)} {
        set status [$other getPlacementStatus]
        $other setPlacementStatus PLACED
        $other setLocation $target [[$other getBBox] yMin]
        $other setPlacementStatus $status
        puts [format "clock: %s moved %.3f um for %s" [$other getName] [expr {double($target - $west) / [[ord::get_db_block] getDbUnitsPerMicron]}] $name]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "clock: no room to move [$other getName] aside for $name"
    }
  }
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc connect_buffer {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Taps by column
# Column k holds u_slice<k> above the spine and u_slice<7-k> below it. A column's trunk point lies
# midway between its two core_clk pins, and the trunk runs at the mean height of all eight.
set source_net [$block findNet core_clk]
set taps [dict create]
set trunk_y 0.0
foreach inst [instances_of lag_slice] {
  regexp {([0-7])$} [$inst getName] -> index
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  dict lappend taps $column [list $pin [expr {double($x) / $dbu}]]
  set trunk_y [expr {$trunk_y + double($y) / $dbu / 8}]
}
set columns {}
foreach column {0 1 2 3} {
  lassign [dict get $taps $column] upper lower
  lappend columns [expr {([lindex $upper 1] + [lindex $lower 1]) / 2.0}]
}
set halves [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]
set root_x [expr {([lindex $halves 0] + [lindex $halves 1]) / 2.0}]

# H-tree buffers and nets
# The root takes the port's net; the top's registers leave it for their own tree below. Each
# buffer turns its input towards the wire that feeds it, so that the wires in and out of it do
# not cross over its pins.
set root [place_clock_buffer clk_htree_root $trunk_cell $root_x $trunk_y]
set level1_net [clock_net clk_htree_l1]
connect_buffer $root $source_net $level1_net
set spine_nets [list $level1_net]
set cross_nets [list $source_net]
set trunk_cells [list $root]

foreach half {0 1} side {west east} {
  set feed [expr {$half == 0 ? "east" : "west"}]
  set x [lindex $halves $half]
  set buffer [place_clock_buffer clk_htree_l1_$side $trunk_cell $x $trunk_y $feed]
  set level2_net [clock_net clk_htree_l2_$side]
  connect_buffer $buffer $level1_net $level2_net
  lappend spine_nets $level2_net
  lappend trunk_cells $buffer
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set feed [expr {$column % 2 ? "west" : "east"}]
    set x [lindex $columns $column]
    set buffer [place_clock_buffer clk_htree_l2_$column $trunk_cell $x $trunk_y $feed]
    set tap_net [clock_net clk_htree_tap$column]
    connect_buffer $buffer $level2_net $tap_net
    foreach tap [dict get $taps $column] {
      set pin [lindex $tap 0]
      $pin disconnect
      $pin connect $tap_net
    }
    lappend cross_nets $tap_net
    lappend trunk_cells $buffer
  }
}

# Own tree's head, beside the root
set head [place_clock_buffer clk_top_head $trunk_cell $root_x [expr {$trunk_y + 0.27}]]
set top_net [clock_net clk_top]
connect_buffer $head $level1_net $top_net
foreach iterm [$source_net getITerms] {
  if {[$iterm getInst] ni [concat $trunk_cells $head]} {
    $iterm disconnect
    $iterm connect $top_net
  }
}

# Trunk wiring
# Levels 1 and 2 run along the spine on M6, level 3 and the port's net cross to the partitions on
# M7. The kit allows 0.032 um and then 0.16 um on M6 and M7, and the router writes a wire of any
# other width there at the least width and without the rule's spacing. So the trunk is 0.16 um
# wide rather than twice the least width, with twice the spacing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M4:M7 *2}
set trunk_nets [lmap net [concat $spine_nets $cross_nets] {$net getName}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_layers M6 [get_nets [lmap net $spine_nets {$net getName}]]
set_net_layers M7 [get_nets [lmap net $cross_nets {$net getName}]]

# Own trees
# Only the top's register net, the nets behind its clock gates and the host clock get a tree, so
# the trunk is not buffered again. A gated net left off the list would get no tree at all.
set gated_nets {}
foreach iterm [$top_net getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && [$iterm getMTerm] eq [[$gate getMaster] findMTerm CLK]} {
    lappend gated_nets [[$gate findITerm GCLK] getNet]
  }
}
# The trees behind the gates come first, so that the register net's tree, built next, sees the
# time behind each gate and balances the gated branches against the rest. Built in one run, the
# gated branches were left up to 210 ps apart.
puts "clock: [llength $gated_nets] clock gates on [$top_net getName]"
if {[llength $gated_nets]} {
  build_clock_tree 25 -clk_nets [lmap net $gated_nets {$net getName}]
}
build_clock_tree 25 -clk_nets [list [$top_net getName] host_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Landing at the partitions' registers
# The top's registers should see the clock when the partitions' registers do, at the tap latency
# plus the partition's own mean register insertion, so that the top's mean and the flat engine's
# agree. A chain of buffers ahead of the head makes up the difference at the slow corner, and the
# last buffer of the chain takes the size and threshold that land nearest.
set tap_pin [get_full_name [get_pins [[lindex [instances_of lag_slice] 0] getName]/core_clk]]
lassign [partition_register_insertion slow [clock_slew $tap_pin slow]] count partition_latency
set target [expr {[mean_tap_latency slow] + $partition_latency}]
set before [mean_clock_arrival core_clk slow]
set landing $before
set chain_cells {}
set chain_start $head
while {$landing < $target} {
  set index [llength $chain_cells]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clk_top_delay$index]
  $buffer setLocation {*}[$chain_start getLocation]
  $buffer setPlacementStatus PLACED
  set net [clock_net clk_top_delay_net$index]
  set input [$chain_start findITerm A]
  $input disconnect
  $input connect $net
  connect_buffer $buffer $level1_net $net
  lappend chain_cells $buffer
  set chain_start $buffer
  estimate_parasitics -placement
  set landing [mean_clock_arrival core_clk slow]
}

# Trim
# The chain's last buffer is tried in each buffer size and threshold, and taken out, and the
# nearest landing is kept.
if {[llength $chain_cells]} {
  set last [lindex $chain_cells end]
  set best [list [expr {abs($landing - $target)}] $delay_cell $landing]
  set trials {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
    foreach vt {R L SL} {
      lappend trials ${size}_ASAP7_75t_$vt
    }
  }
  foreach cell $trials {
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [mean_clock_arrival core_clk slow]
    if {abs($trial - $target) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $target)}] $cell $trial]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set landing [lindex $best 2]

  # Without the last buffer, its output net joins the level-1 net again.
  set shorter [expr {[llength $chain_cells] > 1 ? [lindex $chain_cells end-1] : $head}]
  set feed [[$shorter findITerm A] getNet]
  [$last findITerm A] disconnect
  [$last findITerm Y] disconnect
  [$shorter findITerm A] disconnect
  [$shorter findITerm A] connect $level1_net
  estimate_parasitics -placement
  set trial [mean_clock_arrival core_clk slow]
  if {abs($trial - $target) < [lindex $best 0]} {
    odb::dbInst_destroy $last
    odb::dbNet_destroy $feed
    set chain_cells [lrange $chain_cells 0 end-1]
    set landing $trial
  } else {
    [$shorter findITerm A] disconnect
    [$shorter findITerm A] connect $feed
    [$last findITerm A] connect $level1_net
    [$last findITerm Y] connect $feed
    estimate_parasitics -placement
  }
}
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $chain_cells] {$inst getName}]]
set_dont_touch [get_nets $trunk_nets]
puts [format "clock: target %.1f ps (taps %.1f + partition %.1f)" \
  $target [expr {$target - $partition_latency}] $partition_latency]
puts [format "clock: top registers %.1f ps before the chain, %.1f after %d buffers (last %s)" \
  $before $landing [llength $chain_cells] \
  [expr {[llength $chain_cells] ? [[[lindex $chain_cells end] getMaster] getName] : "none"}]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -scene slow
report_clock_skew -scene fast

# Repair
# Port budgets follow the tree, so the constraints are read again now that it stands.
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_with_scan_enable
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin [flat_hold_margin 5]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage $out clock
report_corners $out clock
report_clock_stage [file join $out clock.rpt] core_clk {slow fast}
set report [open [file join $out clock.rpt] a]
puts $report ""
htree_report {slow fast} $report
close $report
htree_report

save_stage $out clock
