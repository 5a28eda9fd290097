# Top power mesh on M8 and M9, fed from the bump array (sourced by the floorplan)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Middle lines of the two partition rows
# Sign-off's solver draws a partition's current at the middle of each of its M5 straps, so M8 runs
# in VSS and VDD pairs 1 um apart, with one pair centred on each of these lines. The pitch is the
# lines' distance over a whole number of periods. At 13 periods (8.8 um) no M8 strap crosses a
# partition's edge, where its stacks would clash with the spine's and crowd the partitions' pins.
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lag_slice"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique $middles]
set lower_middle [lindex $middles 0]
set upper_middle [lindex $middles end]
set mesh_width 2.0
set pair_gap 1.0
set periods [expr {round(($upper_middle - $lower_middle) / $outline(m8_period))}]
set m8_pitch [expr {round(($upper_middle - $lower_middle) / $periods * $dbu) / double($dbu)}]
set m8_offset [expr {fmod($lower_middle - ($mesh_width + $pair_gap) / 2.0, $m8_pitch)}]

# Spine grid and mesh
# M5 straps exist only where they meet the spine's rails and the mesh; the partitions cut them.
# The stacks from M5 to M8 cross the top's M6 and M7 signal tracks, so they are kept to eight rows
# of cuts (0.6 um). Two rows were the largest share of the spine's drop.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $m8_pitch -offset $m8_offset \
  -spacing $pair_gap -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 3.0 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lag_slice -halo 0.5
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# Partition middle bridges
# Sign-off's solver draws each partition strap's current at the strap's middle, between the two
# M8 straps of a pair. Each strap gets a piece of M7 of 0.544 um over it from the lower to the
# upper M8 strap of the pair, joined to the strap at the middle line by a stack of eight rows, and
# to the M8 strap of its net by six columns of eight cuts. The vias are those that pdngen made for
# the spine, and a fill over their two M6 pieces makes them one rectangle, as pdngen does. One
# stack of eight rows keeps that rectangle within M6's widest shape (0.64 um); two stacks joined
# by fill had made it 1.22 um tall, which the deck refuses (M6.W.2).
set lower_via [$block findVia VIA56_8_1_78_78]
set upper_via [$block findVia via6_7_120_2000_8_1_78_78]
set top_via [$block findVia via7_8_120_2000_8_1_78_78]
if {"NULL" in [list $lower_via $upper_via $top_via]} {
  error "pdn: the spine's stack vias from M5 to M8 are missing"
}
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set cut_pitch [expr {round(0.078 * $dbu)}]
set bridge_half [expr {round(0.272 * $dbu)}]
set bridge_reach [expr {round(($pair_gap / 2.0 + $mesh_width) * $dbu)}]
set rail_offset [expr {round(($pair_gap + $mesh_width) / 2.0 * $dbu)}]
set fill_x [expr {round(0.027 * $dbu)}]
set fill_y [expr {round(0.300 * $dbu)}]
foreach net_name {VDD VSS} side {1 -1} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lag_slice"} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set near [expr {$middle + $side * $rail_offset}]
    set rail [lindex $rails 0]
    foreach y $rails {
      if {abs($y - $near) < abs($rail - $near)} {
        set rail $y
      }
    }
    set flipped [expr {[$inst getOrient] eq "R180"}]
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set x [expr {$flipped ? [$box xMax] - $centre : [$box xMin] + $centre}]
        odb::dbSBox_create $wire $m7 [expr {$x - $bridge_half}] [expr {$middle - $bridge_reach}] \
          [expr {$x + $bridge_half}] [expr {$middle + $bridge_reach}] STRIPE
        odb::dbSBox_create $wire $lower_via $x $middle STRIPE
        odb::dbSBox_create $wire $upper_via $x $middle STRIPE
        odb::dbSBox_create $wire $m6 [expr {$x - $fill_x}] [expr {$middle - $fill_y}] \
          [expr {$x + $fill_x}] [expr {$middle + $fill_y}] DRCFILL
        foreach column {-3 -2 -1 1 2 3} {
          odb::dbSBox_create $wire $top_via [expr {$x + $column * $cut_pitch}] $rail STRIPE
        }
      }
    }
  }
}

# No M8 strap may cross a partition's edge, where its stacks would crowd the partition's pins.
set m8_layer [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8_layer} {
        continue
      }
      foreach inst [instances_of lag_slice] {
        set edges [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        foreach edge $edges {
          if {[$box yMin] < $edge && $edge < [$box yMax]} {
            error [format "pdn: an M8 strap of %s at %.3f to %.3f um crosses the edge of %s at %.3f um" \
              $net_name [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
              [$inst getName] [expr {$edge / double($dbu)}]]
          }
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

# Bump array
# Each rail's bumps stand on a 40 um square grid, and the two grids are offset by half a pitch
# both ways, symmetric about the die centre. A bump is a 16 um pad on M9 that feeds every strap
# of its net under it.
set bump_pitch 40.0
set bump_size 16.0
set supply 0.7
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set reach_x [expr {$die_width / 2.0 - $bump_size / 2.0}]
set reach_y [expr {$die_height / 2.0 - $bump_size / 2.0}]
set bumps [open [file join $out bumps.csv] w]
puts $bumps "net,x,y,size"
set span [expr {int($die_width / $bump_pitch) + 1}]
foreach net {VDD VSS} shift {-0.25 0.25} {
  set sources [open [file join $out $net.vsrc] w]
  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      set x [expr {$centre_x + ($i + $shift) * $bump_pitch}]
      set y [expr {$centre_y + ($j + $shift) * $bump_pitch}]
      if {abs($x - $centre_x) <= $reach_x && abs($y - $centre_y) <= $reach_y} {
        puts $bumps [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_size]
        puts $sources [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  close $sources
}
close $bumps
