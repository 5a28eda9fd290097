# Reads one Liberty view back in a fresh session and checks that its cell has pins and timing arcs

set file $::env(LIBERTY_FILE)
set cell $::env(LIBERTY_CELL)
read_liberty $file

if {[llength [get_lib_cells -quiet */$cell]] != 1} {
  error "read_liberty: $file has no cell $cell"
}
with_output_to_variable report { report_lib_cell $cell }
set pins [regexp -all -line {^ \S+ (input|output|inout) ?} $report]
set arcs [regexp -all -line {^ \S+ -> \S+$} $report]
if {$pins == 0 || $arcs == 0} {
  error "read_liberty: $cell in $file has $pins signal pins and $arcs timing arcs"
}
puts "read_liberty: $file, cell $cell, $pins signal pins, $arcs timing arcs"
