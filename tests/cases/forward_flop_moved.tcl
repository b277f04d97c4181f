# Test input of the floorplan rules: the master port's flop u_forward.done moved 30 um west, out of
# the east half of slice 7, once the DEF is read. Only the master port register rule must fail.
set fault_block [ord::get_db_block]
set fault_flop ""
foreach inst [$fault_block getInsts] {
  if {[string match {u_forward.done$*} [$inst getName]]} {
    set fault_flop $inst
  }
}
lassign [$fault_flop getLocation] fault_x fault_y
$fault_flop setLocation [expr {$fault_x - 30 * [$fault_block getDbUnitsPerMicron]}] $fault_y
