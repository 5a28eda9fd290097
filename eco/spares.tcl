# Procedures of the metal-only ECO: spare cells found by query, taken into use, and the nets
# that the edits touch

set ::eco_touched [dict create]
set ::eco_used {}

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# A spare is unused while every input is on a tie net and no output drives a load.
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [lsearch {D CLK SE SI} [[$iterm getMTerm] getName]] < 0} {
      if {$net eq "NULL" || ![string match spare_*tie* [$net getName]]} {
        return 0
      }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*tie* [$net getName]]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[$other getInst] getName] ne [$inst getName]} {
          # a spare flop's QN feeds the next flop's scan input
          if {[[$other getMTerm] getName] ne "SI"} {
            return 0
          }
        }
      }
    }
  }
  return [expr {[lsearch $::eco_used [$inst getName]] < 0}]
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The unused spare of a master (a pattern such as NAND2xp5_*) nearest to a point
proc nearest_spare {pattern x y} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![spare_unused $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $pattern left"
  }
  lappend ::eco_used [$best getName]
  puts [format "eco: %s taken at %.1f um from (%.1f, %.1f)" [$best getName] $best_distance $x $y]
  return $best
}

# Move one pin of a cell onto a net. The net it leaves and the net it joins are routed again.
# A spare and its tie net are kept from repair, and the database refuses to rewire them until
# that is lifted.
proc move_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# A new net of the ECO, driven by a spare's output
proc spare_output {inst pin name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  move_pin $inst $pin $net
  return $net
}

# Layers that a net's routed wire uses
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc on_upper_layers {net} {
  return [expr {[llength [lsearch -all -inline -regexp [wire_layers $net] {^(M[6-9]|V[5-9])$}]] > 0}]
}

# A signal of the synthesized netlist, as the net on one of its pins (cell/pin) that still stand
# in the layout. Repair buffers keep the function at every logic cell's input, so each candidate
# carries the same signal; the one nearest to (x, y) is taken, or with order "early" the one
# that the signal reaches first, or with order "slack" the one with the most setup slack.
proc tap {candidates x y {order near}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e9
  foreach candidate $candidates {
    lassign [split $candidate /] cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    # On a path with little slack the earliest branch of a buffered net is taken: its latest
    # arrival at the slow corner counts in picoseconds, a micron of distance as a thousandth.
    # A net that already carries a path with little slack is spared a new load in the same
    # way: order "slack" takes the candidate with the most setup slack.
    if {$order eq "early"} {
      set pin [get_pins [$inst getName]/$pin]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set distance [expr {$arrival + $distance / 1000.0}]
    } elseif {$order eq "slack"} {
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      set distance [expr {-$slack + $distance / 1000.0}]
    }
    # A net with wire on M6 or above would open those layers once it is routed again, so such a
    # net is taken only where no other candidate stands.
    if {[on_upper_layers [$iterm getNet]]} {
      set distance [expr {$distance + 1e6}]
    }
    if {$distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: none of $candidates stands in the layout"
  }
  if {$best_distance >= 1e6} {
    puts "eco: [$best getName] has wire on M6 or above, and no other candidate of $candidates stands"
  }
  return $best
}

# Centre of the pins of a list of cell/pin names, in microns
proc pins_centre {pins} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach item $pins {
    lassign [split $item /] cell pin
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "eco: none of $pins stands in the layout"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Centre of the first cell whose name begins with a prefix (a register's name as synthesis gave
# it), in microns
proc anchor {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return [inst_centre $inst]
    }
  }
  error "eco: no cell named $prefix..."
}

# The true output of a register that has only QN: an inverter that the layout already has on the
# QN net (unless its output has wire on M6 or above), or else the nearest spare inverter
proc register_true {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set qn [[$inst findITerm QN] getNet]
      foreach iterm [$qn getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
          set true [[[$iterm getInst] findITerm Y] getNet]
          if {![on_upper_layers $true]} {
            return $true
          }
        }
      }
      lassign [inst_centre $inst] x y
      set gate [nearest_spare INVx2_* $x $y]
      move_pin $gate A $qn
      return [spare_output $gate Y eco_[string map {. _ $ _} [lindex [split $prefix $] 0]]]
    }
  }
  error "eco: no register named $prefix..."
}

# A signal taken inverted where its own nets all run on M6 or above: its complement, tapped off
# those layers, through the nearest spare inverter
proc tap_inverted {candidates complements x y name {order near}} {
  set net [tap $candidates $x $y $order]
  if {![on_upper_layers $net]} {
    return $net
  }
  set complement [tap $complements $x $y $order]
  if {[on_upper_layers $complement]} {
    return $net
  }
  set gate [nearest_spare INVx2_* $x $y]
  move_pin $gate A $complement
  return [spare_output $gate Y $name]
}

# A net's routed wire as a dict of layer to its sorted shapes (a via counts on each layer of its
# boxes), to find every net that the router changed
proc wire_shapes {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set item [list [$via getName] [$shape xMin] [$shape yMin]]
      foreach box [$via getBoxes] {
        dict lappend layers [[$box getTechLayer] getName] $item
      }
    } else {
      dict lappend layers [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict for {layer items} $layers {
    dict set layers $layer [lsort -unique $items]
  }
  return $layers
}

proc all_wire_shapes {} {
  set all [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set all [$net getName] [wire_shapes $net]
    }
  }
  return $all
}

# Layers on which a net's shapes differ between two wire_shapes dicts
proc changed_layers {before after} {
  set layers {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} {
      lappend layers $layer
    }
  }
  return $layers
}
