# Scan insertion by odb edits: flops swapped after the floorplan, chains stitched by place

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Swap each DFFHQN for the SDFH of its size and threshold, and hang scan enable on the
# scan flops and on the test enable of every clock gate. Flops whose names match keep out
# lists stay plain (synchronizer first stages, flops cleared asynchronously).
proc swap_scan_flops {enable_port keep_out} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICGx\d\S*_ASAP7_75t_} $master_name]} {
            set test [$inst findITerm SE]
            $test disconnect
            $test connect $enable
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $name $keep_out]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set pins {}
        foreach pin {D CLK QN} {
            lappend pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Stitch the scan flops into one chain for each pair of ports, by place. The flops are
# cut into vertical strips of equal count, one a chain; each chain runs north through the
# west half of its strip and back south through the east half, in bands, so that it starts
# and ends at the south edge where its ports are. Within each half it visits one clock branch
# after another (branch_serpentine).
#
# Flops clocked from the net named by last_clock all go to the end of the last chain. Shift runs
# both clocks from one source, and the host clock's tree is some 250 ps shorter than the core's,
# so a hop from a host flop to a core flop would fail hold, while a hop the other way holds by
# that much. Only the last chain then changes clock, once, and its output port is timed against
# that clock. A lockup latch (the kit's DLLx1, open while its clock is low) clocked with the
# last flop before the change holds that flop's bit until its clock falls, so the hop also holds
# while the host clock arrives up to about half a shift period after the core clock (the DFT
# document, Lockup latch).
proc stitch_scan_chains {inputs outputs band keep_out {last_clock ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    set late {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[matches_any [$inst getName] $keep_out]} {
            continue
        }
        lassign [$inst getLocation] x y
        set flop [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
        set clock [[$inst findITerm CLK] getNet]
        if {$last_clock ne "" && $clock ne "NULL" && [$clock getName] eq $last_clock} {
            lappend late $flop
        } else {
            lappend flops $flop
        }
    }
    set count [llength $inputs]
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat [branch_serpentine [lrange $strip 0 $half-1] $band increasing] \
                          [branch_serpentine [lrange $strip $half end] $band decreasing]]
        if {$chain == $count - 1 && [llength $late]} {
            set order [concat $order [serpentine $late $band increasing]]
            puts "scan: chain $chain ends with [llength $late] flops on $last_clock"
        }

        set previous [port_net $block [lindex $inputs $chain]]
        set launch ""
        foreach flop $order {
            if {$launch ne "" && [clock_net_name $flop] eq $last_clock && [clock_net_name $launch] ne $last_clock} {
                set previous [lockup_latch $block $launch $previous]
            }
            set launch $flop
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                [$flop findITerm QN] connect $previous
            }
        }
        drive_port $block [lindex $outputs $chain] $previous
        puts "scan: chain $chain of [llength $order] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
    }
}

proc clock_net_name {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# A lockup latch behind the launch flop, on its clock net and at its place: it takes the net
# that the flop drives onto the chain and gives the net that the next flop's scan input takes.
proc lockup_latch {block launch net} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set latched [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $latched
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan: lockup latch scan_lockup from [$launch getName]"
    return $latched
}

# Flops in bands of the given height, bands in the given direction, each band the other way
# in x from the one before.
proc serpentine {flops band direction} {
    set bands [dict create]
    foreach flop $flops {
        lassign $flop x y inst
        dict lappend bands [expr {int(floor($y / $band))}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

# Flops of a half strip, one clock branch after the other. A hop between two branches (two
# clock gates' nets, or a gate's net and the ungated net) shares only the clock path above the
# split, and its 5% OCV beyond the split made such hops fail hold at FF; a hop inside a branch
# has its launch and capture on the same net. So the flops of each clock net are visited
# together, in bands as before, and the nets in the order of their mean height, in the
# direction of the half strip (run record 23).
proc branch_serpentine {flops band direction} {
    set branches [dict create]
    foreach flop $flops {
        dict lappend branches [clock_net_name [lindex $flop 2]] $flop
    }
    set keyed {}
    dict for {net members} $branches {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $net]
    }
    set keyed [lsort -real -index 0 $keyed]
    if {$direction eq "decreasing"} {
        set keyed [lreverse $keyed]
    }
    set order {}
    foreach item $keyed {
        lappend order {*}[serpentine [dict get $branches [lindex $item 1]] $band $direction]
    }
    return $order
}

# Move an output port onto a new net, and remove what drove it before (the RTL ties the
# scan outputs low until the chains exist).
proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne ""} {
        sweep_unread $old
    }
}

# Remove a net that nothing reads, with its drivers, and so on back through their inputs.
proc sweep_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {[[$inst getMaster] isBlock]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_unread $input
    }
}

# Scan enable is held constant in both modes, so the timer gives its tree no slew and repair
# leaves it alone, while sign-off still holds its pins to the slew limit. The repair runs with
# the enable free for a moment.
proc repair_with_scan_enable {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}
