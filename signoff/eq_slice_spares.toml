# Luganville-EQ slice partition with its spare cells: sign-off configuration
include = "signoff/eq_slice.toml"

# The spare stage is checked against its own start in signoff/eq_slice_spare_stage.toml. The level as a whole is
# held to release 5.0's files by make check-release50 (runs/release-5.0.sha256).
