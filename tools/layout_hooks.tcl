# Settings of the layout tool's own, which the layout scripts source through FLOW_HOOKS.

# The repair's guard against crosstalk buffers every net into or over a hardened block: 4,513
# buffers at the first routed top, 12% of its cell area. No limit of the design asks for it,
# so it stays off.
set_signoff_parts -noise_cures 0

# An ECO repairs a few hundred cells on a routed top, where the repair's default trade of area
# for slack stops short of closing the new cones. Area counts for little there.
if {[info exists ::env(ECO_EDITS)]} {
  set_opt_config -area_per_period 20
}
