# Luganville-EQ cluster, top level with its spare cells: sign-off configuration
include = "signoff/eq_cluster.bumps.toml"
design = "design.json"


# GRAD_PEAK tied to zero (review row E3) must fail the bench
[[fault]]
patch = "tests/cases/eq_cluster_grad_peak_zero.patch"
fails = "bench"

# BLOCK_DONE set by a change of the count qualified by the slave's view of the core reset in place
# of init_done (review row B3) must fail the bench
[[fault]]
patch = "tests/cases/eq_cluster_events_core_reset.patch"
fails = "bench"

# A read always granted before a write that waits with it must fail the bench
[[fault]]
patch = "tests/cases/eq_axi_slave_read_first.patch"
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

# The spare stage is checked against its own start in signoff/eq_cluster_spare_stage.toml. The level as a whole is
# held to release 5.0's files by make check-release50 (runs/release-5.0.sha256).
