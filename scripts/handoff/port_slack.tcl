# Worst setup and hold slack of each data port at each corner, for the hand-off's timing sessions

# Rows of port, direction, corner, setup and hold slack in ps (none where no constrained path passes), by
# port name. Inputs are timed from the port, outputs to it.
proc port_slack_rows {corners} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        lappend ports [list [get_full_name $port] input -from $port]
    }
    foreach port [all_outputs] {
        lappend ports [list [get_full_name $port] output -to $port]
    }
    set rows {}
    foreach entry [lsort -index 0 $ports] {
        lassign $entry name direction side port
        foreach corner $corners {
            set row [list $name $direction $corner]
            foreach delay {max min} {
                set worst ""
                foreach end [find_timing_paths $side $port -path_delay $delay -scenes $corner \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst eq ""} {
                    lappend row none
                } else {
                    lappend row [format %.3f $worst]
                }
            }
            lappend rows $row
        }
    }
    return $rows
}

proc write_port_slack {path corners} {
    set rows [port_slack_rows $corners]
    set channel [open $path w]
    puts $channel "port,direction,corner,setup_ps,hold_ps"
    foreach row $rows {
        puts $channel [join $row ,]
    }
    close $channel
    return [llength $rows]
}
