# Power grid: M8 and M9 mesh fed at the bumps, M6 and M7 straps down to the slices' M5 pins,
# rails in the strips and channels

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Each pair of M6 straps straddles the slices' centre row (y = 88.56 um) every 10.8 um. The drop
# analysis sinks a slice's current at its centre height on every supply pin, so a strap there
# feeds each pin without a run along the pin's M5. M6 and M7 take their widest width, M8 and M9
# the widest that the kit allows (2 um), and the M8 pair straddles the centre row too.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 0.772
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.68
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0

# vias
# pdngen's own via arrays from V6 up break the kit's cut spacing, so those connections get a cut
# pitch that leaves the rule's space between cuts (45 nm on V6 and V7, 57 nm on V8).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 supply pins meet the M6 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells eq_slice -halo 1.0
add_pdn_connect -grid slices -layers {M5 M6}
