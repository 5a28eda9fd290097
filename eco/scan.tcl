# ECO stage 4: the lockup latch of chain 19, and the new flops on the chains

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set ::clock_tree_built 1
load_top_design [file join $out clock.odb] {slow fast}
set db [ord::get_db]
set block [ord::get_db_block]

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The flop behind a net, through the delay buffers and repair inverters on the way.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [driver_of [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return ""
}

# Lockup latch
# Chain 19 goes from core_clk flops to host_clk flops once. A latch that is open while core_clk is
# low holds the last core bit until core_clk falls, so the hop holds for up to half a shift period
# of host_clk behind core_clk. It sits beside the core flop, on that flop's clock leaf.
set hops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst] || ![string match *host_clk [clock_of $inst]]} {
    continue
  }
  set si [$inst findITerm SI]
  set driver [driver_of [$si getNet]]
  if {$driver ne "" && [scan_flop $driver] && [string match *clk_top [clock_of $driver]]} {
    lappend hops [list $driver $inst]
  }
}
if {[llength $hops] != 1} {
  error "scan: [llength $hops] hops from core_clk to host_clk flops, one expected"
}
lassign [lindex $hops 0] launch capture
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] eco1_lockup]
[$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
[$latch findITerm D] connect [[$capture findITerm SI] getNet]
set latched [odb::dbNet_create $block eco1_lockup_q]
[$latch findITerm Q] connect $latched
[$capture findITerm SI] disconnect
[$capture findITerm SI] connect $latched
lassign [$launch getLocation] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
puts "scan: lockup latch from [$launch getName] to [$capture getName]"

# New flops
# Each becomes the scan flop of its size and threshold, with the scan enable of its nearest
# scan flop of 1.0, and joins the chain right after that flop. Flops that share one such
# neighbour follow each other, nearest first.
set new {}
set list [open [file join $out created.txt]]
foreach name [split [string trim [read $list]] \n] {
  set inst [$block findInst $name]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    lappend new [list $inst $size $vt]
  }
}
close $list

set anchors {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst] || ![string match *clk_top [clock_of $inst]]} {
    continue
  }
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    continue
  }
  set next {}
  foreach iterm [$qn getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] == 1 && [scan_flop [[lindex $next 0] getInst]]} {
    lappend anchors [list {*}[$inst getLocation] $inst]
  }
}

set groups [dict create]
foreach item $new {
  lassign $item inst size vt
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  set best ""
  set distance inf
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y anchor_inst
    set d [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $anchor_inst
    }
  }
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict lappend groups [$best getName] [list $distance $flop]
}

foreach anchor_name [lsort [dict keys $groups]] {
  set anchor [$block findInst $anchor_name]
  set previous [[$anchor findITerm QN] getNet]
  foreach iterm [$previous getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  foreach item [lsort -real -index 0 [dict get $groups $anchor_name]] {
    set flop [lindex $item 1]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  $next disconnect
  $next connect $previous
}
puts "scan: [llength $new] new flops on the chains after [dict size $groups] flops of 1.0"

# Legal places for the latch and the swapped flops, all else locked
set movable [dict create eco1_lockup 1]
set list [open [file join $out created.txt]]
foreach name [split [string trim [read $list]] \n] {
  dict set movable $name 1
}
close $list
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

report_stage $out scan
save_stage $out scan
