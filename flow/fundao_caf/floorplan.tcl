# Top floorplan: partitions, spine, rows, taps and ports

source [file join [file dirname [info script]] setup.tcl]
load_top_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions by master
set slices [dict create]
foreach inst [instances_of lag_slice] {
  if {![regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected partition instance [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] lag_slice instances, expected 8"
}
set master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Scan flops first, so that the spine is sized for them
# The synchronizers' first stages stay plain. Flops with an asynchronous clear have no scan twin
# and are left as they are.
swap_scan_flops scan_en {*meta*}

# The partition's size and the spine come from the outline's settings (the top floorplan
# document, "Outline"): channels of 9.9 um and end margins of 5 um. The top's cell area is
# reported against the spine, not used to size it; a netlist that no longer fits is a finding.
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
  }
}
set channel 9.9
set end_margin 5.0
set halo 1.08
set spine $outline(spine)
if {abs($slice_width - $outline(frozen_width)) > 1e-6 || abs($slice_height - $outline(height)) > 1e-6} {
  error [format "floorplan: the partition is %.3f x %.3f um, the outline's %.3f x %.3f um" \
    $slice_width $slice_height $outline(frozen_width) $outline(height)]
}
set die_width [expr {2 * $end_margin + 4 * $slice_width + 3 * $channel}]
set spine_bottom [snap [expr {$slice_height + $outline(lower_row_lift)}] $row_height]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [expr {$spine_top + $slice_height}]
set spine_utilization [expr {$cell_area / ($die_width * ($spine - 2 * $halo))}]
puts [format "floorplan: top cells %.1f um2, frozen die %.3f x %.3f um, spine %.2f um, spine utilization %.1f%%" \
  $cell_area $die_width $die_height $spine [expr {100.0 * $spine_utilization}]]
if {$spine_utilization > 0.45} {
  puts "floorplan: FINDING the top's cells no longer fit the frozen spine at the planned 45%"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source [file join $platform openRoad make_tracks.tcl]
set_top_layers

# Partition placement
# Top row west to east in R0, bottom row east to west in R180, so that every spine edge faces the
# spine and the replica chain turns at the east end.
set margin [expr {round($halo * $dbu)}]
foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  if {$index < 4} {
    set column $index
    set y $spine_top
    set orientation R0
  } else {
    set column [expr {7 - $index}]
    set y [expr {$spine_bottom - $slice_height}]
    set orientation R180
  }
  set x [expr {$end_margin + $column * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Pin access at the spine edges
# The router reaches a partition's M5 pins (0.084 um deep) from an M6 track that crosses them.
# The V5 cut is 32 nm long along M5 and M5 covers it by 11 nm at each end, so the via's M5 reaches
# 27 nm either side of the track. Beyond the pin it lands in the abstract's obstruction and shorts,
# so the track must lie 27 to 57 nm inside the edge (the top floorplan document, "Pin access at
# the spine edges"). The partitions' edges are read back as placed, since placement snaps them,
# and an outline whose edges miss is moved by its settings (lower_row_lift).
set via_reach 0.027
set pin_depth 0.084
foreach inst [dict values $slices] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {double([$box yMin]) / $dbu}]
    set phase [expr {fmod($edge - 0.016, 0.064)}]
    set inset [expr {fmod(0.064 - $phase, 0.064)}]
  } else {
    set edge [expr {double([$box yMax]) / $dbu}]
    set inset [expr {fmod($edge - 0.016, 0.064)}]
  }
  dict set pin_access [format %.3f $edge] $inset
}
dict for {edge inset} $pin_access {
  puts [format "floorplan: M6 track %.3f um inside the partition pins at the spine edge %s um" $inset $edge]
  if {$inset < $via_reach - 1e-6 || $inset > $pin_depth - $via_reach + 1e-6} {
    error [format "floorplan: the M6 track crosses the partition pins at the spine edge %s um %.3f um in, outside %.3f to %.3f um" \
      $edge $inset $via_reach [expr {$pin_depth - $via_reach}]]
  }
}

# Ports
# South ports sit in the channel between u_slice6 and u_slice5, which is the die centre, with
# core_clk and core_rst_n in the middle. The register data go on M7, since the channel cannot
# hold all 128 south ports on M5 at two tracks a port.
source [file join $root flow common pins.tcl]
set centre [expr {$die_width / 2.0}]
set south_m5 [concat [port_bits {host_clk host_rst_n reg_req reg_we reg_ack reg_addr scan_en}] \
  [lrange [port_bits scan_in] 0 8] core_clk core_rst_n [lrange [port_bits scan_in] 9 end] \
  [port_bits scan_out]]
set south_m7 [port_bits {reg_wdata reg_rdata}]
set clock_slot [lsearch $south_m5 core_clk]

# The spine's M5 straps run down the channel to the die edge, and a pin under one cannot be
# reached on M5. Such a slot is left empty and the row goes on past it.
set strap_pitch 5.4
set strap_offset 0.3
set x [expr {$centre - 0.048 - 0.096 * $clock_slot}]
foreach name $south_m5 {
  while {abs(fmod($x - $strap_offset + 1.5 * $strap_pitch, $strap_pitch) - $strap_pitch / 2) < 0.09} {
    set x [expr {$x + 0.096}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 0.096}]
}
place_pin_row $south_m7 M7 [expr {$centre - 0.064 * [llength $south_m7]}] 0 0.128 0

set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set west [port_bits {smp_valid smp_ready smp_first smp_seg smp_i smp_q}]
set east [port_bits {res_valid res_ready res_last res_data}]
place_pin_row $west M4 0 [expr {$spine_middle - 0.096 * [llength $west]}] 0 0.192
place_pin_row $east M4 $die_width [expr {$spine_middle - 0.096 * [llength $east]}] 0 0.192

# Rows in the spine only
# Channels and end margins stay plain routing, since rows there would be too short for taps. The
# port rows below are the one exception.
set row_bottom [expr {round(($spine_bottom + $halo) * $dbu)}]
set row_top [expr {round(($spine_top - $halo) * $dbu)}]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
    odb::dbRow_destroy $row
  }
}

# Port rows
# The register port's inputs get rows at the south end of the channel that holds their pins, so
# that each input's buffer can stand at its pin (the top floorplan document, Port rows). The rows
# span the channel less the partitions' halos, and hold the buffers at half fill or less.
set register_inputs [port_bits {reg_req reg_we reg_addr reg_wdata}]
set pin_xs [lmap name $register_inputs {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  expr {double($x) / $dbu}
}]
set pin_west [tcl::mathfunc::min {*}$pin_xs]
set pin_east [tcl::mathfunc::max {*}$pin_xs]
set channel_west 0.0
set channel_east $die_width
foreach inst [dict values $slices] {
  set box [$inst getBBox]
  if {[$box yMin] >= $row_bottom} {
    continue
  }
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  if {$east <= $pin_west} {
    set channel_west [expr {max($channel_west, $east)}]
  } elseif {$west >= $pin_east} {
    set channel_east [expr {min($channel_east, $west)}]
  } else {
    error "floorplan: register port pins [format %.3f $pin_west] to [format %.3f $pin_east] um reach over [$inst getName]"
  }
}
set spine_site [[lindex [$block getRows] 0] getSite]
set site_dbu [$spine_site getWidth]
set port_row_west [expr {round(ceil(($channel_west + $halo) * $dbu / $site_dbu)) * $site_dbu}]
set port_row_sites [expr {int(floor((($channel_east - $halo) * $dbu - $port_row_west) / $site_dbu))}]
set buffer_width [[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth]
set cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set port_row_count [expr {int(ceil([llength $register_inputs] * double($buffer_width) /
  (0.5 * ($port_row_sites * $site_dbu - 2 * $cap_width))))}]
set row_dbu [expr {round($row_height * $dbu)}]
for {set index 1} {$index <= $port_row_count} {incr index} {
  set y [expr {$index * $row_dbu}]
  odb::dbRow_create $block port_row_$index $spine_site $port_row_west $y [dict get $row_orients $y] \
    HORIZONTAL $port_row_sites $site_dbu
}
puts [format "floorplan: %d port rows of %.3f um from %.3f um for %d register port inputs" \
  $port_row_count [expr {$port_row_sites * $site_dbu / double($dbu)}] \
  [expr {double($port_row_west) / $dbu}] [llength $register_inputs]]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

source [file join $root flow fundao_caf pdn.tcl]

# Report and save
report_stage $out floorplan
set report [open [file join $out floorplan.rpt] a]
puts $report [format "die          %.3f x %.3f um" $die_width $die_height]
puts $report [format "partition    %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "top cells    %.1f um2" $cell_area]
set upper [expr {double([[[dict get $slices 0] getBBox] yMin]) / $dbu}]
set lower [expr {double([[[dict get $slices 7] getBBox] yMax]) / $dbu}]
puts $report [format "spine        %.3f um between the rows, cell rows %.3f to %.3f um" \
  [expr {$upper - $lower}] [expr {$spine_bottom + $halo}] [expr {$spine_top - $halo}]]
foreach {west_index east_index} {0 1 1 2 2 3 7 6 6 5 5 4} {
  set left [[dict get $slices $west_index] getBBox]
  set right [[dict get $slices $east_index] getBBox]
  puts $report [format "channel      u_slice%d to u_slice%d %.3f um" $west_index $east_index \
    [expr {double([$right xMin] - [$left xMax]) / $dbu}]]
}
puts $report [format "port rows    %d of %.3f um at %.3f to %.3f um, y %.3f to %.3f um" \
  $port_row_count [expr {$port_row_sites * $site_dbu / double($dbu)}] \
  [expr {double($port_row_west) / $dbu}] [expr {double($port_row_west + $port_row_sites * $site_dbu) / $dbu}] \
  $row_height [expr {($port_row_count + 1) * $row_height}]]
foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  set box [$inst getBBox]
  puts $report [format "u_slice%d     %s at %.3f %.3f" $index [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

save_stage $out floorplan
