# DEF and netlists of a layout stage for the checks that read neither database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXPORT_DB)

set dir $::env(EXPORT_DIR)
set stem [expr {[info exists ::env(EXPORT_NAME)] ? $::env(EXPORT_NAME) : [file rootname [file tail $::env(EXPORT_DB)]]}]
file mkdir $dir
write_def $dir/$stem.def
write_verilog -remove_cells [find_physical_only_masters] $dir/$stem.v

# The RTL ties the scan outputs low, while the layout drives them from the chains. The copy for
# the equivalence check therefore goes without them, as does its reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $dir/$stem.equiv.v
