# Picture of the top's H-tree on M6 and M7, with its root and the eight taps marked

source [file join [file dirname [info script]] .. common platform.tcl]
set design [flow_env FLOW_DEF]
set partition_lef [flow_env PARTITION_LEF [file join $root build $outline(partition_build) lag_slice.lef]]
foreach file [list $design $partition_lef] {
    if {![file isfile $file]} {
        error "clock_tree: missing input $file"
    }
}
read_kit_lef
read_lef $partition_lef
read_def $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# H-tree nets
# The port's net runs up to the root; the other nets are the tree's own levels.
set nets [list [$block findNet core_clk]]
foreach net [$block getNets] {
    if {[regexp {^clk_htree_(l1|l2_\w+|tap\d+)$} [$net getName]]} {
        lappend nets $net
    }
}
if {[llength $nets] != 8 || "NULL" in $nets} {
    error "clock_tree: found [llength $nets] of the 8 H-tree nets"
}
foreach net $nets {
    gui::focus_net $net
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Root and taps
set root_buffer [$block findInst clk_htree_root]
if {$root_buffer eq "NULL"} {
    error "clock_tree: no instance clk_htree_root"
}
set box [$root_buffer getBBox]
set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
add_label -position [list $x $y] -anchor center -color yellow -size 16 "+"
add_label -position [list [expr {$x + 3}] [expr {$y - 3}]] -anchor "top left" -color yellow -size 14 \
    clk_htree_root

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lag_slice"} {
        continue
    }
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    if {!$found} {
        error "clock_tree: [$inst getName]/core_clk has no shape"
    }
    set x [microns $x]
    set y [microns $y]
    add_label -position [list $x $y] -anchor center -color red -size 16 "+"
    # Upper-row partitions face the spine with their south edge, the lower row (R180) with
    # their north edge, so each name goes on the partition's own side of the spine.
    if {[$inst getOrient] eq "R0"} {
        add_label -position [list $x [expr {$y + 3}]] -anchor "bottom center" -color "#c00000" -size 14 \
            [$inst getName]
    } else {
        add_label -position [list $x [expr {$y - 3}]] -anchor "top center" -color "#c00000" -size 14 \
            [$inst getName]
    }
    incr taps
}
if {$taps != 8} {
    error "clock_tree: found $taps partitions, not 8"
}

# Partitions and the tree's layers (M6, V6 and M7) only, without the spine's cells
set options {}
foreach {name value} {
    "Nets/Power" false "Nets/Ground" false "Nets/Signal" false
    "Instances/StdCells/Combinational" false "Instances/StdCells/Sequential" false
    "Instances/StdCells/Buffers/Inverters/Timing opt." false
    "Instances/StdCells/Buffers/Inverters/Netlist" false
    "Instances/StdCells/Clock tree/Buffer/Inverter" false
    "Instances/StdCells/Clock tree/Clock gate" false
    "Instances/Physical/Fill cell" false "Instances/Physical/Welltap" false
    "Instances/Physical/Endcap" false "Instances/Physical/Tie high/low" false
    "Instances/Physical/Antenna" false "Instances/Physical/Other" false
    "Instances/StdCells/Level shifter" false "Misc/Instances/Pins" false
    "Misc/Instances/Blockages" false "Misc/Instances/Names" false "Tracks/Pref" false "Tracks/Non Pref" false
} {
    lappend options -display_option [list $name $value]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M6 V6 M7}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}

# An offscreen session has no window of a useful size, so the picture names its area.
set die [$block getDieArea]
save_image -area [list -2 -2 [expr {[microns [$die xMax]] + 2}] [expr {[microns [$die yMax]] + 2}]] \
    -resolution [flow_env FLOW_IMAGE_RESOLUTION 0.2] {*}$options [flow_env FLOW_IMAGE]
