include = "signoff/sealskin_ofe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sealskin_ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sealskin_ofe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# drive and load at every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# shift mode keeps the functional budgets against the 10 ns tester clocks
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
