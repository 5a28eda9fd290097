# The metal-only ECO's routing wrap-up and timing, in the layout tool's own commands and options

proc eco_finish_route {} {
  return [finish_route]
}

proc eco_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

proc eco_worst_slack {type corner} {
  return [worst_slack $type -scene $corner]
}
