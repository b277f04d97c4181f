# Luganville-EQ slice partition: sign-off configuration
include = "signoff/eq_slice.limits.toml"
design = "designs/eq_slice.json"
patience = 4

[files]
synth = "build/eq_slice/synth/eq_slice.v"
def = "build/eq_slice/final/eq_slice.def"
gds = "build/eq_slice/final/eq_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# A bench of the slice alone, which checks grad_valid and grad_out at its ports, where the
# cluster's bench cannot look
[[extra_bench]]
top = "eq_slice_tb"
files = ["tb/eq_tb_pkg.sv", "tb/eq_slice_checker.sv", "tb/eq_slice_assertions.sv",
  "tb/eq_slice_tb.sv"]
plusargs = ["+test=ports"]

# Port budgets, one set for all eight positions (specification, Port budgets)
[[timing.port]]
name = "window_in*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"
