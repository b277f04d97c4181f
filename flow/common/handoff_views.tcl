# Netlist with supply pins and extracted parasitics of a final database, for the chip

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

file mkdir [file dirname $::env(HANDOFF_NETLIST)]
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)

# The kit's rules hold a single density model, which is the one RC corner that every timing corner
# reads. Stop if the kit ever offers more, since the hand-off would then miss corners.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
close $rules
if {$models != 1} {
  error "$::env(RCX_RULES) holds $models density models; write one SPEF for each"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
