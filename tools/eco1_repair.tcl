# laypnr repair of the new cells in ECO 1 (sourced by flow/eq_cluster_eco1/place.tcl and repair.tcl)

# No cell moves and no buffer removal: laypnr otherwise moves old cells along late paths and off
# sagging rails, and removes old buffers, which dont_touch does not stop.
proc eco1_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves
}

proc eco1_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_buffer_removal -skip_cell_moves
}
