# One hand-off SDC read alone with the hand-off netlist, parasitics and Liberty views at SS and FF,
# in the layout tool's timer or in OpenSTA, with nothing of the sign-off command's and no CAF_
# variable. Fails on any warning or error from the start of the SDC on, on a reference pin that is
# missing or sees no arrival of its clock, and on a port delay of such a clock that lost its
# reference pin. Writes the worst setup and hold slack of each port at each corner.
#   READ_SDC, READ_NETLIST, READ_TOP       the SDC, the netlist and its top module
#   READ_SPEF_SLOW, READ_SPEF_FAST         the parasitics of each corner
#   READ_LIBS_SLOW, READ_LIBS_FAST         the Liberty files of each corner
#   READ_SLACK                             the port slack table to write (CSV)
# The last line is PASS or FAIL: reason; exit 1 on a fail, 2 where the read cannot run.

source [file join [file dirname [info script]] port_slack.tcl]

proc cannot_run {reason} {
    puts "FAIL: cannot run, $reason"
    exit 2
}

proc fail {reasons} {
    foreach reason $reasons {
        puts "  $reason"
    }
    puts "FAIL: [lindex $reasons 0]"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
    return $::env($name)
}

set sdc [setting READ_SDC]
set netlist [setting READ_NETLIST]
set top [setting READ_TOP]
set slack_table [setting READ_SLACK]
set corners {slow fast}
foreach corner $corners {
    set spef($corner) [setting READ_SPEF_[string toupper $corner]]
    set libs($corner) [setting READ_LIBS_[string toupper $corner]]
}
foreach file [concat $sdc $netlist $spef(slow) $spef(fast) $libs(slow) $libs(fast)] {
    if {![file readable $file]} {
        cannot_run "no file $file"
    }
}

# The file must stand alone: no helper loaded and no variable that it could lean on.
foreach name [array names ::env CAF_*] {
    unset ::env($name)
}
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $command]]} {
        cannot_run "$command is defined before the SDC is read"
    }
}

# Design
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $netlist
if {![link_design $top]} {
    cannot_run "$top does not link"
}
foreach corner $corners {
    read_spef -corner $corner $spef($corner)
}

# Nothing is timed before the SDC: OpenSTA keeps the output loads of a session timed before
# set_load, which moved the top's output slacks by 21 ps there.

# Everything the timer reports from here on is kept, and a single warning or error fails the read.
set ::session_text ""
proc quietly {body} {
    sta::redirect_string_begin
    catch {uplevel 1 $body} result options
    append ::session_text [sta::redirect_string_end]
    return -options $options $result
}

proc report_text {body} {
    sta::redirect_string_begin
    catch {uplevel 1 $body} result options
    set text [sta::redirect_string_end]
    append ::session_text $text
    if {[dict get $options -code]} {
        return -options $options $result
    }
    return $text
}

proc timer_warnings {} {
    return [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $::session_text]
}

puts "reading $sdc"
if {[catch {quietly { read_sdc $sdc }} message]} {
    puts $::session_text
    set warnings [timer_warnings]
    set first [expr {[llength $warnings] ? "[string trim [lindex $warnings 0]], and the read" : "the read"}]
    fail [concat [list "$sdc: $first stops ($message)"] $warnings]
}
puts $::session_text

# Reference pins: each must name one pin that its clock reaches, propagated, at every corner.
set channel [open $sdc]
set text [read $channel]
close $channel
set faults {}
set references [regexp -all -inline {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $text]
if {![llength $references]} {
    lappend faults "$sdc names no reference pin"
}
foreach {match clock pattern} $references {
    set pins [quietly { get_pins -quiet $pattern }]
    if {[llength $pins] != 1} {
        lappend faults "reference pin {$pattern} of $clock matches [llength $pins] pins"
        continue
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        lappend faults "$clock is not propagated, so its reference pin would see no tree"
    }
    foreach corner $corners {
        set report [report_text { report_arrival -scene $corner -digits 3 $pins }]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            lappend faults "reference pin {$pattern} sees no rising arrival of $clock at $corner"
            continue
        }
        puts [format "reference %s %s at %s: rising arrival %.3f:%.3f ps" $clock $pattern $corner $early $late]
    }
}

# Every port delay of a referenced clock, as the timer holds it, keeps its reference pin.
set written [file join [file dirname $slack_table] [file rootname [file tail $slack_table]].written.sdc]
quietly { write_sdc -no_timestamp $written }
set channel [open $written]
set held [read $channel]
close $channel
set referenced [lsort -unique [lmap {match clock pattern} $references {set clock}]]
set delays 0
foreach line [split $held "\n"] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> kind clock]} {
        continue
    }
    if {$clock in $referenced} {
        incr delays
        if {![string match "*-reference_pin*" $line]} {
            lappend faults "a $kind delay of $clock lost its reference pin: $line"
        }
    }
}
puts "port delays with a reference pin: $delays"

set rows [quietly { write_port_slack $slack_table $corners }]
puts "port slack: $rows rows in $slack_table"

set warnings [timer_warnings]
if {[llength $warnings]} {
    set faults [concat [list "[llength $warnings] timer warnings after the SDC was read, the first:\
        [string trim [lindex $warnings 0]]"] $warnings $faults]
}
if {[llength $faults]} {
    fail $faults
}
puts PASS
exit 0
