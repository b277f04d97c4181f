# Abstract views of the block for the top, from a placed or a routed database

# One corner a session, since with several loaded every view gets the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)
set database [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set routed [expr {[info exists ::env(ABSTRACT_PARASITICS)] && $::env(ABSTRACT_PARASITICS) eq "extracted"}]
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]

foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $database

# The functional SDC without set_driving_cell, which the timing model would count into every arc
set source [open $::env(SDC_FILE)]
set lines [lmap line [split [read $source] "\n"] {
  expr {[string match "set_driving_cell *" [string trim $line]] ? [continue] : $line}
}]
close $source
set sdc $dir/$design.abstract.sdc
set copy [open $sdc w]
puts $copy [join $lines "\n"]
close $copy

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  read_sdc $sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "typ"} {
  source [file join [file dirname [info script]] abstract_lef.tcl]
}
