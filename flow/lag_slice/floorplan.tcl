# lag_slice floorplan: the outline, macros, taps, grid, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]
load_design

# Macro pins are all on the west edge in R0 (M4), so a macro that faces east is mirrored (MY).
# Every column between a facing pair is at least 14 um wide, so that its rows get taps. The
# outline's settings place the macros.
set utilization 0.56

# Keep-out around each macro: 1.08 um (20 sites) at the sides, where the router turns the M4
# pins down to M3, and 0.54 um (two rows) above and below. Macro y sits on the M4 track pitch
# so that every pin lies on a track.
set halo_x 1.08
set halo_y 0.54

# cell area after the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline comes from the outline's settings; it is not sized from the netlist again, and a
# netlist that no longer fits is a finding.
set width $outline(width)
set height $outline(height)
if {abs($width - $outline(frozen_width)) > 1e-6} {
    error [format "floorplan: the macro columns give %.3f um, the frozen width is %.3f um" $width $outline(frozen_width)]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, frozen die %.3f x %.3f um, utilization %.1f%% (planned %.0f%%)" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
    [expr {100.0 * $utilization}]]
if {($cell_area + $macro_area) / ($width * $height) > $utilization + 0.02} {
    puts "floorplan: FINDING the netlist no longer fits the frozen outline at the planned utilization"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source [file join $platform openRoad make_tracks.tcl]
set_signal_layers

# macros, pins facing the logic between the columns
set surface [instances_of fakeram_256x64]
set stage [instances_of fakeregfile_64x64]
set cturn [instances_of fakeregfile_128x64]
set dbu [$block getDbUnitsPerMicron]
set halo [lmap side [list $halo_x $halo_y $halo_x $halo_y] { expr {round($side * $dbu)} }]
foreach {master index x y orient} $outline(macros) {
    set inst [lindex [instances_of $master] $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}$halo
}

foreach region $outline(soft_blockages) {
    create_blockage -region $region -soft
}

# taps, every row piece ended by one
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

source [file join [file dirname [info script]] pdn.tcl]

# An M5 blockage over each pin face, 0.15 um into the macro and 0.06 um out of it, so that the
# router reaches every macro pin along M4 from outside. Some pins lie in line with the macro's
# M4 supply bars, 24 nm from them, and a via dropped from M5 onto such a pin shorts to the bar.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [concat $surface $stage $cturn] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {[$box xMax] - 150}] [$box yMin] [expr {[$box xMax] + 60}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - 60}] [$box yMin] [expr {[$box xMin] + 150}] [$box yMax]]
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $m5 && [$wire xMin] < [lindex $strip 2] && [lindex $strip 0] < [$wire xMax]} {
                    error "floorplan: the M5 strap at x [$wire xMin] crosses the pin face of [$inst getName]"
                }
            }
        }
    }
    odb::dbObstruction_create $block $m5 {*}$strip
}

# Pins: clock and reset at the middle of the south edge, the broadcast and scan west of them,
# surface, peak and status east of them, and the replica at the same height on the west
# (in) and east (out) edges, next to the south corners, so that neighbours line up.
source [file join $root flow common pins.tcl]
set pitch $outline(pin_pitch)
set middle [expr {0.012 + 0.048 * round(($width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle - 0.192}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.192}] 0] -force_to_die_boundary
set moved $outline(pins_east_moved_west)
set east_bits [port_bits $outline(pins_east)]
place_pin_row [concat [lreverse [port_bits $outline(pins_west)]] [lrange $east_bits 0 [expr {$moved - 1}]]] M5 \
    [expr {$middle - 2.0}] 0 -$pitch 0
place_pin_row [lrange $east_bits $moved end] M5 [expr {$middle + 2.0}] 0 $pitch 0
place_pin_row [port_bits {rep_in_valid rep_in_sow rep_in_par rep_in_i rep_in_q}] M4 0 1.008 0 0.192
place_pin_row [port_bits {rep_out_valid rep_out_sow rep_out_par rep_out_i rep_out_q}] M4 $width 1.008 0 0.192

# scan flops, before placement sizes the cells
source [file join [file dirname [info script]] scan.tcl]
scan_swap

report_stage $out floorplan
save_stage $out floorplan
