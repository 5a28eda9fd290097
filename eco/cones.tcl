# ECO stage 1: the changed cones of the patched netlist into 1.0's routed top

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set ::clock_tree_built 1
load_top_design [flow_env ECO_START] {slow fast}
set block [ord::get_db_block]

# Database edits written by eco/cones.py: new cells and nets, the changed registers' data pins
# moved onto them, and the old data nets in the list replaced.
set replaced {}
set before [llength [$block getInsts]]
source [flow_env ECO_EDITS]
puts "cones: [expr {[llength [$block getInsts]] - $before}] cells created"
set list [open [file join $out created.txt] w]
puts $list [join [lsort [lmap inst $created { $inst getName }]] \n]
close $list

# Dead logic
# The old cones of the changed registers now drive nothing. Remove them gate by gate from the
# replaced nets backwards, and stop at any net that still has a load.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]}]
}

set removed {}
set touched [dict create]
foreach name $replaced {
  dict set touched $name 1
}
set work $replaced
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![sequential $driver]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "cones: [llength $removed] cells of the old cones removed"
set list [open [file join $out removed.txt] w]
puts $list [join [lsort $removed] \n]
close $list

# Nets that lost a pin, to be routed again
set list [open [file join $out touched.txt] w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $list $name
  }
}
close $list

save_stage $out cones
