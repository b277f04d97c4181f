# Abstract views of the placed block for the top

# One corner a session, since with several loaded every view gets the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]

foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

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
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
