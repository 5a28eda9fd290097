# Release 1.5's change of function in spare cells (the gate list in eco/README.rst)
#
# Every signal is named by input pins of the synthesized netlist's logic cells, which the layout
# keeps; each gate is the unused spare of its kind nearest to the pins that it joins.

# Taps
# Each signal is a list of the synthesized netlist's load pins that carry it, written by
# eco/taps.py from eco/taps.txt.
source [flow_env ECO_TAPS]

# Pins that take a new term in place of their old net
set weak_pin [list _21795_ A1]
set status_pin [list _18160_ A2]
set id_pins [list _18080_ A2 A3]

proc pin_net {inst_name pin} {
  return [[[eco_inst $inst_name] findITerm $pin] getNet]
}

# Weak formation, where the record word's bit 58 is formed
lassign $weak_pin weak_cell weak_leg
lassign [pins_centre [concat $lag_flat $bin_flat [list $weak_cell/$weak_leg]]] x y
set not_below [pin_net $weak_cell $weak_leg]
set gate [nearest_spare NOR2x1_* $x $y]
move_pin $gate A [tap $lag_flat $x $y]
move_pin $gate B [tap $bin_flat $x $y]
set flat_n [spare_output $gate Y eco_flat_n]
lassign [pins_centre [list $weak_cell/$weak_leg]] x y
set gate [nearest_spare AND2x2_* $x $y]
move_pin $gate A $not_below
move_pin $gate B $flat_n
move_pin [eco_inst $weak_cell] $weak_leg [spare_output $gate Y eco_weak_n]

# WEAK_SEEN and its set, at the output stage beside the port register
lassign [anchor {u_merger.u_output.res_valid$}] x y
set flop [nearest_spare SDFHx1_* $x $y]
lassign [inst_centre $flop] x y
set seen_n [[$flop findITerm QN] getNet]
set gate [nearest_spare NAND2x1_* $x $y]
move_pin $gate A [tap $record_taken $x $y early]
move_pin $gate B [register_true {u_merger.u_output.res_data\[58\]}]
set set_n [spare_output $gate Y eco_set_n]

# Clears, in the register block: write 1 to bit 12, START, core reset
lassign [anchor {u_regs.access_rdata\[12\]}] x y
set start [register_true {u_regs.start$}]
set gate [nearest_spare AOI21x1_* $x $y]
move_pin $gate A1 [tap $write_strobe $x $y]
move_pin $gate A2 [tap $wdata_12 $x $y]
move_pin $gate B $start
set clear_n [spare_output $gate Y eco_clear_n]
lassign [inst_centre $gate] x y
set gate [nearest_spare NAND2x1_* $x $y]
move_pin $gate A $clear_n
move_pin $gate B [tap $core_reset_n $x $y]
set clear_local [spare_output $gate Y eco_clear_local]

# The clear runs about 140 um east to the output stage, beyond a NAND2x1's reach at the 320 ps
# slew limit, so the cluster's own BUFx4 drives it.
lassign [inst_centre $gate] x y
set buffer [nearest_spare BUFx4_* $x $y]
move_pin $buffer A $clear_local
set clear [spare_output $buffer Y eco_clear]

# Next state: set, or WEAK_SEEN held without a clear
lassign [inst_centre $flop] x y
set gate [nearest_spare OAI21x1_* $x $y]
move_pin $gate A1 $seen_n
move_pin $gate A2 $clear
move_pin $gate B $set_n
move_pin $flop D [spare_output $gate Y eco_seen_d]

# The read of WEAK_SEEN runs about 90 um west to the register block. The flop's QN keeps only
# the next-state gate and the chain's next SI, and the cluster's BUFx4 drives the run west.
lassign [inst_centre $flop] x y
set buffer [nearest_spare BUFx4_* $x $y]
move_pin $buffer A $seen_n
set seen_far [spare_output $buffer Y eco_seen_far_n]

# STATUS bit 12 read
# The decodes are taken inverted: the true STATUS word decode runs on M6 and M7 to the write
# side, and a tap on it would open those layers.
lassign $status_pin status_cell status_leg
lassign [pins_centre [concat $not_register_hit $not_status_word [list $status_cell/$status_leg]]] x y
set status_old [pin_net $status_cell $status_leg]
set gate [nearest_spare OR2x2_* $x $y]
move_pin $gate A [tap $not_register_hit $x $y slack]
move_pin $gate B [tap $not_status_word $x $y slack]
set status_n [spare_output $gate Y eco_status_n]
lassign [pins_centre [list $status_cell/$status_leg]] x y
set gate [nearest_spare OR2x2_* $x $y]
move_pin $gate A $status_n
move_pin $gate B $seen_far
set read_n [spare_output $gate Y eco_read_n]
set gate [nearest_spare AND2x2_* $x $y]
move_pin $gate A $status_old
move_pin $gate B $read_n
move_pin [eco_inst $status_cell] $status_leg [spare_output $gate Y eco_read12]

# ID bit 8
lassign $id_pins id_cell id_first id_second
lassign [pins_centre [list $id_cell/$id_first]] x y
set id_old [pin_net $id_cell $id_first]
set gate [nearest_spare AND2x2_* $x $y]
move_pin $gate A $id_old
move_pin $gate B [tap_inverted $not_id_word $id_word $x $y eco_not_id early]
set id_net [spare_output $gate Y eco_id8]
move_pin [eco_inst $id_cell] $id_first $id_net
move_pin [eco_inst $id_cell] $id_second $id_net
