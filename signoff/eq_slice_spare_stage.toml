# Luganville-EQ slice partition, its spare stage against the routed database it started from
# (make signoff runs it with --only frozen)
include = "signoff/eq_slice.toml"

[frozen]
start = "build/eq_slice/spare_stage/start.def"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
except = ["spare_*"]
reason = "the spare stage adds tied spare cells and their tie cells, all named spare_*, in free sites of the routed slice"
