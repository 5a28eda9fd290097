# Pin access trial of run record 43: one partition abstract with its spine edge a given inset from an M6 track

set platform [file join $::env(FLOW_HOME) platforms asap7]
set inset [expr {$::env(INSET) / 1000.0}]
set orient $::env(ORIENT)
set out $::env(OUT)
set every [expr {[info exists ::env(EVERY)] ? $::env(EVERY) : 6}]
set shift [expr {[info exists ::env(XSHIFT)] ? $::env(XSHIFT) / 1000.0 : 0.0}]

# Kit and abstract
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $::env(PART_LEF)
set netlist [open [file join $out trial.v] w]
puts $netlist "module trial (); lag_slice u (); endmodule"
close $netlist
read_verilog [file join $out trial.v]
link_design trial

# Die and partition
# R0 stands with its south edge the inset below the M6 track at y = 10 um, R180 with its edge
# (then on top) the inset above a track, as the top's two rows do.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster lag_slice]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {$orient eq "R0"} {
  set track 10.000
  set y [expr {$track - $inset}]
  set die_height [expr {$y + $height + 10}]
} else {
  set track [expr {10.000 + 0.064 * ceil(($height + 10) / 0.064)}]
  set y [expr {$track + $inset - $height}]
  set die_height [expr {$track + $inset + 10}]
}
set die [list 0 0 [expr {$width + 9.6}] $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source [file join $platform openRoad make_tracks.tcl]

# The x place keeps the pins on the M5 tracks, as the top's placement does (XSHIFT for R180 of a
# partition whose width is an odd number of half pitches).
set inst [$block findInst u]
$inst setOrient $orient
$inst setLocation [expr {round((4.8 + $shift) * 1000)}] [expr {round($y * 1000)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
set phase [expr {($edge - 16) % 64}]
set measured [expr {$orient eq "R0" ? (64 - $phase) % 64 : $phase}]
puts [format "access: %s edge at %.3f um, track %d nm inside" $orient [expr {$edge / 1000.0}] $measured]

# Nets from every n-th south pin to a die pin on M5 straight across the channel
set m5 [[[ord::get_db] getTech] findLayer M5]
set pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M5" && [$shape yMin] == 0} {
        lappend pins [list [$shape xMin] [$mterm getName]]
      }
    }
  }
}
set count 0
foreach pin [lsort -integer -index 0 $pins] {
  if {[incr count] % $every} {
    continue
  }
  set iterm [$inst findITerm [lindex $pin 1]]
  set net [odb::dbNet_create $block n$count]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net p$count]
  $bterm setIoType INPUT
  lassign [$iterm getAvgXY] found x
  set x [expr {12 + 48 * round(($x - 12) / 48.0)}]
  set bpin [odb::dbBPin_create $bterm]
  if {$orient eq "R0"} {
    odb::dbBox_create $bpin $m5 [expr {$x - 12}] 0 [expr {$x + 12}] 84
  } else {
    set top [[$block getDieArea] yMax]
    odb::dbBox_create $bpin $m5 [expr {$x - 12}] [expr {$top - 84}] [expr {$x + 12}] $top
  }
  $bpin setPlacementStatus FIRM
}
puts "access: [llength [$block getNets]] nets"

# Route
set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -output_drc [file join $out drc.rpt] -droute_end_iter 10 -verbose 0
puts "access: done"
