# Hold repair with the kit's hold cells
#
# HB1xp67 to HB4xp67 give the delay of two to four small buffers for about the power of one, and the
# hold buffers carry the data of every cycle. They stay barred for every other step, which would
# take them as slow buffers and clock cells, and are freed for the hold repair alone. Their delay
# grows more from FF to SS than a buffer's, so the paths to the endpoints given as ends, which have
# little setup in hand, are kept from them and padded with ordinary buffers afterwards.
proc repair_hold_with_hold_cells {margin {ends {}}} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  if {[llength $cells] == 0} {
    error "no hold cells HB*xp67_ASAP7_75t_R in the libraries"
  }
  set kept {}
  if {[llength $ends]} {
    set kept [get_nets -of_objects [get_fanin -to $ends -flat]]
    puts "hold cells kept off [llength $kept] nets to [llength $ends] ends"
    set_dont_touch $kept
  }
  # A hold cell put in front of several loads can exceed the slew limit at SS. Design repair sizes
  # those cells up, which leaves their ends short of hold again. A second round of hold cells pads
  # most of those, and what the second design repair leaves gets ordinary buffers.
  foreach round {1 2} {
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
    repair_design
  }
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
  repair_timing -hold -hold_margin $margin
}
