# Release 2.1's slice against release 2.0's, rebuilt from commit de40412 (make check-metal-only)
include = "signoff/eq_slice.toml"
name = "eq_slice-metal"

[frozen]
start = "build/reference/eq_slice.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
  "V9", "Pad"]
reason = "only the M4 of the supply landings on the SRAM pins may change"
