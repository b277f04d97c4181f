# The seam between two abutted clusters on the top's timing view, or the top's own overlap and AXI arcs

set out [open $::env(SEAM_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}
proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return none
}

# Settings that the lane's script took from the functional constraints
set settings [dict create]
set source [open $::env(SEAM_SETTINGS)]
while {[gets $source line] >= 0} {
  if {[llength $line] == 2} {
    dict set settings {*}$line
  }
}
close $source
set period [dict get $settings period]
set setup_uncertainty [dict get $settings setup_uncertainty]
set hold_uncertainty [dict get $settings hold_uncertainty]
set load [dict get $settings load]
set axi_period [dict get $settings axi_period]
set axi_setup_uncertainty [dict get $settings axi_setup_uncertainty]
set axi_hold_uncertainty [dict get $settings axi_hold_uncertainty]
set level $::env(SEAM_LEVEL)
record level $level

foreach lib $::env(SEAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SEAM_NETLIST)
link_design $::env(SEAM_TOP)
set_cmd_units -time ps -capacitance fF

# Slack of each overlap pin: setup and hold into overlap_in, setup and hold at overlap_out. In
# the lane these are the west cluster's inputs and the east cluster's outputs, both at lane ports.
proc record_arcs {set inputs outputs} {
  foreach pin $inputs {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    record arc $set in_setup $bit [ps [get_property $pin slack_max]]
    record arc $set in_hold $bit [ps [get_property $pin slack_min]]
  }
  foreach pin $outputs {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    record arc $set out_setup $bit [ps [get_property $pin slack_max]]
    record arc $set out_hold $bit [ps [get_property $pin slack_min]]
  }
}

# The same for AXI pins and ports, by the cluster's port name
proc record_axi_arcs {set inputs outputs} {
  foreach pin $inputs {
    regsub {^[^/]*/} [get_full_name $pin] {} name
    record axi_arc $set in_setup $name [ps [get_property $pin slack_max]]
    record axi_arc $set in_hold $name [ps [get_property $pin slack_min]]
  }
  foreach pin $outputs {
    regsub {^[^/]*/} [get_full_name $pin] {} name
    record axi_arc $set out_setup $name [ps [get_property $pin slack_max]]
    record axi_arc $set out_hold $name [ps [get_property $pin slack_min]]
  }
}

if {$level eq "top"} {
  # The functional SDC as the timing model's session read it, without driving cells. The overlap
  # and AXI ports' budgets give way to zero delays, so that each port's slack holds its arc alone.
  read_spef $::env(SEAM_SPEF)
  set source [open $::env(SEAM_SDC)]
  set kept {}
  set dropped 0
  foreach line [split [read $source] "\n"] {
    set command [string trim $line]
    if {[string match "set_driving_cell *" $command] \
        || [regexp {^set_(input|output)_delay .*overlap_(in|out)} $command] \
        || [regexp {^set_(input|output)_delay .*\$(slave|master)_(inputs|outputs)$} $command]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $source
  record sdc_lines_dropped $dropped
  set sdc [file rootname $::env(SEAM_REPORT)].sdc
  set copy [open $sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_input_delay -clock clk 0 [get_ports overlap_in*]
  set_output_delay -clock clk 0 [get_ports overlap_out*]
  set axi_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
  set axi_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
  set_input_delay -clock axi_clk 0 $axi_inputs
  set_output_delay -clock axi_clk 0 $axi_outputs

  record_arcs derated [get_ports overlap_in*] [get_ports overlap_out*]
  record_axi_arcs derated $axi_inputs $axi_outputs
  unset_timing_derate
  record_arcs raw [get_ports overlap_in*] [get_ports overlap_out*]
  record_axi_arcs raw $axi_inputs $axi_outputs
  record complete
  close $out
  exit
}

# Lane: the two clusters on clocks of their own, so that a source latency sets the seam's skew
record pins west_out [llength [get_pins west/overlap_out*]] east_in [llength [get_pins east/overlap_in*]] \
  west_in [llength [get_pins west/overlap_in*]] east_out [llength [get_pins east/overlap_out*]]
set requests_out [get_pins -filter "direction == output" west/m_axi_*]
set requests_in [get_pins -filter "direction == input" east/s_axi_*]
set responses_out [get_pins -filter "direction == output" east/s_axi_*]
set responses_in [get_pins -filter "direction == input" west/m_axi_*]
record axi_pins west_m_out [llength $requests_out] east_s_in [llength $requests_in] \
  east_s_out [llength $responses_out] west_m_in [llength $responses_in]
foreach side {west east} {
  create_clock -name clk_$side -period $period [get_ports clk_$side]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_$side]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_$side]
  create_clock -name axi_clk_$side -period $axi_period [get_ports axi_clk_$side]
  set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks axi_clk_$side]
  set_clock_uncertainty -hold $axi_hold_uncertainty [get_clocks axi_clk_$side]
}
set_propagated_clock [all_clocks]
record clocks $period $setup_uncertainty $hold_uncertainty
record axi_clocks $axi_period $axi_setup_uncertainty $axi_hold_uncertainty

# The view's clock-to-output arcs carry no derate, so with SEAM_DELAY_DERATE=1 the lane puts the
# constraints' cell-delay derates on the delay arcs alone. The setup and hold arcs carry theirs.
if {$::env(SEAM_DELAY_DERATE)} {
  set early [dict get $settings derate_early]
  set late [dict get $settings derate_late]
  set_timing_derate -early -cell_delay $early [get_cells {west east}]
  set_timing_derate -late -cell_delay $late [get_cells {west east}]
  record derate $early $late
} else {
  record derate none
}

# arcs at the lane ports, at zero skew
set_input_delay -clock clk_west 0 [get_ports overlap_in*]
set_output_delay -clock clk_east 0 [get_ports overlap_out*]
set_load $load [get_ports overlap_out*]
record_arcs lane [get_pins west/overlap_in*] [get_ports overlap_out*]

# AXI arcs at the lane ports, at zero skew: the west cluster's slave port and the east one's master
set_input_delay -clock axi_clk_west 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock axi_clk_west 0 [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk_east 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay -clock axi_clk_east 0 [get_ports -filter "direction == output" m_axi_*]
set_load $load [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
record_axi_arcs lane [get_pins -filter "direction == input" {west/s_axi_* east/m_axi_*}] \
  [get_ports -filter "direction == output" {s_axi_* m_axi_*}]

# Skew cases. A skew is the receiver's clock arrival less the sender's.
foreach skew $::env(SEAM_SKEWS) {
  set_clock_latency -source [expr {max(0.0, -$skew)}] [get_clocks clk_west]
  set_clock_latency -source [expr {max(0.0, $skew)}] [get_clocks clk_east]
  record skew $skew
  foreach pin [get_pins east/overlap_in*] {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    record seam setup $skew $bit [ps [get_property $pin slack_max]]
    record seam hold $skew $bit [ps [get_property $pin slack_min]]
  }
  puts "skew $skew ps"
  report_checks -path_delay max -to [get_pins east/overlap_in*] -format full_clock_expanded
  report_checks -path_delay min -to [get_pins east/overlap_in*] -format full_clock_expanded
}

# AXI skew cases on axi_clk, with clk back at zero skew. A skew is the east cluster's axi_clk
# arrival less the west one's. Requests run from the west master to the east slave, responses and
# readies from the east slave back to the west master.
set_clock_latency -source 0 [get_clocks {clk_west clk_east}]
foreach skew $::env(SEAM_AXI_SKEWS) {
  set_clock_latency -source [expr {max(0.0, -$skew)}] [get_clocks axi_clk_west]
  set_clock_latency -source [expr {max(0.0, $skew)}] [get_clocks axi_clk_east]
  record axi_skew $skew
  foreach {direction pins} [list requests $requests_in responses $responses_in] {
    foreach pin $pins {
      set name [get_full_name $pin]
      record axi_seam $direction setup $skew $name [ps [get_property $pin slack_max]]
      record axi_seam $direction hold $skew $name [ps [get_property $pin slack_min]]
    }
    puts "axi_clk skew $skew ps, $direction"
    report_checks -path_delay max -to $pins -format full_clock_expanded
    report_checks -path_delay min -to $pins -format full_clock_expanded
  }
}
record complete
close $out
