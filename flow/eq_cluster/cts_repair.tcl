# Clock balance and timing repair behind the tree
# The port budgets count from the mean clock arrival at the registers, so the SDC is read again
# once the tree stands and its delays take a reference pin.

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk against clk
# The chip aligns the two clocks at the pins, and paths between them keep only the 40 ps that the
# pins may differ. The tree builder balances each clock on its own, so the small axi_clk tree
# comes out 150 to 200 ps ahead of the clk tree. Its root gets buffers until, summed over both
# corners, its mean arrival is no longer ahead of the clk tree's, which also keeps the crossings
# out of hold repair.
proc clock_gap {} {
  set gap 0.0
  foreach corner $::env(CORNERS) {
    set gap [expr {$gap + [mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gap
}

set stages 0
while {[clock_gap] > 0 && $stages < 16} {
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports axi_clk]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
  incr stages
}
foreach corner $::env(CORNERS) {
  puts [format "%s corner: mean clock arrival %.1f ps at clk, %.1f ps at axi_clk, with %d buffers at the axi_clk root" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] $stages]
}

# Slices against the top's own flops
# The tree builder balances each slice by the insertion delay of its timing view, and at 900 ps it
# clocked the top's own flops 10 ps (SS) and 13 ps (FF) after the slices' registers, which set the
# flat mean. Flat timing of overlap_in then lost 13 ps of hold at FF against the top's own view,
# more than its window holds. Each slice's clock pin takes a buffer stage at a time for as long as
# that lowers the window that the overlap inputs need over both views: their setup at SS must
# cover a flat mean later than the top's, and their hold at FF one earlier, at 2.3 times the cost.
source [file join [file dirname [info script]] flat_mean.tcl]
proc input_window_need {} {
  set late [flat_offset slow]
  set early [flat_offset fast]
  expr {max(0.0, $late) + 2.3 * max(0.0, -$early)}
}

# SLICE_CLOCK_STAGES, where the design sets it, fixes the count instead: the estimates here put the
# flat mean later than the routed layout does, by 5 to 12 ps at SS and 2 to 7 ps at FF.
set fixed_stages [expr {[info exists ::env(SLICE_CLOCK_STAGES)] ? $::env(SLICE_CLOCK_STAGES) : ""}]
set slice_stages 0
set need [input_window_need]
while {$slice_stages < ($fixed_stages eq "" ? 4 : $fixed_stages)} {
  set added {}
  foreach pin [get_pins g_slice*/clk] {
    set name "slice_clk_delay_[llength $added]_$slice_stages"
    lappend added [get_full_name [insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_R \
      -buffer_name $name -net_name $name]]
  }
  estimate_parasitics -placement
  set next [input_window_need]
  puts [format "slices' clock stage %d: overlap inputs' window need %.1f ps, %.1f ps before it" \
    [expr {$slice_stages + 1}] $next $need]
  if {$fixed_stages eq "" && $next >= $need} {
    remove_buffers {*}$added
    estimate_parasitics -placement
    break
  }
  foreach cell $added {
    set_dont_touch [get_cells $cell]
  }
  set need $next
  incr slice_stages
}
foreach corner $::env(CORNERS) {
  puts [format "%s corner: flat mean %.1f ps after the top's own, with %d buffer stages at the slices' clock pins" \
    $corner [flat_offset $corner] $slice_stages]
}

# The reference pins follow the balanced trees.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, hold with the hold cells but on the overlap lane, whose input
# and output paths are short of setup at SS
repair_timing_helper -setup
source [file join [file dirname [info script]] ../common/hold_cells.tcl]
repair_hold_with_hold_cells $::env(HOLD_SLACK_MARGIN) \
  [concat [get_pins {u_samples.west_word*/D}] [get_ports overlap_out*]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "%s corner after the tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
