# eq_cluster synthesis with the slices as hard macros (make DESIGN=eq_cluster synth)

set_thread_count $::env(NUM_CORES)

# Slow corner, with the slice's own view last, as macros must come. Scan flops and clock gates
# are left to the layout.
set libraries {}
foreach file $::env(SLOW_LIB_FILES) {
  if {[file exists $file]} {
    lappend libraries $file
  }
}
read_liberty -dont_use [concat $::env(DONT_USE_CELLS) SDF* ICG*] {*}$libraries
set slice_view [llength [lsearch -all -glob $libraries */eq_slice_*.lib]]
read_lef $::env(TECH_LEF) $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  }
}

# Registers pair by name with the RTL, and none is joined or dropped as constant, so that the
# sign-off's RTL check can follow them. No register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Until the slice has an abstract, it is a black box from its RTL ports.
set sources $::env(VERILOG_FILES)
if {!$slice_view} {
  puts "cluster_synth: no Liberty view of eq_slice, so it is a black box without timing"
  lappend sources $::env(PROJECT_ROOT)/rtl/eq_slice.sv
  read_rtl -blackbox eq_slice
}
read_rtl -top eq_cluster -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize
report_results
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_checks -path_count 20 -group_path_count 5 > $::env(REPORTS_DIR)/synth_timing.txt

write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/1_2_yosys.sdc
