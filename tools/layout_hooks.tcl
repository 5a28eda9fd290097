# Settings of the layout tool's own, which the layout scripts source through FLOW_HOOKS.

# The repair's guard against crosstalk buffers every net into or over a hardened block: 4,513
# buffers at the first routed top, 12% of its cell area. No limit of the design asks for it,
# so it stays off.
set_signoff_parts -noise_cures 0
