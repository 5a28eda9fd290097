# Scan chains of a placed database: netlist for simulation and a table of the traced chains

set db_file $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set partition_table [expr {[info exists ::env(SCAN_PARTITION_CHAINS)] ? $::env(SCAN_PARTITION_CHAINS) : ""}]

read_db $db_file
set block [ord::get_db_block]

# Whole chains of the partition, for a level that instantiates it: length and inversions.
set partition_chains [dict create]
if {$partition_table ne ""} {
    set table [open $partition_table]
    foreach line [split [read $table] "\n"] {
        if {[regexp {^(\d+)\t\S+\t\S+\t(\d+)\t(\d+)\t[^\t]*\t-$} $line -> chain length inversions]} {
            dict set partition_chains $chain [list $length $inversions]
        }
    }
    close $table
}

proc bus_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return block
    }
    if {[regexp {^SDF} $name]} {
        return scan
    }
    if {[regexp {^(BUF|CKBUF|HB\d)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^DLL} $name]} {
        return lockup
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every chain element that a net reaches through buffers and inverters: a scan flop's SI, a
# lockup latch's D (a latch open while its clock is low), a partition's scan input or a scan
# output port, each with the inversions on the way.
proc chain_loads {net inverted {seen {}}} {
    set loads {}
    if {$net eq "NULL" || $net eq ""} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [cell_kind [$inst getMaster]] {
            scan {
                if {$pin eq "SI"} {
                    lappend loads [list flop $inst $inverted]
                }
            }
            block {
                if {[string match {scan_in*} $pin]} {
                    lappend loads [list block $iterm $inverted]
                }
            }
            lockup {
                if {$pin eq "D"} {
                    lappend loads [list lockup $inst $inverted]
                }
            }
            buffer -
            inverter {
                if {[lsearch -exact $seen $inst] >= 0} {
                    continue
                }
                lappend seen $inst
                set flip [expr {[cell_kind [$inst getMaster]] eq "inverter"}]
                lappend loads {*}[chain_loads [output_net $inst] [expr {$inverted ^ $flip}] $seen]
            }
        }
    }
    return $loads
}

# chains
set inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match {scan_in\[*\]} [$bterm getName]]} {
        lappend inputs [list [bus_index [$bterm getName]] $bterm]
    }
}
set inputs [lsort -integer -index 0 $inputs]

set on_chain [dict create]
set lockups [dict create]
set scan_chain_flops [dict create]
set table [open [file join $out chains.tsv] w]
set order [open [file join $out chain_flops.tsv] w]
puts $table "chain\tscan_in\tscan_out\tlength\tinversions\tpath\tproblem"
set faults 0

foreach pair $inputs {
    lassign $pair chain bterm
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set path {}
    set segment 0
    set end "-"
    set problem "-"

    # Each step takes the one element that the net reaches. A net that reaches none or several
    # ends the chain there with a problem, so that a fault is named where it is.
    while {1} {
        set loads [chain_loads $net 0]
        if {[llength $loads] != 1} {
            set problem [expr {[llength $loads] == 0 ? "open after $length flops" \
                : "net [$net getName] reaches [llength $loads] chain elements"}]
            break
        }
        lassign [lindex $loads 0] kind item inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $item
            break
        }
        # A lockup latch passes the bit within the shift cycle, so it adds no length.
        if {$kind eq "lockup"} {
            dict set lockups [$item getName] $chain
            lappend path "top $segment" "lockup [$item getName]"
            set segment 0
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$item getName]]} {
                set problem "flop [$item getName] is reached twice"
                break
            }
            dict set on_chain [$item getName] $chain
            dict lappend scan_chain_flops $chain $item
            puts $order "$chain\t$length\t[$item getName]\t$inversions"
            incr length
            incr inversions
            incr segment
            set net [[$item findITerm QN] getNet]
            continue
        }

        # through a partition: its own chain of the same bus bit
        set inst [$item getInst]
        set bit [bus_index [[$item getMTerm] getName]]
        if {![dict exists $partition_chains $bit]} {
            set problem "no traced chain $bit for [$inst getName]"
            break
        }
        lassign [dict get $partition_chains $bit] inner_length inner_inversions
        lappend path "top $segment" "[$inst getName] $inner_length"
        set segment 0
        incr length $inner_length
        incr inversions $inner_inversions
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
    lappend path "[expr {$partition_table eq {} ? {flops} : {top}}] $segment"
    if {$problem eq "-" && $end ne "scan_out\[$chain\]"} {
        set problem "ends at $end"
    }
    if {$problem ne "-"} {
        incr faults
    }
    puts $table "$chain\t[$bterm getName]\t$end\t$length\t$inversions\t[join $path {, }]\t$problem"
}
close $order

# scan flops that no chain reaches, and plain flops
set off_chain 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF} $name] && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
        if {$off_chain <= 20} {
            puts $table "#\toff chain\t[$inst getName]"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![dict exists $lockups [$inst getName]]} {
        incr plain
        puts $table "#\tplain\t[$inst getName]\t$name"
    }
}
puts $table "#\tscan flops\t[dict size $on_chain] on chains, $off_chain off"
puts $table "#\tplain flops and latches\t$plain"
close $table
puts "scan trace: [llength $inputs] chains, $faults with problems, [dict size $on_chain] scan flops on chains, $off_chain off"

# A fault for the simulation to find, put in after the trace: the edit sees the flops of each
# chain in shift order in scan_chain_flops.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# netlist
# Physical-only cells have no function and no model, so they are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out netlist.v]
