# Luganville-EQ cluster, top level with its spare cells: sign-off configuration
include = "signoff/eq_cluster.common.toml"
design = "design.json"

# GRAD_PEAK tied to zero (review row E3) must fail the bench
[[fault]]
patch = "tests/cases/eq_cluster_grad_peak_zero.patch"
fails = "bench"

[files]
synth = "build/eq_cluster/synth/eq_cluster.v"
def = "build/eq_cluster/final/eq_cluster.def"
gds = "build/eq_cluster/final/eq_cluster.gds"

# The slices with their spares: views from the slice's spare stage, whose LEF is the slice's own
[[macro]]
name = "eq_slice"
lef = "build/eq_slice/spare_abstract/eq_slice.lef"
gds = "build/eq_slice/final/eq_slice.gds"
lib = { slow = "build/eq_slice/spare_abstract/eq_slice_slow.lib", typical = "build/eq_slice/spare_abstract/eq_slice_typ.lib", fast = "build/eq_slice/spare_abstract/eq_slice_fast.lib" }

[frozen]
start = "build/eq_cluster/spare_stage/start.def"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
except = ["spare_*"]
reason = "the spare stage adds tied spare cells and their tie cells, all named spare_*, in free sites of the routed top after its ECO"
