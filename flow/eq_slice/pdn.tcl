# eq_slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, whose M5 straps and ring are the supply pins that the top joins from above
#
# M4 carries only the ring's rows. Inside the core an M4 strap cuts the M2-to-M5 stacks of the
# rails within half a micron of it, and the grid generator leaves those rails unfed.
#
# Each rail reaches M5 through a stack whose M4-to-M5 via has a single cut, about 19 ohm in all,
# so the static drop follows the current per stack. Straps 1.62 um apart hold the slice's worst rail
# to 0.14% (release 5.0's sign-off) against its share of 0.3% of the 2% per rail; the top holds the
# other 1.7%. Wider straps gave the stack more cuts but crowded M3 and M5 for little gain.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.62 -offset 0.81 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs: the M5 straps that cross each one meet its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
