# After the supply grid: SRAM landings, then pins
set hooks [file dirname [info script]]
source [file join $hooks landings.tcl]
source [file join $hooks pins.tcl]
