include = ["signoff/fundao_caf.limits.toml", "signoff/fundao_caf_power.toml"]
design = "designs/fundao_caf.json"

# The 1.024 GHz grade: CAF_GRADE picks its period in the SDC (the specification, Speed grade).
[[mode]]
name = "func"
sdc = ["constraints/fundao_caf_func.sdc"]
vars = { CAF_GRADE = "1024" }

[[mode]]
name = "shift"
sdc = ["constraints/fundao_caf_shift.sdc"]
vars = { CAF_GRADE = "1024" }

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
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[files]
synth = "build/synth/fundao_caf/fundao_caf.v"
def = "build/fundao_caf/final.def"
gds = "build/fundao_caf/fundao_caf.gds"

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
reason = "request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer; the host reset drops the request and leaves the acknowledge's synchronizer alone, the core reset leaves the request's synchronizer and the acknowledge alone, so each level stays until the other side has answered it, across a reset of either domain"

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
names = ["scan_lockup"]
reason = "the lockup latch of chain 19, open while core_clk is low, between the last core flop and the first host flop (the DFT document, Lockup latch)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low address bits are ignored (the interface specification, Register port)"

# Release 1.2's power goal, set before the first gated run from the baseline (run 18) and the
# gating plan: the predicted figure plus a tenth of the predicted saving (the power budget).
[[goal]]
figure = "power_mw"
max = 160.0
