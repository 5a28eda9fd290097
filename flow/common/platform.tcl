# Kit, libraries and settings shared by the levels

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The layout tool's own commands, as procedures of the make include's file
if {[flow_env FLOW_COMMANDS] ne ""} {
    source [flow_env FLOW_COMMANDS]
}

set platform [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME] platforms asap7]]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# technology, cells of three thresholds, macros
proc read_kit_lef {} {
    global platform macro_masters
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro $macro_masters {
        read_lef [file join $platform lef $macro.lef]
    }
}

# slow corner, in the Makefile's order
proc read_slow_liberty {} {
    foreach lib [flow_env SLOW_LIBS] {
        read_liberty $lib
    }
}

# slow and fast corners, each with its cells and the macros' typical views
proc read_corner_liberty {} {
    define_corners slow fast
    foreach lib [flow_env SLOW_LIBS] {
        read_liberty -corner slow $lib
    }
    foreach lib [flow_env FAST_LIBS] {
        read_liberty -corner fast $lib
    }
}

# Wire values of the kit, and cells that no step may choose.
proc set_layout_rules {} {
    global platform
    source [file join $platform setRC.tcl]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHLx* DLLx*}
}

proc snap {value pitch {direction up}} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {round($steps) * $pitch}]
}

# Instances of a master, in name order.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

# Database and DEF of a finished stage.
proc save_stage {out stage} {
    write_db [file join $out $stage.odb]
    write_def [file join $out $stage.def]
}

# Settings that belong to the layout tool alone come from the make include, where it gives them.
proc apply_flow_hooks {} {
    set hooks [flow_env FLOW_HOOKS]
    if {$hooks ne ""} {
        source $hooks
    }
}

# The outline's settings: sizes, macro and pin places, spine and spare grids (base or square)
set outline_file [file join $root flow outlines [flow_env CAF_OUTLINE base].tcl]
if {![file exists $outline_file]} {
    error "no outline settings $outline_file"
}
source $outline_file
