# Luganville-EQ slice partition with its spare cells: sign-off configuration
include = "signoff/eq_slice.toml"

# Release 3.1 as rebuilt by make release31-reference
[vars]
release31 = "build/release31/source/build"

# The spare stage is checked against its own start in signoff/eq_slice_spare_stage.toml.
[frozen]
start = "$release31/eq_slice/final/eq_slice.def"
keep = ["ports", "pins", "outline"]
reason = "release 4.0 lays the slice out anew for 900 ps and must drop into the place of release 3.1's slice, so its ports, pin shapes and outline are held to release 3.1's final slice"
