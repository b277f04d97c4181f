# Worst setup slack (slow corner) and hold slack (fast corner) of every endpoint, on the database's
# own extraction, for an ECO's before-and-after comparison

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLACK_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLACK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(SLACK_OUT) w]
foreach {delay scene} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e6] {
    puts $out [format "%s %s %.2f %s" $delay [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $out
