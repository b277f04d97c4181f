# Netlist and estimated parasitics of a placed level, laid out as the sign-off writes a routed one

# The libraries set the units of the wire values.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set dir $::env(VIEW_DIR)
file mkdir $dir/layout $dir/parasitics

# Taps and fill have no timing, so they stay out of the netlist as they do in the flow's exports.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match "ENDCAP*" [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/layout/final.v

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $dir/parasitics/estimate.spef
foreach corner $::env(VIEW_CORNERS) {
  file copy -force $dir/parasitics/estimate.spef $dir/parasitics/$corner.spef
}
file delete $dir/parasitics/estimate.spef
puts "views of [[ord::get_db_block] getName] written to $dir"
