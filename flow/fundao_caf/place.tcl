# Global placement of the top logic, with its first timing, congestion and drop figures

source [file join [file dirname [info script]] setup.tcl]
load_top_design [file join $out floorplan.odb]
source [file join $root flow common spares.tcl]

# Spare cells
# The clock stage puts the H-tree's buffers at the mean height of the partitions' clock pins, so
# the spares keep five rows clear of that height along the whole spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_y 0.0
foreach inst [instances_of lag_slice] {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set trunk_y [expr {$trunk_y + double($y) / $dbu / 8}]
}
set die [$block getDieArea]
set trunk_band [list [expr {double([$die xMin]) / $dbu}] [expr {$trunk_y - 1.35}] \
  [expr {double([$die xMax]) / $dbu}] [expr {$trunk_y + 1.35}]]

# The port rows are taken out while the spares and the global placement run, and come back under
# a placement blockage that keeps every other cell out of them. The spares' grid spans every row,
# and the placer takes the rows' bounding box for its core. With the port rows in it, that box
# reached the die's south edge, and the placed spine had 5% more wire and missed setup at global
# route by 85 ps instead of 35 (run record 36).
set spine_bottom Inf
foreach inst [instances_of lag_slice] {
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  }
}
set port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_bottom} {
    lappend port_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
if {![llength $port_rows]} {
  error "place: the floorplan has no port rows"
}

place_spare_cells $outline(top_spare_pitch) $outline(top_spare_reach) core_clk scan_en [file join $out spares.rpt] [list $trunk_band]
global_placement -timing_driven -routability_driven -density 0.6

set port_box {}
foreach saved $port_rows {
  lassign $saved name site x y orient count spacing
  set row [odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing]
  set box [$row getBBox]
  if {![llength $port_box]} {
    set port_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $port_box x0 y0 x1 y1
  set port_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set port_blockage [odb::dbBlockage_create $block {*}$port_box]

# Host spares
# Placed once the register port's host flops have a place, and fixed there before the stitch.
place_host_spares host_clk scan_en [file join $out spares.rpt] [list $trunk_band]

# Top scan chains
# The four chains are stitched by place along the spine, each from and back to the south ports
# in the centre channel; the register port's host-clock flops and the host spares close chain 19.
set chain_inputs {}
set chain_outputs {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
stitch_scan_chains $chain_inputs $chain_outputs 5.0 {*meta*} host_clk

# Every port gets a buffer of its own, and the nets of the scan enable a tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_with_scan_enable

# Setup repair before the tree, with ideal clocks: at the 1.152 GHz grade the result port's
# ready, inside its absolute 490 ps budget, reaches the output stage's 64 record enables
# 67 ps late without a buffer tree, and the placed figure is the one that each layout idea is
# judged by (run record 22).
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# Register port buffers at their pins
# Each register port input's buffer, as setup repair sized it, goes to the free site of the port
# rows nearest its pin, from west to east. The unread address bits have no buffer. Repair leaves
# its new cells where it made them, some in the port rows, and the legalization after this moves
# them out, so only fixed cells take sites here. It is fixed there and kept from later repair, which
# would otherwise resize it in place or move it back to the spine.
source [file join $root flow common pins.tcl]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $spine_bottom} {
    continue
  }
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![$inst isFixed] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {[$cell xMax] <= $a || [$cell xMin] >= $b} {
        lappend cut $span
        continue
      }
      if {[$cell xMin] > $a} {
        lappend cut [list $a [$cell xMin]]
      }
      if {[$cell xMax] < $b} {
        lappend cut [list [$cell xMax] $b]
      }
    }
    set spans $cut
  }
  lappend free [list $row $spans]
}
set inputs {}
foreach name [port_bits {reg_req reg_we reg_addr reg_wdata}] {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] != 1} {
    error "place: $name has [llength $loads] loads, not its buffer alone"
  }
  lassign [$bterm getFirstPinLocation] found x y
  lappend inputs [list $name $x $y [[lindex $loads 0] getInst]]
}
set farthest 0
foreach input [lsort -integer -index 1 $inputs] {
  lassign $input name pin_x pin_y inst
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set index 0} {$index < [llength $free]} {incr index} {
    lassign [lindex $free $index] row spans
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set rise [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    foreach span $spans {
      lassign $span a b
      set first [expr {[$box xMin] + $site * int(ceil(double($a - [$box xMin]) / $site))}]
      set last [expr {[$box xMin] + $site * int(floor(double($b - $width - [$box xMin]) / $site))}]
      if {$last < $first} {
        continue
      }
      set left [expr {[$box xMin] + $site * round(double($pin_x - $width / 2 - [$box xMin]) / $site)}]
      set left [expr {min(max($left, $first), $last)}]
      set cost [expr {abs($left + $width / 2 - $pin_x) + $rise}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index $left]
      }
    }
  }
  if {![llength $best]} {
    error "place: no free site in the port rows for the buffer of $name"
  }
  lassign $best cost index left
  lassign [lindex $free $index] row spans
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set farthest [expr {max($farthest, $cost)}]
  set cut {}
  foreach span $spans {
    lassign $span a b
    if {$left + $width <= $a || $left >= $b} {
      lappend cut $span
      continue
    }
    if {$left > $a} {
      lappend cut [list $a $left]
    }
    if {$left + $width < $b} {
      lappend cut [list [expr {$left + $width}] $b]
    }
  }
  lset free $index 1 $cut
}
puts [format "place: %d register port buffers in the port rows, farthest %.3f um from its pin" \
  [llength $inputs] [expr {double($farthest) / $dbu}]]

# The placement check refuses a fixed cell under a blockage, so the one blockage over the port
# rows gives way to one over each free span that is left.
odb::dbBlockage_destroy $port_blockage
foreach item $free {
  lassign $item row spans
  set box [$row getBBox]
  foreach span $spans {
    lassign $span a b
    odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $out place

# Congestion
# A trial global route over the placed cells gives the overflow that the placer's own figure
# leaves out, the crossings over the partitions on M6 and M7 above all. The clock has no tree yet
# and is left out.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file [file join $out congestion.rpt]

# Static drop
# The partitions have no power view yet, so each is charged with its planning figure: 7 mW of
# macros and about 23 mW of logic and clock tree.
foreach inst [instances_of lag_slice] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.030
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] \
    -voltage_file [file join $out $net.voltage.csv]
}

save_stage $out place
