# Clock tree helpers: macros off the tree while it is built, then on it; tree figures

# The clock gate that drives a net, or "" where something else does.
proc gate_driving {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock pins of the macros, as {instance pin net} triples, taken off their nets. A pin behind a
# clock gate of its own stays on it, and the gate takes the given cell, whose drive suits the
# macro pin's 25 fF: the tree builder balances the branch behind the gate against the registers.
proc disconnect_macro_clocks {gate_master_name} {
    set gate_master [[ord::get_db] findMaster $gate_master_name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set gate [gate_driving [$iterm getNet]]
            if {$gate ne ""} {
                $gate swapMaster $gate_master
                puts "clock: [$inst getName] [[$iterm getMTerm] getName] behind [$gate getName]"
                continue
            }
            lappend found [list $inst $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $found
}

# Nets of the tree that drive register clock pins, outside the branches behind clock gates,
# as {net driver} pairs.
proc clock_leaves {} {
    set block [ord::get_db_block]
    set gated {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set queue [list [[$inst findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            dict set gated [$net getName] 1
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [[$load getMaster] getType] eq "CORE" &&
                    [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    set leaves {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [dict exists $gated [$net getName]] || [dict exists $leaves [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$net getName] [list $net [$iterm getInst]]
            }
        }
    }
    return [dict values $leaves]
}

# Hang each macro's clock pins on a buffer of its own, fed from the net above the nearest
# leaf of the register tree, so that the macro sees about the registers' arrival. A pin
# hung on a leaf itself would load it with 25 fF, some fifty register clock pins.
proc hang_macro_clocks {pins master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set leaves [clock_leaves]
    set by_macro [dict create]
    foreach triple $pins {
        lassign $triple inst iterm net
        dict lappend by_macro [$inst getName] $iterm
    }
    set count 0
    dict for {name iterms} $by_macro {
        set pin [[lindex $iterms 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver
            lassign [$driver getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set feed ""
        foreach input [$best getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set feed [$input getNet]
            }
        }
        set buffer [odb::dbInst_create $block $master clock_macro_$count]
        set output [odb::dbNet_create $block clock_macro_net_$count]
        $output setSigType CLOCK
        foreach mterm [$master getMTerms] {
            set term [$buffer findITerm [$mterm getName]]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $term connect $feed
            } else {
                $term connect $output
            }
        }
        foreach iterm $iterms {
            $iterm connect $output
        }
        set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1 : -1}]
        $buffer setLocation [expr {$x + $side * 1600}] $y
        $buffer setPlacementStatus PLACED
        puts "clock: $name hung on [$feed getName] (above [$best getName]) by [$buffer getName]"
        incr count
    }
}

# Latency of the rising clock at each register or macro clock pin at a corner, midway between
# early and late, as {registers macros}.
proc clock_latencies {clock corner} {
    set block [ord::get_db_block]
    set pins [dict create registers {} macros {}]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            dict lappend pins registers $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    dict lappend pins macros $pin
                }
            }
        }
    }
    set times {}
    dict for {kind list} $pins {
        dict set times $kind {}
        foreach pin $list {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
                dict lappend times $kind [expr {($early + $late) / 2.0}]
            }
        }
    }
    return [list [dict get $times registers] [dict get $times macros]]
}

proc spread {label times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%s %d, min %.1f, mean %.1f, max %.1f ps (spread %.1f)" $label [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# Insertion, slack, hold cells and thresholds, appended to the stage report.
proc report_clock_stage {file clock corners} {
    set channel [open $file a]
    foreach corner $corners {
        lassign [clock_latencies $clock $corner] registers macros
        puts $channel "insertion $corner: [spread registers $registers]; [spread {macro pins} $macros]"
        puts $channel [format "slack %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
    with_output_to_variable text { report_clock_skew -setup }
    puts $channel [string trim $text]
    with_output_to_variable text { report_clock_skew -hold }
    puts $channel [string trim $text]
    set cells 0
    set area 0.0
    set hold_cells 0
    set hold_area 0.0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts $channel [format "hold cells %d, %.1f um2, %.2f%% of the cell area" \
        $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
    puts $channel [format "SLVT cells %d of %d, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    close $channel
}
