# Base outline (release 2.0): partition 92.232 x 94.500 um, die 408.628 x 209.250 um

set outline(name) base
set outline(partition_build) lag_slice
set outline(top_build) fundao_caf

# Partition
# The width follows from the macro columns, west to east: surface pair and its 14 um column, the
# gap, stage-buffer pair and its column. The depth is frozen at RTL freeze (the floorplan
# document, "Outline").
set outline(column) 14.0
set outline(surface_west) 0.0
set outline(surface_east) [snap [expr {$outline(surface_west) + 16.72 + $outline(column)}] $site_width]
set outline(stage_west) [snap [expr {$outline(surface_east) + 16.72 + $outline(column)}] $site_width]
set outline(stage_east) [snap [expr {$outline(stage_west) + 8.36 + $outline(column)}] $site_width]
set outline(width) [snap [expr {$outline(stage_east) + 8.36}] $site_width]
set outline(frozen_width) 92.232
set outline(height) 94.500

# Macro places: master, index among its instances, x, y and orientation. Surface pair at the far
# edge (north-west), stage-buffer pair north-east, the corner-turn pair right under the stage
# buffers in their column.
set outline(surface_y) [snap [expr {$outline(height) - 42.0}] 0.048 down]
set outline(stage_y) [snap [expr {$outline(height) - 28.0}] 0.048 down]
set outline(cturn_y) [expr {$outline(stage_y) - 33.6}]
set outline(macros) [list \
    fakeram_256x64 0 $outline(surface_west) $outline(surface_y) MY \
    fakeram_256x64 1 $outline(surface_east) $outline(surface_y) R0 \
    fakeregfile_64x64 0 $outline(stage_west) $outline(stage_y) MY \
    fakeregfile_64x64 1 $outline(stage_east) $outline(stage_y) R0 \
    fakeregfile_128x64 0 $outline(stage_west) $outline(cturn_y) MY \
    fakeregfile_128x64 1 $outline(stage_east) $outline(cturn_y) R0]

# Every wire between the FFT column and the west of the partition turns under the corner-turn
# pair, so the rows there are kept soft-blocked, 6 um deep (west, south, east and north in um).
set outline(mouth_west) [expr {$outline(stage_west) - 1.08 - 2.0}]
set outline(mouth_east) [expr {$outline(stage_east) + 1.08}]
set outline(mouth_top) [expr {$outline(cturn_y) - 0.54}]
set outline(soft_blockages) [list [list $outline(mouth_west) [expr {$outline(mouth_top) - 6.0}] \
    $outline(mouth_east) $outline(mouth_top)]]

# South-edge pins, 2 um off the middle: the broadcast and scan to the west (last bit nearest the
# middle), the merger's ports to the east (first bit nearest the middle). The first bits of the
# east group can be moved west, beyond the broadcast and scan.
set outline(pins_west) {bc_valid bc_clear bc_i bc_q scan_en scan_in scan_out}
set outline(pins_east) {srf_req srf_addr srf_rdata srf_rexp pk_mant pk_exp pk_pass pk_lane pk_bin ctl_done}
set outline(pins_east_moved_west) 0
set outline(pin_pitch) 0.384

# Spare clusters: grid pitch and the ECO reach (the specification, "Spare cells")
set outline(spare_pitch) 30.0
set outline(spare_reach) 40.0

# Top
set outline(spine) 20.25
set outline(lower_row_lift) 0.0
set outline(top_spare_pitch) 40.0
set outline(top_spare_reach) 40.0
set outline(m8_period) 8.8
