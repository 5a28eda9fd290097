# Spare cell clusters, placed on a grid over the rows before global placement

# Cells of a cluster, as {suffix master}, in two rows from the cluster's west edge. The AO22
# with a spare inverter on its select serves as a 2:1 multiplexer, which the kit lacks.
set spare_rows {
    {flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_L
     tiehi TIEHIx1_ASAP7_75t_L inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L}
    {nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L
     or2 OR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
     ao22 AO22x1_ASAP7_75t_L xor2 XOR2x2_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L
     buf4 BUFx4_ASAP7_75t_L}
}

# Free spans of each row, in database units, as {row yMin yMax xMin xMax {{x0 x1} ...}}: the
# row less every placed instance and every placement blockage, and less the keep-out boxes
# given in microns. After global placement only fixed instances count, since the detailed
# placement moves the rest out of the way.
proc spare_free_rows {keep_out {fixed_only 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taken {}
    foreach inst [$block getInsts] {
        if {$fixed_only ? [$inst isFixed] : [$inst isPlaced]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $keep_out {
        lappend taken [lmap value $box {expr {round($value * $dbu)}}]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach other $taken {
            lassign $other x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$x1 <= $a || $x0 >= $b} {
                    lappend cut $span
                    continue
                }
                if {$x0 > $a} {
                    lappend cut [list $a $x0]
                }
                if {$x1 < $b} {
                    lappend cut [list $x1 $b]
                }
            }
            set spans $cut
        }
        lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] $spans]
    }
    return [lsort -integer -index 1 $rows]
}

# Spans shared by two lists of spans.
proc spare_common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend common [list $low $high]
            }
        }
    }
    return $common
}

# The free place for a cluster of the given size nearest to (x, y), all in database units, as
# {cost lower_row upper_row x}, or {} where none fits. A cluster takes two abutting rows and keeps a gap of
# two sites to its neighbours east and west.
proc spare_nearest_place {rows x y width} {
    set above [dict create]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        dict lappend above [lindex $rows $index 1] $index
    }
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set lower [lindex $rows $index]
        set rise [expr {abs([lindex $lower 2] - $y)}]
        if {([llength $best] && $rise >= [lindex $best 0]) || ![dict exists $above [lindex $lower 2]]} {
            continue
        }
        set site [[[lindex $lower 0] getSite] getWidth]
        set origin [lindex $lower 3]
        set gap [expr {2 * $site}]
        foreach upper_index [dict get $above [lindex $lower 2]] {
            set upper [lindex $rows $upper_index]
            foreach span [spare_common_spans [lindex $lower 5] [lindex $upper 5]] {
                lassign $span low high
                set first [expr {$origin + $site * int(ceil(double($low + $gap - $origin) / $site))}]
                set last [expr {$origin + $site * int(floor(double($high - $gap - $width - $origin) / $site))}]
                if {$last < $first} {
                    continue
                }
                set left [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
                set left [expr {min(max($left, $first), $last)}]
                set cost [expr {abs($left + $width / 2 - $x) + $rise}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $upper_index $left]
                }
            }
        }
    }
    return $best
}

# Create a cluster of the given rows of cells, named with the prefix, with its lower-left corner at
# x on the given pair of rows, tie every data input low, hang the flops on the clock and scan
# enable nets, and fix every cell.
proc spare_cluster {prefix layout rows row_indices left clock enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_lo [odb::dbNet_create $block ${prefix}_tie_lo]
    set cells {}
    foreach items $layout row_index $row_indices {
        set row [lindex $rows $row_index 0]
        set y [[$row getBBox] yMin]
        set x $left
        foreach {suffix master_name} $items {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend cells $inst
        }
    }
    foreach inst $cells {
        set flop [string match SDF* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$pin eq "L"} {
                    $iterm connect $tie_lo
                }
                continue
            }
            if {$flop && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {$flop && $pin eq "SE"} {
                $iterm connect $enable
            } elseif {!$flop || $pin eq "D"} {
                $iterm connect $tie_lo
            }
        }
    }

    # Gates, tie cells and the tie net are kept from every repair. The flops take part in the
    # scan enable tree, the clock tree and hold repair on their scan inputs, so they stay
    # touchable; the flow's dont-use list of SDF* keeps repair from resizing them.
    $tie_lo setDoNotTouch 1
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# Place spare clusters on a regular grid over the rows: columns at about the given pitch, and as
# many rows of clusters as it takes to bring every row point within reach of a cluster's farthest
# cell. A grid point over a macro or a keep-out moves to the nearest free place. A row point still
# out of reach then gets a cluster of its own. Writes the clusters to the given report.
proc place_spare_cells {pitch reach clock_port enable_port report {keep_out {}}} {
    global spare_rows
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [port_net $block $clock_port]
    set enable [port_net $block $enable_port]

    set width 0
    set cluster_area 0.0
    foreach items $spare_rows {
        set row_width 0
        foreach {suffix master_name} $items {
            set master [[ord::get_db] findMaster $master_name]
            incr row_width [$master getWidth]
            set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set width [expr {max($width, $row_width)}]
    }
    set height [expr {2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
    set extent [expr {double($width + $height) / $dbu}]

    set rows [spare_free_rows $keep_out]
    set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
    set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
    set y0 [lindex $rows 0 1]
    set y1 [lindex $rows end 2]
    set span_x [expr {double($x1 - $x0) / $dbu}]
    set span_y [expr {double($y1 - $y0) / $dbu}]
    set columns [expr {max(1, round($span_x / $pitch))}]
    set step_x [expr {$span_x / $columns}]
    set budget [expr {$reach - $step_x / 2 - $extent}]
    set grid_rows [expr {max(1, int(ceil($span_y / (2 * $budget))))}]
    set step_y [expr {$span_y / $grid_rows}]
    puts [format "spares: grid of %d x %d at %.2f x %.2f um over %.2f x %.2f um of rows" \
        $columns $grid_rows $step_x $step_y $span_x $span_y]

    set targets {}
    for {set j 0} {$j < $grid_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend targets [list [expr {$x0 + round(($i + 0.5) * $step_x * $dbu)}] \
                [expr {$y0 + round(($j + 0.5) * $step_y * $dbu)}] grid]
        }
    }

    set clusters {}
    set previous {}
    while {1} {
        foreach target $targets {
            lassign $target x y origin
            set place [spare_nearest_place $rows $x $y $width]
            if {![llength $place]} {
                error "spares: no room for a cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
            }
            lassign $place cost lower_index upper_index left
            set index [llength $clusters]
            set cells [spare_cluster [format "spare_c%02d" $index] $spare_rows $rows \
                [list $lower_index $upper_index] $left $clock $enable]
            set bottom [lindex $rows $lower_index 1]
            set centre_x [expr {double($left + $width / 2) / $dbu}]
            set centre_y [expr {double($bottom + $height / 2) / $dbu}]
            lappend clusters [list $index $centre_x $centre_y $origin]
            # the cluster's own rows lose its span, gaps included
            foreach row_index [list $lower_index $upper_index] {
                set row [lindex $rows $row_index]
                set gap [expr {2 * [[[lindex $row 0] getSite] getWidth]}]
                set spans {}
                foreach span [lindex $row 5] {
                    lassign $span a b
                    if {$b <= $left - $gap || $a >= $left + $width + $gap} {
                        lappend spans $span
                        continue
                    }
                    if {$a < $left - $gap} {
                        lappend spans [list $a [expr {$left - $gap}]]
                    }
                    if {$b > $left + $width + $gap} {
                        lappend spans [list [expr {$left + $width + $gap}] $b]
                    }
                }
                lset rows $row_index 5 $spans
            }
        }

        # reach from every row point, in steps of a micron, to the cluster's farthest cell
        set targets {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= double([$box xMax]) / $dbu} \
                    {set x [expr {$x + 1.0}]} {
                set nearest Inf
                foreach cluster $clusters {
                    lassign $cluster index centre_x centre_y
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y) + $extent / 2}]
                    set nearest [expr {min($nearest, $distance)}]
                }
                if {$nearest > $reach} {
                    lappend targets [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] fill]
                    break
                }
            }
            if {[llength $targets]} {
                break
            }
        }
        if {![llength $targets]} {
            break
        }
        if {[lindex $targets 0] eq $previous} {
            lassign $previous x y
            error "spares: no free place within reach of ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
        }
        set previous [lindex $targets 0]
    }
    global_connect

    set cells [expr {[llength $clusters] * [llength [concat {*}$spare_rows]] / 2}]
    set area [expr {[llength $clusters] * $cluster_area}]
    set channel [open $report w]
    puts $channel [format "spare clusters %d, cells %d, area %.2f um2 (%.3f um2 a cluster)" \
        [llength $clusters] $cells $area $cluster_area]
    foreach cluster $clusters {
        lassign $cluster index centre_x centre_y origin
        puts $channel [format "spare_c%02d at (%.3f, %.3f) um, %s" $index $centre_x $centre_y $origin]
    }
    close $channel
    puts "spares: [llength $clusters] clusters, $cells cells"
    return [llength $clusters]
}

# Host spares: four scan flops on the host clock, with a cluster's ties, inverters and gates, so
# that a fix in the register port's host side has flops of its own clock nearby.
set host_spare_rows [list \
    {flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R flop2 SDFHx1_ASAP7_75t_R
     flop3 SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
     inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L} \
    [lindex $spare_rows 1]]

# Place the host cluster after global placement, at the free place nearest to the median of the
# flops on the host clock, and append it to the report. The stitch that follows puts its flops
# on the last chain's host segment with the other flops of that clock.
proc place_host_spares {clock_port enable_port report {keep_out {}}} {
    global host_spare_rows
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [port_net $block $clock_port]
    set enable [port_net $block $enable_port]

    set xs {}
    set ys {}
    foreach iterm [$clock getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        error "spares: no flops on $clock_port"
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]

    set width 0
    foreach items $host_spare_rows {
        set row_width 0
        foreach {suffix master_name} $items {
            incr row_width [[[ord::get_db] findMaster $master_name] getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }
    set rows [spare_free_rows $keep_out 1]
    set place [spare_nearest_place $rows $x $y $width]
    if {![llength $place]} {
        error "spares: no room for the host cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    lassign $place cost lower_index upper_index left
    set cells [spare_cluster spare_host $host_spare_rows $rows [list $lower_index $upper_index] \
        $left $clock $enable]
    global_connect

    set flops [llength [lsearch -all [concat {*}$host_spare_rows] SDF*]]
    set centre_x [expr {double($left + $width / 2) / $dbu}]
    set centre_y [expr {double([lindex $rows $lower_index 2]) / $dbu}]
    set channel [open $report a]
    puts $channel [format "spare_host at (%.3f, %.3f) um, %d cells, %d flops on %s, median of %d flops at (%.3f, %.3f) um" \
        $centre_x $centre_y [llength $cells] $flops $clock_port [llength $xs] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    close $channel
    puts "spares: host cluster of [llength $cells] cells, $flops flops on $clock_port"
    return [llength $cells]
}
