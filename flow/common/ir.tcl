# Static IR drop of the block at the typical corner

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IR_PARASITICS)] && $::env(IR_PARASITICS) eq "extracted"} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(IR_DIR)/ir.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
# Every input toggles in one cycle of five, a little above the equalizer's random samples on
# average once the quiet control ports are counted in.
set_power_activity -input -activity 0.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(TC_VOLTAGE)
set report [open $::env(IR_REPORT) w]
# The parent feeds the M5 supply pins along their whole length.
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources $::env(IR_DIR)/$net.sources
  set feed [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$box yMin] / double($dbu) + 0.27}]} {$y < [$box yMax] / double($dbu)} \
            {set y [expr {$y + 0.54}]} {
          puts $feed "$x,$y,0.54,$volts"
        }
      }
    }
  }
  close $feed
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(IR_DIR)/$net.voltage.csv
  }
  puts $text
  regexp {Worstcase IR drop: *(\S+)} $text -> drop
  puts $report [format "%-4s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1000}] \
    [expr {100 * $drop / $supply}] $supply]
}
close $report
