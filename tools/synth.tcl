# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC BOXES FILES...
# BOXES is a list of modules kept as black boxes, "" for none.

lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
set platform $env(PLATFORM_DIR)
file mkdir $out

set_thread_count 4

# slow corner, three thresholds, macros last (their order is the Makefile's)
read_liberty {*}$env(SLOW_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# DFFHQx4 has no scan twin, the small xp cells crowd the pins, and chains of the full-adder
# cell, whose carry output is weak, came out 130 ps slower after placement than estimated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQ* SDF* ICG* DHLx* DLLx*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top -unit_per_file]
foreach box $boxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources

# The SDC picks the speed grade from CAF_GRADE, and one it does not know would leave the design
# without a clock (the SDC's error is only a warning here), so the grade is checked first.
if {[info exists ::env(CAF_GRADE)] && $::env(CAF_GRADE) ni {"" 1024 1152}} {
    error "CAF_GRADE is $::env(CAF_GRADE), neither 1024 nor 1152"
}
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL instantiates stay, even where their enable is constant.
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/ends.rpt
report_checks -path_count 4 > $out/paths.rpt
