# Report of a layout stage after placement: timing at both corners, the clock tree, cells and area

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set dir $::env(STAGE_DIR)
file mkdir $dir
set corners $::env(CORNERS)

# Routed stages are extracted; earlier ones are estimated with the clock wires on M5, as the tree
# step saw them.
if {[env_var_equals STAGE_PARASITICS extracted]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $dir/stage.spef
  foreach corner $corners {
    read_spef -corner $corner $dir/stage.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set summary [open $dir/report.txt w]
proc row {label value} {
  upvar summary summary
  puts $summary [format "%-48s %s" $label $value]
}

# timing
proc failing_ends {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 -format end
  }
  llength [lsearch -all [split $text "\n"] *VIOLATED*]
}
foreach corner $corners {
  row "setup WNS $corner (ps)" [format %.1f [worst_slack -max -scene $corner]]
  row "setup TNS $corner (ps)" [format %.1f [total_negative_slack -max -scene $corner]]
  row "setup failing endpoints $corner" [failing_ends $corner max]
  row "hold WNS $corner (ps)" [format %.1f [worst_slack -min -scene $corner]]
  row "hold TNS $corner (ps)" [format %.1f [total_negative_slack -min -scene $corner]]
  row "hold failing endpoints $corner" [failing_ends $corner min]
}

set block [ord::get_db_block]

# Clock arrival at each register, midway between its early and late arrival
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates [get_pins "[$inst getName]/CLK"]
  }
}

# Registers that a port reaches, or that reach a port
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  lappend port_registers [[sta::sta_to_db_pin $pin] getInst]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    lappend port_registers [$db_pin getInst]
  }
}
set port_registers [lsort -unique $port_registers]

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}

foreach corner $corners {
  set arrivals {}
  foreach pin $registers {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      dict set arrivals $pin $time
    }
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  row "registers timed $corner" [llength $times]
  row "clock arrival $corner: mean, least, most (ps)" [format "%.1f, %.1f, %.1f" $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin time} $arrivals {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst in $port_registers} {
      incr count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
  }
  row "port registers $corner, farthest from mean (ps)" [format "%d, %.1f at %s" $count $worst $worst_pin]
  # gates of other clocks (axi_clk at the top) give no clk arrival and are left out
  set gate_times {}
  foreach pin $gates {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend gate_times $time
    }
  }
  if {[llength $gate_times]} {
    row "clock gate arrival $corner: least, most (ps)" [format "%.1f, %.1f" \
      [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
  }
  foreach pin $macro_pins {
    row "macro clock $corner [get_full_name $pin] (ps)" [format "%.1f, %+.1f from mean" \
      [clock_arrival $pin $corner] [expr {[clock_arrival $pin $corner] - $mean}]]
  }
}
# hold into the macros, which want about 50 ps at every corner
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend macro_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
if {[llength $macro_inputs]} {
  foreach corner $corners {
    set ends [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      row "hold WNS into macros $corner (ps)" [format "%.1f at %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}

with_output_to_variable text { report_clock_skew }
puts $summary [string trim $text]

# cells and area
set counts [dict create cells 0 buffers 0 clock_buffers 0 clock_cells 0 clock_cells_off_rvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  set clock_cell [expr {[$inst findITerm GCLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    dict incr counts clock_cells
    if {![string match *_R [$master getName]]} {
      dict incr counts clock_cells_off_rvt
    }
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    dict incr counts buffers
    if {$clock_cell} {
      dict incr counts clock_buffers
    }
  }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
row "cells (without taps and fill)" [dict get $counts cells]
row "buffers, of them on clock nets" "[dict get $counts buffers], [dict get $counts clock_buffers]"
row "cells driving clock nets, of them not RVT" "[dict get $counts clock_cells], [dict get $counts clock_cells_off_rvt]"
row "cell area (um2)" [format %.1f $cell_area]
row "utilization, cells and macros over core" \
  [format "%.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
row "slew, load and fanout violations (lines)" [llength [lsearch -all -inline -not [split [string trim $limits] "\n"] ""]]
close $summary

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $dir/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $dir/hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $dir/paths.txt
puts [read [open $dir/report.txt]]
