# gatesyn script for one level of the design; tools.mk hands it the settings in the environment

set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written, so that sign-off's comparison with the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top $design $::env(RTL_FILES)

# constraints; the SDC sources the sign-off helper for its port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -goal speed -stages $out/stages

write_netlist $out/$design.v
write_register_record $out/$design.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
