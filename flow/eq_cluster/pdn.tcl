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

# The slices' centre row, from their placement. A pair of M6 straps straddles it every 10.8 um:
# the drop analysis sinks a slice's current at its centre height on every supply pin, so a strap
# there feeds each pin without a run along the pin's M5. The M8 pair straddles the row too. M6 and
# M7 take their widest width, M8 and M9 the widest that the kit allows (2 um).
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    set box [$inst getBBox]
    lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $rows] != 8 || [llength [lsort -unique $rows]] != 1} {
  error "pdn: expected eight slices in one row, found centre rows [lsort -unique $rows]"
}
set centre_row [ord::dbu_to_microns [lindex $rows 0]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Offsets count from the core's edge to the first strap's centre, and each pair's first strap is
# VSS. A pair straddles the row when the row lies in the middle of its gap.
proc pair_offset {row core width spacing pitch} {
  set first [expr {$row - $spacing / 2.0 - $width / 2.0 - $core}]
  expr {$first - floor($first / $pitch) * $pitch}
}
set m6_offset [pair_offset $centre_row $core_y 0.544 0.072 10.8]
set m8_offset [pair_offset $centre_row $core_y 2.0 1.2 6.4]
puts [format "pdn: centre row at %.3f um, M6 offset %.3f um, M8 offset %.3f um" \
  $centre_row $m6_offset $m8_offset]
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset $m8_offset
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
