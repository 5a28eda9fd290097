# ECO stage 2: the new cells placed in free sites, every cell of 1.0 locked where it stands

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set ::clock_tree_built 1
load_top_design [file join $out cones.odb] {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First places
# Each new cell starts at the mean place of the placed cells it connects to. Cells that only
# meet other new cells take the mean of those, so the pass is repeated until every one has a
# place.
set new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new $inst
  }
}
puts "place: [llength $new] new cells"
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new]} {incr pass} {
  foreach inst $new {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set status [$neighbour getPlacementStatus]
        if {$status ni {NONE UNPLACED} || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] < [llength $new]} {
  error "place: [expr {[llength $new] - [dict size $placed]}] new cells meet no placed cell"
}

# Global placement of the new cells alone
# The first places pile each cone up at the mean of its ends. The global placer then spreads the
# new cells by wire length and density, with every cell of 1.0 fixed where it stands. Fillers go
# first, so that the new cells can take their sites.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED} && ![dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density 0.6
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Legal places
# Every other cell is locked, so only the new ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_stage $out place
save_stage $out place
