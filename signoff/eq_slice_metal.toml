# The slice against a reference build of itself, for a metal-only ECO (make check-metal-only)
# The limits with files of its own, because eq_slice.toml names the build's own layout and an
# included file cannot be overridden. The layout under test is current_def, the build's own or an
# ECO's.
include = "signoff/eq_slice.limits.toml"
name = "eq_slice-metal"
design = "designs/eq_slice.json"
patience = 4

[vars]
reference = "build/reference/source/build"
current_def = "build/eq_slice/final/eq_slice.def"
current_gds = "build/eq_slice/final/eq_slice.gds"

[files]
synth = "build/eq_slice/synth/eq_slice.v"
def = "$current_def"
gds = "$current_gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[frozen]
start = "$reference/eq_slice/final/eq_slice.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only change moves wires and vias alone; it may rewire and clock spare cells, so the netlist and the clock tree are left to the equivalence check and the sign-off"
