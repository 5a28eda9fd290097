# Which hold buffers of the final top one mode's extracted timing still needs, at both corners,
# and whether hold keeps the flow's margin there

source [file join [file dirname [info script]] .. flow fundao_caf setup.tcl]
set out [flow_env FLOW_OUT [file join $root build $outline(top_build)]]
source [file join $root scripts hold_buffers.tcl]
source [file join $root scripts htree_report.tcl]
set ::clock_tree_built 1
set mode [flow_env HOLD_MODE func]
set top_sdc [file join $root constraints fundao_caf_$mode.sdc]
load_top_design [file join $out [flow_env HOLD_STAGE final].odb] {slow fast}
set_propagated_clock [all_clocks]

# Parasitics: the flow's extraction, or a SPEF given for both corners
set spef [flow_env HOLD_SPEF]
if {$spef eq ""} {
  extract_for_timing [file join $platform rcx_patterns.rules]
  set source flow
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set source [file tail $spef]
}
set margin [flat_hold_margin 5]
flat_input_hold [input_hold_allowance]

set buffers [hold_buffers]
if {![llength $buffers]} {
  error "hold_need: no hold buffers in $out"
}
set paths [hold_buffer_paths $buffers {slow fast}]
set kept [needed_hold_buffers $paths $margin]

# Tables
# One line a path, then one a buffer with the least slack that the paths through it would have
# without it alone and without every hold buffer on them.
set report [flow_env HOLD_OUT [file join $out hold_need_$mode]]
set channel [open $report.paths.tsv w]
puts $channel [join {scene startpoint endpoint slack_ps hold_delay_ps slack_without_ps buffers} \t]
set alone [dict create]
set bare [dict create]
dict for {key value} $paths {
  lassign $key scene endpoint
  lassign $value slack delays start
  set total [tcl::mathop::+ 0.0 {*}[dict values $delays]]
  puts $channel [join [list $scene $start $endpoint [format %.1f $slack] [format %.1f $total] \
    [format %.1f [expr {$slack - $total}]] [join [dict keys $delays] ,]] \t]
  dict for {cell delay} $delays {
    set key [list $cell $scene]
    set without [expr {$slack - $delay}]
    if {![dict exists $alone $key] || $without < [dict get $alone $key]} {
      dict set alone $key $without
    }
    if {![dict exists $bare $key] || $slack - $total < [dict get $bare $key]} {
      dict set bare $key [expr {$slack - $total}]
    }
  }
}
close $channel

set channel [open $report.buffers.tsv w]
puts $channel [join {buffer master needed slow_alone_ps slow_bare_ps fast_alone_ps fast_bare_ps} \t]
set block [ord::get_db_block]
foreach buffer $buffers {
  set row [list $buffer [[[$block findInst $buffer] getMaster] getName] [expr {$buffer in $kept}]]
  foreach scene {slow fast} {
    foreach table [list $alone $bare] {
      set key [list $buffer $scene]
      lappend row [expr {[dict exists $table $key] ? [format %.1f [dict get $table $key]] : "-"}]
    }
  }
  puts $channel [join $row \t]
}
close $channel

flat_input_hold 0.0

set summary [format "hold_need: %s mode, %s parasitics, margin %.1f ps: %d hold buffers, %d needed, %d not" \
  $mode $source $margin [llength $buffers] [llength $kept] [expr {[llength $buffers] - [llength $kept]}]]
set missed {}
foreach scene {slow fast} {
  set hold [worst_slack -min -scene $scene]
  append summary [format "; %s hold wns %.1f ps, setup wns %.1f ps" $scene $hold [worst_slack -max -scene $scene]]
  if {$hold < $margin} {
    lappend missed $scene
  }
}
puts $summary
set channel [open $report.summary w]
puts $channel $summary
close $channel
if {[llength $missed]} {
  error "hold_need: hold misses the margin at [join $missed { and }] in the $mode mode"
}
