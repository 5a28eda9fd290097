# ECO stage 3: the new flops hung on leaves of the core clock tree

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set ::clock_tree_built 1
load_top_design [file join $out place.odb] {slow fast}
set block [ord::get_db_block]

# Each new flop takes the leaf net of the nearest flop of 1.0 on the core clock, so that it
# sees the latency of its neighbours and the tree itself is not changed.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match clknet_leaf_*_clk_top [$clock getName]]} {
    lappend leaves [list {*}[$inst getLocation] $clock]
  }
}

set hung 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  incr hung
}
puts "clock: $hung new flops hung on core clock leaves"

report_clock_stage [file join $out clock.rpt] core_clk {slow fast}
save_stage $out clock
