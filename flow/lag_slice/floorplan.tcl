# lag_slice floorplan: the frozen outline, macros in two tiers, taps, grid, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]
load_design

# Macro pins are all on the west edge in R0 (M4), so a macro that faces east is mirrored (MY).
# Every column between a facing pair, and the gap between the two pairs of the far tier, is
# at least 14 um wide, so that its rows get taps.
set utilization 0.56
set column 14.0

# Keep-out around each macro: 1.08 um (20 sites) at the sides, where the router turns the M4
# pins down to M3, and 0.54 um (two rows) above and below. Macro y sits on the M4 track pitch
# so that every pin lies on a track.
set halo_x 1.08
set halo_y 0.54
set pin_pitch 0.048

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

# Width: surface pair and its column, the gap, stage-buffer pair and its column (west to east).
set surface_west 0.0
set surface_east [snap [expr {$surface_west + 16.72 + $column}] $site_width]
set stage_west [snap [expr {$surface_east + 16.72 + $column}] $site_width]
set stage_east [snap [expr {$stage_west + 8.36 + $column}] $site_width]
set width [snap [expr {$stage_east + 8.36}] $site_width]

# The outline is frozen at RTL freeze (doc/floorplan.rst, "Outline"): 92.232 x 94.500 um, the
# width from the macro columns above and the depth from the first synthesis's cells and macros at
# 56%. It is not sized from the netlist again; a netlist that no longer fits is a finding.
set frozen_width 92.232
set height 94.500
if {abs($width - $frozen_width) > 1e-6} {
    error [format "floorplan: the macro columns give %.3f um, the frozen width is %.3f um" $width $frozen_width]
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

# macros: surface pair at the far edge (north-west), stage-buffer pair north-east, the
# corner-turn pair right under the stage buffers, sharing their column
set surface [instances_of fakeram_256x64]
set stage [instances_of fakeregfile_64x64]
set cturn [instances_of fakeregfile_128x64]
set surface_y [snap [expr {$height - 42.0}] $pin_pitch down]
set stage_y [snap [expr {$height - 28.0}] $pin_pitch down]
set cturn_y [expr {$stage_y - 33.6}]
set places [list \
    [lindex $surface 0] $surface_west $surface_y MY \
    [lindex $surface 1] $surface_east $surface_y R0 \
    [lindex $stage 0] $stage_west $stage_y MY \
    [lindex $stage 1] $stage_east $stage_y R0 \
    [lindex $cturn 0] $stage_west $cturn_y MY \
    [lindex $cturn 1] $stage_east $cturn_y R0]
set dbu [$block getDbUnitsPerMicron]
set halo [lmap side [list $halo_x $halo_y $halo_x $halo_y] { expr {round($side * $dbu)} }]
foreach {inst x y orient} $places {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}$halo
}

# Every wire between the FFT column and the west of the partition turns under the corner-turn
# pair, so the global placer keeps the rows there free (a soft blockage, which taps and the
# legalizer may still use), which leaves M2 and M4 room for those wires.
set mouth_west [expr {$stage_west - $halo_x - 2.0}]
set mouth_east [expr {$stage_east + $halo_x}]
set mouth_top [expr {$cturn_y - $halo_y}]
create_blockage -region [list $mouth_west [expr {$mouth_top - 6.0}] $mouth_east $mouth_top] -soft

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
set pitch 0.384
set middle [expr {0.012 + 0.048 * round(($width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle - 0.192}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.192}] 0] -force_to_die_boundary
place_pin_row [lreverse [port_bits {bc_valid bc_clear bc_i bc_q scan_en scan_in scan_out}]] M5 \
    [expr {$middle - 2.0}] 0 -$pitch 0
place_pin_row [port_bits {srf_req srf_addr srf_rdata srf_rexp pk_mant pk_exp pk_pass pk_lane pk_bin ctl_done}] M5 \
    [expr {$middle + 2.0}] 0 $pitch 0
place_pin_row [port_bits {rep_in_valid rep_in_sow rep_in_par rep_in_i rep_in_q}] M4 0 1.008 0 0.192
place_pin_row [port_bits {rep_out_valid rep_out_sow rep_out_par rep_out_i rep_out_q}] M4 $width 1.008 0 0.192

# scan flops, before placement sizes the cells
source [file join [file dirname [info script]] scan.tcl]
scan_swap

report_stage $out floorplan
save_stage $out floorplan
