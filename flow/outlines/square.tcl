# Square derivative (release 2.1): partition 64.044 x 136.080 um, die about 295.9 x 296.2 um

set outline(name) square
set outline(partition_build) lag_slice_tall
set outline(top_build) fundao_caf_square

# Partition
# 1,186 sites by 504 rows, the base's area. The macros stand in two columns against the west and
# east edges, from the spine edge outwards corner-turn bank, stage buffer and surface bank,
# abutting and flush with the far edge (the floorplan document, "Tall partition").
set outline(width) [expr {1186 * $site_width}]
set outline(frozen_width) 64.044
set outline(height) 136.08

# The kit's macros have their pins on the west edge, so the west column is mirrored (MY) and
# both pin faces look into the logic column between the two. Macros sit on the site grid, so the
# east column stands up to 0.02 um short of the edge.
set outline(surface_y) [snap [expr {$outline(height) - 42.0}] 0.048 down]
set outline(stage_y) [snap [expr {$outline(surface_y) - 28.0}] 0.048 down]
set outline(cturn_y) [expr {$outline(stage_y) - 33.6}]
set outline(surface_east) [snap [expr {$outline(width) - 16.72}] $site_width down]
set outline(regfile_east) [snap [expr {$outline(width) - 8.36}] $site_width down]
set outline(macros) [list \
    fakeram_256x64 0 0.0 $outline(surface_y) MY \
    fakeram_256x64 1 $outline(surface_east) $outline(surface_y) R0 \
    fakeregfile_64x64 0 0.0 $outline(stage_y) MY \
    fakeregfile_64x64 1 $outline(regfile_east) $outline(stage_y) R0 \
    fakeregfile_128x64 0 0.0 $outline(cturn_y) MY \
    fakeregfile_128x64 1 $outline(regfile_east) $outline(cturn_y) R0]

# The lanes lie straight south of the logic column, so no wire has to turn under a macro.
set outline(soft_blockages) {}

# South-edge pins: the merger's 113 pins need 45 um at 0.384 um, and only 32 um lie east of the
# middle, so its first 45 bits go west, beyond the broadcast and scan. Each side then holds 68
# pins and ends about 4.3 um from its corner.
set outline(pins_west) {bc_valid bc_clear bc_i bc_q scan_en scan_in scan_out}
set outline(pins_east) {srf_req srf_addr srf_rdata srf_rexp pk_mant pk_exp pk_pass pk_lane pk_bin ctl_done}
set outline(pins_east_moved_west) 45
set outline(pin_pitch) 0.384

# Spare clusters
set outline(spare_pitch) 30.0
set outline(spare_reach) 40.0

# Top
# The spine is sized from the top's placed cell area at 45% on the full die width, with the halos
# of both partition rows, in whole rows, and never under the buses' floor of 20 um (the top
# floorplan document, "Square derivative"). The cell area is that of the derivative's first placement
# (run record 39), which a spine of 24.03 um gave.
set outline(spine_cell_area) 2860.3
set outline(die_width) [expr {2 * 5.0 + 4 * $outline(width) + 3 * 9.9}]
set outline(spine) [expr {max(20.0, [snap [expr {$outline(spine_cell_area) / (0.45 * $outline(die_width)) + 2 * 1.08}] $row_height])}]

# The partitions' pins need an M6 track crossing them 27 to 57 nm inside the spine edges
# (floorplan.tcl). At the sizes above the lower row's track lay 24 nm in, so the lower row stands
# two rows above the die edge, which gives 40 nm there and 32 nm at the upper row.
set outline(lower_row_lift) 0.54
set outline(top_spare_pitch) 40.0
set outline(top_spare_reach) 40.0
set outline(m8_period) 8.8
