# Picture of the routed partition: the macros, and the registers of each unit in its own colour

source [file join [file dirname [info script]] .. common platform.tcl]
set design [flow_env FLOW_DEF]
if {![file isfile $design]} {
    error "lag_slice picture: missing input $design"
}
read_kit_lef
read_def $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc middle {boxes} {
    global dbu
    set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
    set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Units by hierarchy prefix
# Synthesis flattens the partition, so only the registers and the macros keep the name of their
# unit, and the logic between them stays grey. A lane is labelled at the middle of its
# registers, a unit with a pair of macros in the column between the pair.
set units {
    u_lane0 0 "lane 0"  u_lane1 0 "lane 1"  u_lane2 0 "lane 2"  u_lane3 0 "lane 3"
    u_peak  2 "surface" u_fft   4 "FFT"     u_cturn 3 "corner turn"
}
foreach {prefix group label} $units {
    set count [select -type Inst -name $prefix.* -highlight $group]
    if {$count == 0} {
        error "lag_slice picture: no instance under $prefix"
    }
    set registers {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [$inst getBBox]
            } else {
                lappend registers [$inst getBBox]
            }
        }
    }
    if {[llength $macros] == 2} {
        lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros] west east
        set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
        set y [lindex [middle $macros] 1]
    } elseif {[llength $macros] == 0} {
        lassign [middle $registers] x y
    } else {
        error "lag_slice picture: $prefix has [llength $macros] macros, not a pair"
    }
    add_label -position [list $x $y] -anchor center -color white -size 12 $label
    puts [format "lag_slice picture: %-8s %5d instances, %d macros, label at (%.1f, %.1f) um" \
        $prefix $count [llength $macros] $x $y]
}

# Cells and macros without wires, fillers, taps or names
set options {}
foreach {name value} {
    "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
    "Instances/Physical/Fill cell" false "Instances/Physical/Welltap" false
    "Instances/Physical/Endcap" false "Misc/Instances/Names" false
    "Tracks/Pref" false "Tracks/Non Pref" false
} {
    lappend options -display_option [list $name $value]
}

# An offscreen session has no window of a useful size, so the picture names its area.
set die [$block getDieArea]
save_image -area [list -1 -1 [expr {[$die xMax] / double($dbu) + 1}] [expr {[$die yMax] / double($dbu) + 1}]] \
    -resolution [flow_env FLOW_IMAGE_RESOLUTION 0.2] {*}$options [flow_env FLOW_IMAGE]
