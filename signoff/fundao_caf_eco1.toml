include = ["signoff/fundao_caf.limits.toml", "signoff/fundao_caf_power.toml", "signoff/fundao_caf_eco1_frozen.toml"]
name = "fundao_caf_eco1"
design = "designs/fundao_caf_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/fundao_caf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fundao_caf_eco1_shift.sdc"]

# Port budgets of the shift mode, and of the scan ports, as the constraints set them. The
# functional budgets of the data ports are the locked ones.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port is driven by a four-times buffer and loaded with 5 fF (the integration notes).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, and the ECO's new flops and the lockup latch join the chains on the routed top"

[files]
synth = "build/eco1/synth/fundao_caf.v"
def = "build/eco1/final.def"
gds = "build/eco1/fundao_caf.gds"

# Release 1.1 is an ECO on 1.0's routed top (make eco1): the patched RTL's changed cones, new
# registers hung on existing clock leaves and stitched into the chains, and a lockup latch on
# chain 19. Every cell of 1.0 keeps its place. The new flops are the clock tree's only new sinks,
# and the cells of the old cones that no longer drive anything are the only ones removed; both
# lists are written by the ECO and read here from signoff/fundao_caf_eco1_frozen.toml.
[frozen]
start = "build/fundao_caf/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional and scan ECO on the routed top of release 1.0; the partitions and the clock tree's buffers stay as they are"

# The partition is a hard block; its views come from its own flow (make views-lag_slice).
[[macro]]
name = "lag_slice"
lef = "build/lag_slice/lag_slice.lef"
gds = "build/lag_slice/lag_slice.gds"
lib = { slow = "build/lag_slice/lag_slice_slow.lib", typical = "build/lag_slice/lag_slice_typical.lib", fast = "build/lag_slice/lag_slice_fast.lib" }
report = "build/signoff/lag_slice/report.json"

# Crossings of the register port and the resets (the interface specification, Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_request", "u_regs.core_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.rst_n", "u_core_reset_sync.stage"]
reason = "the core reset pin is asynchronous and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.rst_n", "u_host_reset_sync.stage"]
reason = "the host reset pin is asynchronous and is released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_we", "u_regs.hold_wdata"]
reason = "the host side holds the access from the request's rise until the acknowledge, and the core side takes it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the core side holds the read data until the request falls, and the host side loads it only after the synchronized acknowledge rises"

# Structure
[[allow]]
what = "latch"
names = ["eco1_lockup"]
reason = "the lockup latch of chain 19, open while core_clk is low, between the last core flop and the first host flop"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low address bits are ignored (the interface specification, Register port)"

# ECO size, set before the first sign-off run from the first form of the patch: 968 cells of
# the changed cones, 98 new flops and the latch (1,067), with about a tenth more for the repair's
# buffers; no cell of 1.0 moves; the new cells' nets (about 1,100) and the nets that lose a pin
# to the removed cells (about 1,300), with a tenth more for repair. The patch that was kept
# reuses the nets of 1.0 that are proved equal, so it is about half that size.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2700
