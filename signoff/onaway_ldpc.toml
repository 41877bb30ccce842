include = "signoff/onaway_ldpc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/onaway_ldpc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/onaway_ldpc/base/6_final.odb"
gds = "build/flow/results/asap7/onaway_ldpc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"
