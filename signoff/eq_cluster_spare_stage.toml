# Luganville-EQ cluster, the top's spare stage against the routed database it started from
# (make signoff runs it with --only frozen)
# The common settings with files of its own, because eq_cluster.toml names the slice's views
# without spares and an included file cannot be overridden.
include = "signoff/eq_cluster.bumps.toml"
design = "design.json"

[files]
synth = "build/eq_cluster/synth/eq_cluster.v"
def = "build/eq_cluster/final/eq_cluster.def"
gds = "build/eq_cluster/final/eq_cluster.gds"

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
