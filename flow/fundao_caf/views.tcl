# fundao_caf views for the chip: abstract with the supply at the bumps, or one corner's timing model

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $root flow common checks.tcl]

set level fundao_caf
set out [flow_env FLOW_OUT [file join $root build $level]]
set views [flow_env FLOW_VIEW_OUT $out]
set view [flow_env FLOW_VIEW abstract]
file mkdir $views

proc require {args} {
    foreach file $args {
        if {![file isfile $file]} {
            error "views: missing input $file"
        }
    }
}

# Rectangles are {x0 y0 x1 y1} in database units.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# What is left of the pieces once the cut is taken out
proc subtract {pieces cut} {
    set kept {}
    foreach piece $pieces {
        set common [overlap $piece $cut]
        if {$common eq ""} {
            lappend kept $piece
            continue
        }
        lassign $piece x0 y0 x1 y1
        lassign $common cx0 cy0 cx1 cy1
        foreach part [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                          [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
            lassign $part px0 py0 px1 py1
            if {$px0 < $px1 && $py0 < $py1} {
                lappend kept $part
            }
        }
    }
    return $kept
}

# A LEF RECT line, in microns
proc lef_rect {box} {
    global dbu
    return [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

if {$view eq "abstract"} {
    set database [file join $out final.odb]
    set bump_file [file join $out bumps.csv]
    require $database $bump_file
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [file join $views $level.lef]
    write_abstract_lef -bloat_occupied_layers $file

    # Bump sites of each net, as written with the mesh
    set channel [open $bump_file]
    set header [gets $channel]
    if {$header ne "net,x,y,size"} {
        error "views: $bump_file starts with '$header', not net,x,y,size"
    }
    set bumps [dict create VDD {} VSS {}]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(VDD|VSS),([-0-9.]+),([-0-9.]+),([0-9.]+)$} $line -> net x y size]} {
            error "views: cannot parse '$line' in $bump_file"
        }
        set half [expr {$size / 2.0}]
        dict lappend bumps $net [lmap value [list [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]] {expr {round($value * $dbu)}}]
    }
    close $channel

    # Mesh under the bumps
    # The chip reaches the supply only at the bumps, so each net's pin is a port a bump: the
    # pieces of its M8 and M9 straps under the pad. The rest of the mesh, of both nets, stays
    # as M8 and M9 obstructions, and M1 to M7 are closed over the whole block.
    set ports [dict create]
    set blocked [dict create M8 {} M9 {}]
    foreach net {VDD VSS} {
        if {![llength [dict get $bumps $net]]} {
            error "views: $bump_file has no bump of $net"
        }
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                    lappend straps [list [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        foreach bump [dict get $bumps $net] {
            set shapes {}
            foreach strap $straps {
                lassign $strap layer box
                set common [overlap $box $bump]
                if {$common ne ""} {
                    lappend shapes $layer $common
                }
            }
            if {"M9" ni [dict keys $shapes]} {
                lassign $bump x0 y0 x1 y1
                error [format "views: the %s bump at (%.3f, %.3f) um covers no M9 strap of its net" $net \
                    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
            }
            dict lappend ports $net $shapes
        }
        foreach strap $straps {
            lassign $strap layer box
            set pieces [list $box]
            foreach bump [dict get $bumps $net] {
                set pieces [subtract $pieces $bump]
            }
            dict lappend blocked $layer {*}$pieces
        }
    }

    set supply {}
    foreach net {VDD VSS} use {POWER GROUND} {
        lappend supply "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
        foreach port [dict get $ports $net] {
            lappend supply "    PORT"
            foreach layer {M9 M8} {
                set boxes [lmap {name box} $port {if {$name ne $layer} continue; set box}]
                if {[llength $boxes]} {
                    lappend supply "      LAYER $layer ;"
                    foreach box $boxes {
                        lappend supply [lef_rect $box]
                    }
                }
            }
            lappend supply "    END"
        }
        lappend supply "  END $net"
    }
    set mesh {}
    foreach layer {M8 M9} {
        lappend mesh "    LAYER $layer ;"
        foreach box [dict get $blocked $layer] {
            lappend mesh [string range [lef_rect $box] 3 end]
        }
    }

    # The abstract as written, with the supply pins and the M8 and M9 obstructions replaced
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set skip ""
    set in_obs 0
    foreach line $lines {
        if {$skip ne ""} {
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $skip} {
                set skip ""
            }
            continue
        }
        if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
            set skip $name
            continue
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            lappend kept {*}$supply $line
            set in_obs 1
            set layer_kept 1
            continue
        }
        if {$in_obs} {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set layer_kept [expr {$layer ni {M8 M9}}]
            } elseif {[regexp {^\s*END\s*$} $line]} {
                lappend kept {*}$mesh $line
                set in_obs 0
                continue
            }
            if {!$layer_kept} {
                continue
            }
        }
        lappend kept $line
    }
    if {$in_obs || $skip ne "" || [lsearch -regexp $kept {^\s*OBS\s*$}] < 0} {
        error "views: $file has no complete OBS section to edit"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts [format "views: %d VDD and %d VSS bump ports, %d M8 and %d M9 obstructions" \
        [llength [dict get $ports VDD]] [llength [dict get $ports VSS]] \
        [llength [dict get $blocked M8]] [llength [dict get $blocked M9]]]
    exit
}

# One corner a session, with the partitions by their own view of the same corner.
set partition_lib [flow_env PARTITION_LIB [file join $root build $outline(partition_build) lag_slice_slow.lib]]
set partition_view [string map [list _slow. _$view.] $partition_lib]
set database [file join $out final.odb]
set parasitics [file join $out final.spef]
set cell_libs [flow_env [string toupper $view]_LIBS]
if {![llength $cell_libs]} {
    error "views: no [string toupper $view]_LIBS for the $view corner"
}
require $partition_view $database $parasitics {*}$cell_libs
define_corners $view
foreach lib $cell_libs {
    read_liberty $lib
}
read_liberty $partition_view
read_db $database

# The model is written from the SDC without its port drivers, which would otherwise count a
# driver's delay into every arc from the clock port.
set source [open [flow_env FLOW_SDC [file join $root constraints ${level}_func.sdc]]]
set text [read $source]
close $source
set sdc [file join $views views_$view.sdc]
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}] \n]
close $copy

report_check_types -max_slew > /dev/null
set ::clock_tree_built 1
read_sdc_checked $sdc
read_spef $parasitics
write_timing_model -library_name ${level}_$view [file join $views ${level}_$view.lib]
