# The top against a reference build of itself, for a metal-only ECO (make check-metal-only)
# The common settings with files of its own, because eq_cluster.toml names the build's own layout and
# an included file cannot be overridden. The layout under test is current_def, the build's own or an
# ECO's.
include = "signoff/eq_cluster.bumps.toml"
name = "eq_cluster-metal"
design = "design.json"

[vars]
reference = "build/reference/source/build"
current_def = "build/eq_cluster/final/eq_cluster.def"
current_gds = "build/eq_cluster/final/eq_cluster.gds"

[files]
synth = "build/eq_cluster/synth/eq_cluster.v"
def = "$current_def"
gds = "$current_gds"

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/abstract/eq_slice.lef"
gds = "build/eq_slice/final/eq_slice.gds"
lib = { slow = "build/eq_slice/abstract/eq_slice_slow.lib", typical = "build/eq_slice/abstract/eq_slice_typ.lib", fast = "build/eq_slice/abstract/eq_slice_fast.lib" }

[frozen]
start = "$reference/eq_cluster/final/eq_cluster.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only change moves wires and vias alone; it may rewire and clock spare cells, so the netlist and the clock tree are left to the equivalence check and the sign-off"
