include = "signoff/lag_slice.limits.toml"
design = "designs/lag_slice.json"

# The 1.024 GHz grade: CAF_GRADE picks its period and port budgets in the SDC (the specification, Speed grade).
[[mode]]
name = "func"
sdc = ["constraints/lag_slice_func.sdc"]
vars = { CAF_GRADE = "1024" }

[[mode]]
name = "shift"
sdc = ["constraints/lag_slice_shift.sdc"]
vars = { CAF_GRADE = "1024" }

# Partition budgets, as derived in the floorplan document
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.41]

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.41]

[[timing.port]]
name = "rep_in_*"
input_ns = [-0.04, 0.43]

[[timing.port]]
name = "rep_out_*"
output_ns = [0.0, 0.53]

[[timing.port]]
name = "srf_req"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "srf_addr*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "srf_rdata*"
output_ns = [0.0, 0.62]

[[timing.port]]
name = "srf_rexp*"
output_ns = [0.0, 0.62]

[[timing.port]]
name = "pk_*"
output_ns = [0.0, 0.62]

[[timing.port]]
name = "ctl_*"
output_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Every port is driven and loaded by a neighbour or the spine.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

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
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

[files]
synth = "build/synth/lag_slice/lag_slice.v"
def = "build/lag_slice/final.def"
gds = "build/lag_slice/lag_slice.gds"

# Release 1.2's power goal, set before the first gated run from the baseline (run 18) and the
# gating plan: the predicted figure plus a tenth of the predicted saving (the power budget).
[[goal]]
figure = "power_mw"
max = 19.3
